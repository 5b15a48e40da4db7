# Imlay-FRR

Imlay-FRR is the SRv6 micro-SID weighted-ECMP and fast-reroute stage of a core
router ASIC. Four hardened lane partitions (`frr_lane`) each pick a weighted
next-hop member for one IPv6 header per cycle and, when the member's egress
port is down, wrap the header in a micro-SID repair encapsulation. The top
level (`imlay_frr`) holds the APB3 register block, the table-write path, the
port liveness monitor and the repair counters in eight two-port SRAMs. The
process is ASAP7 and the core clock is 1.0625 GHz (0.941 ns).

![Routed top level](runs/imlay_frr_release.png)

The picture is the routed top level: the L-shaped outline with the lookup
block's notch in the north-east, the four partitions in the south arm and the
top logic with its counter RAMs in the west arm.

## Status

Release 1.2.1 is the current release, commit 26b0741 (notes in
doc/release-1.2.1.rst, with its figures beside release 1.2's). It mends two faults of release 1.2 and the
releases before it, which lose two cases of the reset rules when a reset
pulse holds no rising edge of its own clock (review rows T1 and T2 of
*Imlay-FRR design review*): after such an APB reset between the setup and
access edges of a COMMAND write, `STATUS` could read busy 0 while the engine
still ran the command, and the next command was then reported done without
running; after such a core reset, a count could read 1 instead of 0. The
mends are an ECO on the routed release 1.2 top, 23 cells and 6 hold buffers
(section *Release 1.2.1, resets shorter than a clock period* below). On the
development build that rebuilt releases 1.0.1 to 1.2 from committed files,
the release 1.2.1 top gave SIGNOFF PASS (32 checks, with `record` writing
its row) with every own check passing, beside SIGNOFF PASS on the lane (31 checks) and on the release
1.0.1 (32), 1.1 (33) and 1.2 (33) tops (record *Reset mends on the routed
release 1.2 top*), and `signoff run --release` passed on the lane (31
checks) and the release 1.2.1 top (33 checks) on a checkout of 26b0741.

Release 1.3 is in progress and not declared (section *Release 1.3, power at
sustained traffic and lane revision B* below, draft notes in
doc/release-1.3.rst). Its two designs, lane revision B and the release 1.3
top, are built and gave SIGNOFF PASS in the development build at commit
8e732dd, with every own check of the release 1.3 top passing; the clean-checkout
release build and the `--release` runs are still to be made.

At sustained traffic the released designs stand as follows (record *Power
and IR of the released designs in the throughput window*): **the release
1.0.1 lane misses its 0.8% VSS share, at 0.872% over the bench's throughput
window** (study run `frr_lane-window-study`; 0.744% over the whole workload
run), and every released top (1.0.1, 1.1, 1.2) holds four copies of it. The
tops meet their 1.2% share in the window (1.178% VDD for 1.0.1 and 1.1,
0.885% for 1.2), and the sums across levels stay within 2% (1.621% VDD,
1.342% VSS). Release 1.2 draws 216.1 mW in the window, against 174.2 mW over
the whole run on which its 195 mW goal was set. Release 1.2.1's top holds the
same lane, and was not measured in the window.

Release 1.2, commit 6518f09 (notes in doc/release-1.2.rst, with its
figures beside release 1.1's), stays buildable from this commit and has the
reset faults above. It gates the counter RAMs'
clocks as a power ECO on the routed release 1.1 top (section *Release 1.2,
counter RAM clock gating* below): 174.2 mW in the workload against 217.0 mW.
Its clean-checkout build gave SIGNOFF PASS on the lane (31 checks), the
release 1.0 top (32), the release 1.1 top (33) and the release 1.2 top (32),
with every own check passing on each top, and `signoff run --release`
passed on the lane (31 checks) and the release 1.2 top (33 checks) on a
checkout of 6518f09 (record *Release 1.2 build from a clean checkout*). The release 1.0.1 and 1.1 stages came from release 1.1's
build, and the release 1.2 stages were built with the inputs of the candidate
d3ae1cd; the release 1.2 whole run that wrote its row ran at 4ebd277, which
only rewrote the hand-off SDC.

Release 1.1, commit b9416cd (notes in doc/release-1.1.rst), stays buildable
from this commit: it adds the administrative drain to release 1.0.1 as an ECO
on the routed top, and is described in the section *Release 1.1, the
administrative drain* below. Its clean-checkout build gave SIGNOFF PASS on the
lane, the release 1.0 top and the release 1.1 top, with every own check
passing on both tops, and `signoff run --release` passed on the lane and the
release 1.1 top. The release 1.0 stages were built from an empty folder at
commit 4b822f2, and `make signoff` at the candidate 607313a, whose release
1.0 inputs are the same, found them up to date and ran the rest (record
*Release 1.1 build from a clean checkout*).

Release 1.0.1, commit cdf1859, stays buildable from this commit (notes in
doc/release-1.0.rst, section *Release 1.0.1*), and the figures of this
section and its table are its own. On its clean build,
`make signoff` gave SIGNOFF PASS on both levels (lane 31 checks, top 32) with
every own check passing, and `signoff run --release` passed on both
levels. It is release 1.0 with one change: the final stage writes the
derates of the func SDC in a fixed order. Release 1.0 (commit 0320543)
had passed `make signoff` from an empty build folder, but a later clean
build of the same inputs on another host wrote the lane's two memory derates
in the other order, so the lane's `rebuilt` check failed on
handoff/frr_lane/frr_lane_func.sdc and the top's `levels` check with it
(record *Written views that depend on the run*). Release 1.0 was therefore
signed off only by builds that happened to write the committed order.

Release 1.0.1's figures are those of release 1.0: its clean build gave the
same netlists, the same lane LEF and Liberty views and the same top SDC byte
for byte, and SPEF files equal but for their date line. Only the lane's func
SDC changed, in the order of four pairs of lines.

Release 1.0's figures below come from its own build. It ran at commit dbfbd55, whose flow,
constraint, RTL, bench and sign-off inputs equal those of the release commit.
It repeats the build of record *Clean build of both levels at f46e967, and the
dummy-load leaf split* (lane from an empty folder at f46e967, top continued
from its tree stage at c39b658, the commit that made the tree stage's leaf
split count the tree builder's dummy loads): the same final netlists, DEF,
SDC and lane views byte for byte, SPEF equal but for the date line, the same
GDS layout, and equal sign-off figures. runs/signoff.csv was written again
by `signoff run --record` on both levels of the release 1.0.1 build, with
every figure unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, whole and release runs | lane whole and release runs |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, whole and release runs | top whole and release runs |
| Lane setup, SS | at least 0 | +0.061 ns | lane whole run |
| Lane hold, SS, TT, FF | at least 0 | +0.007, +0.008, +0.004 ns | lane whole run |
| Lane IR drop, VDD and VSS | at most 0.8% | 0.654%, 0.744% | lane whole run |
| Lane clock-pin slew, TT | at most 60 ps | 34.3 ps | lane whole run |
| Lane hold buffers | under 10% | 7.86% | lane stage `6_final` report |
| Lane memory clock lead, SS | 30 to 40 ps | 36.9 to 38.6 ps | lane stage `4_abstract_slow` report |
| Top setup, SS | at least 0 | +0.022 ns | top whole run |
| Top hold, SS, TT, FF | at least 0 | +0.023, +0.012, +0.005 ns | top whole run |
| Top IR drop, VDD and VSS | at most 1.2% | 1.176%, 0.805% | `make top-ir` |
| Top clock-pin slew, TT | at most 60 ps | 36.6 ps | top whole run |
| Top hold buffers | under 10% | 3.95% | top stage `6_final` report |
| SLVT cells, each level | at most 25% | 0% | `make cell-figures` |
| Flat timing, both modes | at least 0 | setup +33.2 ps at SS, hold +20.7 ps at SS and +4.3 ps at FF | `make flat-timing` |
| Insertion and skew across both levels | 595 ps, 100 ps | 569.9 and 74.5 ps at SS, 368.9 and 56.5 ps at FF | `make clock-report` |
| Partition latency, extracted less assumed | within 15 ps | +3.2 to +3.7 ps at SS, +1.2 to +1.4 ps at FF | `make clock-report` |
| Counter RAM clock lead, SS | 30 to 40 ps | 34.0 to 36.8 ps | `make clock-report` |
| Partition budgets, four contexts | every budget kept | every copy keeps every budget; least margin 3.2 ps (`u_lane3` `out_data[181]`) | `make budget-report` |
| IR drop across both levels | at most 2% per rail | 1.391% VDD, 1.135% VSS (`u_lane0`) | `make ir-levels` |
| Scan shift | every chain | 37 chains, the longest 805 flops | `make scan-shift` |
| Four-state | no unknown control output | pass, no control output unknown after reset | `make four-state` |
| Coverage | 90% | 99.0% of lines, 98.6% of branches | top whole run |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, lane 29 of 30 and 19 of 20 | release runs |
| Throughput | 4,180 M headers/s | 4,184 M headers/s | top whole run |

Open:

- Three mutants survive the release runs. At the top, the propagate
  term of bits 39 and 38 in lane 2's byte adder changes a count only when a
  carry passes bits 17 to 39, which needs 2^40 bytes in one count (at least
  16.8 million repaired headers, minutes of bench time). The adder's unit
  run, `make unit-test`, catches it, but the check runs only the top's
  benches. In the lane, bit 8 of the index that picks the repair list index
  from the member word is inverted, and Verilator uses only the seven index
  bits that address the 128-bit word, so no bench run can tell the mutant
  from the design. Also in the lane, `u_write_port.pending` held at 0 in the
  write port's accept term lets a second request replace a pending one. The
  lane's own bench (tb/frr_lane_tb.sv, runs `pending`) catches it, and
  sign-off counts that bench in its normal runs but not at a release, where
  only the top's bench counts; the top's table-write engine never sends a
  request to a lane whose write is pending.
- Margins are small in places: the lane's IR drop on VSS (0.744% of 0.8%),
  the top's on VDD (1.176% of 1.2%), and hold at FF inside the partition
  copies in the flat run (+4.3 ps).
- Simulation probes of the drain work found release 1.0 behaviour that its
  documents did not state, listed in *Imlay-FRR design review* (D9) and not
  changed in the logic: a core reset shorter than about two `apb_clk` cycles
  that ends in the setup phase of a command's write lets the command run
  while it is reported failed (the interface now states this, and release
  1.1's bench runs it for a drain command); a write that completes on the edge where the APB
  registers enter reset gets OKAY and is lost; a table write whose COMMAND
  write lands after an APB reset runs with `TW_LANES` reset to 0, writes no
  lane and reports done. Also, in the top's bench under Verilator 5.046,
  `apb_at_falling_edge()` is never true, because `$realtime * 1000.0` in an
  expression is truncated to whole nanoseconds, so every access starts one
  falling edge later than the bench intends; no result depends on it.

### Release 1.1, the administrative drain

Release 1.1 adds an administrative port drain as an ECO on the routed
release 1.0 top (*Imlay-FRR specification*, section on the drain mask, and
*Imlay-FRR interface*). Release 1.0's RTL, bench and flow stay as they are.
The RTL and bench changes are eco/rtl.patch and eco/tb.patch, which
`make eco-src` applies to a copy, and the ECO is the scripted stages of
flow/imlay_frr_eco/ (`make eco-final`), signed off under `imlay_frr-eco`
(signoff/imlay_frr_eco.toml). Its figures beside release 1.0's, with the run
of each, are in doc/release-1.1.rst. In short, from the release build:

| Figure | Limit | Release 1.0 top | Release 1.1 top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 32 checks | PASS, 32 checks |
| Setup, func SS | at least 0 | +0.022 ns | +0.020 ns |
| Hold, func FF | at least 0 | +0.005 ns | +0.002 ns |
| IR drop at the top, VDD | at most 1.2% | 1.176% | 1.176% |
| Clock insertion and skew, SS | 595 ps, 100 ps | 569.9, 74.5 ps | 573.4, 76.6 ps |
| Clock-pin slew, TT | at most 60 ps | 36.6 ps | 58.9 ps |
| Cells added, moved, removed | at most 420, 0, 0 | \- | 410, 0, 0 |
| Nets rerouted | \- | \- | 1,046 |
| Mutants | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

The patched bench (`make eco-test`) passes its 12 runs, which carry release
1.0's tests and eight drain tests (20 tests), among them the case of review
row D9. The route stage's read-back of the router's wires stops, naming the
net, on a router DEF with one point moved off its path's axis or one via
swapped for a via of other layers (`make eco-splice-spoiled`, one of the
ECO's own checks). The scan-shift check fails on any plain flop.

Open for release 1.1 (each with its figure in doc/release-1.1.rst): the
clock-pin slew margin at a new register (58.9 of 60 ps), the flat run's hold
inside the top (+2.3 ps, on a release 1.0 scan path that had 6.7 ps, taken
by coupling of new wires to a clock tap chain), the functional setup budget
margin (+7.4 ps from +11.4 ps, not investigated), the bench's count books
after a one-cycle core reset, and the surviving mutant of release 1.0.

### Release 1.2, counter RAM clock gating

Release 1.2 gates each counter RAM's read clock with its read enable and its
write clock with its write enable (*Imlay-FRR specification*, sections on
clocking and power), as an ECO on the routed release 1.1 top. The RTL change
is eco/ram_gating.patch, which `make power-src` applies after release 1.1's
patches to a copy of its own, and the layout is the scripted stages of
flow/imlay_frr_power/ (`make power-final`: gates with the re-hang of release
1.1's registers, route and repair by release 1.1's stages, a trim of the
gates' threshold flavour judged in a flat run of both netlists, then the final
stage), signed off under `imlay_frr-power` (signoff/imlay_frr_power.toml). The
bench of the copy (`make power-test`) is release 1.1's locked bench with
tests/ram_clock_checker.sv bound in, which counts each RAM clock's edges
against its enable; sign-off runs it as an extra bench for coverage and
mutants. Release 1.0.1 and 1.1 still build as they were: the patch list of
release 1.1 is explicit, and `make eco-src` gives its copy byte-equal.

The figures come from the release build (record *Release 1.2 build from a
clean checkout*); doc/release-1.2.rst has every target.

| Figure | Limit or goal | Release 1.1 top | Release 1.2 top |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 33 checks | PASS, 32 checks (`record` not applicable while it writes the row) |
| Power, workload at TT | at most 195 mW | 217.02 mW | 174.22 mW |
| Setup, func SS; hold, func FF | at least 0 | +0.020, +0.002 ns | +0.020, +0.002 ns |
| Flat setup at SS and hold at FF inside the top | at least 0 | 32.2, 2.3 ps | 31.6, 2.4 ps |
| IR drop at the top, VDD and VSS | at most 1.2% | 1.176%, 0.805% | 0.736%, 0.418% |
| Least budget margins (func setup SS, func hold FF) | at least 0 | +7.4, +3.0 ps | +9.8, +1.8 ps |
| Counter RAM clock lead, own clock report (flat) | 30 to 40 ps at SS | 35.4 to 38.5 ps | 31.6 to 39.2 ps (FF 23.1 to 28.3) |
| Clock-pin slew, TT | at most 60 ps | 58.9 ps | 38.2 ps |
| Cells added, removed, moved | at most 62, 16, 0 | \- | 61, 16, 0 |
| Mutants, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

Open for release 1.2 (doc/release-1.2.rst, section *Open*): the saving is
the RAM view's, whose clock energy does not depend on the enables, so on
silicon it will be smaller; four RAM pins lead by 38.8 to 39.2 ps, within 1
ps of the bound; the gates' own clock pins have up to 72.7 ps of slew at SS
(sign-off's clock checks pass); the least functional hold budget margin fell
to +1.8 ps; 61 of the 62 estimated cells were added; and release 1.1's items
stand.

### Release 1.2.1, resets shorter than a clock period

Release 1.2.1 mends two faults of release 1.2's top that appear when a reset
pulse holds no rising edge of its own clock (review rows T1 and T2 of
*Imlay-FRR design review*). An APB reset between the setup and access edges
of a COMMAND write that then completes left `STATUS.busy` at 0 while the
engine still ran the command, so the next command was acknowledged when the
first finished and reported done without running. A core reset with no
`clk` edge inside let the lanes' last result be counted after the counters'
reset had ended, so a count read 1 instead of 0. The mends (*Imlay-FRR
specification*, sections "APB reset alone" and "Repair counters") are
eco/reset.patch, which `make reset-src` applies after release 1.2's patches:
the APB side keeps the request of the last two cycles in its busy flag
during a reset, the engine withdraws a command whose request fell and never
acknowledges a later request for it, and the counters hold their event
register in reset through the lane's reset. No documented timing moves.

tests/reset_pulse_tb.sv is the bench of these cases, an extra bench of the
configuration `imlay_frr-reset` (signoff/imlay_frr_reset.toml). Its two runs
sweep a 1.5 ns APB reset pulse over seven slots around a table write's
COMMAND write, and a 100 ps core reset pulse over four offsets in the cycle
and six last-result edges, with traffic in all four lanes. `make reset-test`
runs the locked bench and this bench on the mended copy (both pass), and
`make reset-pulse-before` runs this bench on release 1.2's copy, where both
runs must fail (they do: busy 0 with a stale count of 950 packets against
1,565 to 1,617, and a count of 1 packet in each lane after the core reset).

The layout is an ECO on the routed release 1.2 top (`make reset-final`,
flow/imlay_frr_reset/): 23 cells added by the logic stage (3 registers, 19
gates and a buffer on lane 3's 176 um lane reset wire), then release 1.1's
route and hold repair stages (6 hold buffers) and the final stage, with no
cell of release 1.2 moved or removed and 81 nets rerouted. The lane's reset
joins the core reset on the reset input of the AND in front of each event
register, so the long `rep_valid` paths from the lanes keep their cells
(record *Reset mends on the routed release 1.2 top* gives the two earlier
layouts: one missed setup on lane 3's `rep_valid` path, the next failed the
slew limit on lane 3's lane reset wire). Figures of the development build
(whole run `imlay_frr-reset` and `make reset-own-checks`; every figure beside
release 1.2's in doc/release-1.2.1.rst):

| Target | Limit | Release 1.2.1 top | Run |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks (`record` writing the row) | whole run |
| Setup, func and shift, SS | at least 0 | +0.020, +0.109 ns | whole run |
| Hold, func, SS and FF | at least 0 | +0.009, +0.002 ns | whole run |
| Power, workload | at most 195 mW | 174.2 mW | whole run |
| Cells added, removed, moved | at most 40, 0, 0 | 29, 0, 0 | whole run |
| IR drop at the top, VDD and VSS | at most 1.2% | 0.736%, 0.391% | `make reset-top-ir` |
| IR drop across both levels | at most 2% per rail | 1.390% VDD, 1.135% VSS | `make reset-ir-levels` |
| Flat timing | at least 0 | setup +31.6 ps at SS, hold +2.4 ps at FF | `make reset-flat-timing` |
| Partition budgets | every budget kept | kept; least margin +1.9 ps (func hold at FF, `u_lane3` `out_data[181]`) | `make reset-budget-report` |
| Scan shift | every chain | 37 chains, the longest 814 flops | `make reset-scan-shift` |
| Coverage, mutants | 90%; 85% and 70% | 99.5% and 99.3%; 29 of 30 and 20 of 20 | whole run |

Scripts of the two earlier layouts are not kept apart: the present logic
stage replaced them in flow/imlay_frr_reset/mends.tcl, and commits 948ee14
(first) and 3d3d18c (second) hold them.

### Release 1.3, power at sustained traffic and lane revision B

Release 1.3 judges power and IR drop over the bench's throughput window
(`[power] from_ns = 20488.8`, `to_ns = 30124.6`, derived from the traffic
start edge in each configuration's comment), checked by `make window-check`.
Lane revision B reads the two repair tables only for a repaired header, a
header with an empty cycle behind it and a table write, and gates their
clocks (`eco/lane_b.patch`, *Imlay-FRR specification*, section "Lane
revision B"), as an ECO on the routed release 1.0.1 lane (`make
lane-b-views`, flow/frr_lane_b/, configuration signoff/frr_lane_b.toml).
The ECO also adds M5 VSS straps at half pitch in the channel between the
right-hand memories, since revision B missed its VSS share in the window
with the gates alone (0.836%). The release 1.3 top is the routed release 1.2
top with revision B's partitions and a hold repair step (`make
top13-final`, signoff/imlay_frr_lane_b.toml). `make window-studies` runs the
studies of the released designs. Figures from the development build, runs
named in doc/release-1.3.rst:

| Figure | Limit or goal | Release 1.0.1 lane, 1.2 top | Revision B, 1.3 top |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks |
| Lane power in the window | at most 42.33 mW | 45.74 mW | 40.88 mW |
| Lane IR drop in the window, VDD and VSS | at most 0.8% | 0.736%, **0.872%** | 0.737%, 0.580% |
| Lane setup SS, hold FF | at least 0 | +0.061, +0.004 ns | +0.034, +0.001 ns |
| Repair table leads, SS | 30 to 40 ps | 38.0, 36.9 ps | 36.6, 33.7 ps |
| Top sign-off | SIGNOFF PASS | PASS, 32 checks | PASS, 32 checks |
| Top power in the window | at most 202.7 mW | 216.11 mW | 196.68 mW |
| Top IR drop in the window, VDD and VSS | at most 1.2% | 0.885%, 0.470% | 0.791%, 0.429% |
| IR drop across levels in the window, VDD and VSS | at most 2% | 1.621%, 1.342% | 1.529%, 1.000% |
| Flat hold at FF, inside a copy and least boundary class | at least 0 | +4.3, +10.0 ps | +2.0, +7.8 ps |
| Least func hold budget margin at FF | at least 0 | +1.8 ps | +2.6 ps |
| Cells added, removed, moved (lane; top) | 14, 3, 0; 9, 0, 0 | \- | 11, 3, 0; 3, 0, 0 |

A limit of the grid: in failover, with every slot's port down, revision B
reads its repair tables in 63 of 64 cycles, as the release 1.0.1 lane does
in the window, so its tables' clock pins draw 4.3 mW more than at the
workload. The release 1.0.1 lane's window run bounds that state on release
1.0.1's grid at 0.872% VSS, over the share. The change that closes it is
revision B's half-pitch M5 VSS straps in the channel between the right-hand
memories, which gave 0.580% at the workload; revision B in failover itself
was not run. signoff/pending lists the study runs' misses (the lane study's VSS drop,
and the study tops' `levels`, which need a passing whole lane run).

The release 1.3 top is built on release 1.2's top, so it lacks release
1.2.1's reset mends, and it must be built again on release 1.2.1's top
before it is declared.

Open for release 1.3 (each in doc/release-1.3.rst): the release build and
`--release` runs; the lane's Liberty port arcs moved by more than the 1.5 ps
bound written before routing (up to 3.5 ps, 8.5 ps on `tw_data` at SS),
while the top's flat timing and budgets stay positive; revision B's hold at
FF (+1.2 ps) and VDD drop in the window (0.737%) are close to their limits;
a stuck-high read enable survives the design's own bench and only the
checker bench catches it. Its views in handoff/frr_lane_b and
handoff/imlay_frr_lane_b are from its development build, and `make handoff`
leaves them out of the manifest until it is declared.

### RTL freeze

The RTL is frozen. Its files have not changed since commit 053bb70, and the
routed runs of both levels called for no change to them: the one register
mismatch that sign-off's `rtl` check found came from synthesis widening an
array, which synthesis now maps one register per entry. Coverage runs in CI
(`make ci`, 90% of lines and branches). A later RTL change needs a reason from
a report, a review finding or a failing test.

### Closed

- Specification, interface, review table and integration notes in doc/.
- The whole RTL in rtl/, the Python reference model in model/ and the
  self-checking testbench in tb/, with vectors generated into tests/cases/,
  and a unit run of the counter adder.
- Constraints by mode (`func`, `shift`) for both levels in constraints/.
- The lane from RTL to GDS, with scan, its clock tree and memory clock taps,
  a routed ECO and trim stage, and its views for the top, one corner a
  session.
- The top from RTL to GDS: its own scan chains per clock domain, the trunk and
  H-tree to the four partition clock pins with tap trees for its own
  registers and counter RAMs, a routed ECO, the counter RAM trim and the
  boundary register swap, routing on M2 to M7 and the GDS merged with the
  routed lane.
- The project's own checks: scan shift through every chain, the four-state
  simulation, flat timing, the clock report, the partition budget report,
  the cell figures, the IR sum across both levels and the lane boundary
  check, each planted with a bad input as a sign-off fault.
- Hand-off views, with their manifest, from `make handoff` (handoff/ keeps
  the LEF, Liberty and SDC files).
- Release 1.0: its notes, figures and open items in doc/release-1.0.rst.
- Release 1.1: the drain ECO, signed off from a clean checkout, with its
  notes, figures and open items in doc/release-1.1.rst.
- Release 1.2: the counter RAM clock gates, signed off from a clean
  checkout, with its notes, figures and open items in doc/release-1.2.rst.
- Release 1.2.1: the mends of resets shorter than a clock period, signed
  off on the development build that rebuilt releases 1.0.1 to 1.2 from
  committed files, with its notes, figures and open items in
  doc/release-1.2.1.rst.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, and
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks that the generated vectors match their generator, runs the model's
self-test, the testbench (`make test`, which ends with a line 'N passed, M
failed'), the counter adder's unit run (`make unit-test`), `signoff run
--only lock,design,bench` on both levels with coverage and mutants at the top, the same
bench, function and mutant runs on the patched copies of releases 1.1, 1.2,
1.2.1 and 1.3 and of lane revision B, the reset pulse bench on release 1.2's
copy (where it must fail), the lane flow through global placement with the
floorplan and scan check (and that check failing on a spoiled database), and
`signoff run --early` on the placed lane and the synthesized top.

| Target | What it does |
|---|---|
| `make test` | Builds the bench with Verilator and runs every run of designs/imlay_frr.json |
| `make vectors` | Regenerates tests/cases from the reference model |
| `make unit-test` | Runs the counter adder alone on every carry boundary |
| `make lane-final`, `make lane-views` | Lane flow to GDS, and its views for the top, one corner a session |
| `make top-final` | Top flow to GDS, with the lane built first |
| `make signoff` | Both levels from a clean checkout to GDS and the lane's `signoff run`, with the release 1.1 top's stages (`make eco-final`) beside it; the release 1.0 top's chain (`make top-ir`, `signoff run`, `make own-checks`) once the lane is signed off; the release 1.2 stages (`make power-final`) after release 1.1's; then revision B's lane, the release 1.3 top and the release 1.2.1 top's stages; then the release 1.1 chain (`make eco-top-ir`, `signoff run signoff/imlay_frr_eco.toml`, `make eco-own-checks`), the release 1.2 chain (`make power-top-ir`, `make power-signoff-run`, `make power-own-checks`) followed by the release 1.2.1 chain (`make reset-top-ir`, `make reset-signoff-run`, `make reset-own-checks`), and revision B's and the release 1.3 top's chain side by side, each chain logged in build/signoff/logs. It ran end to end for release 1.2, with one re-run noted in record *Release 1.2 build from a clean checkout* |
| `make power-final` | The release 1.2 stages on the routed release 1.1 top, in build/power/imlay_frr |
| `make power-test`, `make power-function`, `make power-mutants` | The bench of the release 1.2 copy with the RAM clock checker, and sign-off's function checks and mutants on it (in CI) |
| `make reset-final` | The release 1.2.1 stages on the routed release 1.2 top, in build/reset/imlay_frr |
| `make reset-test`, `make reset-pulse-before`, `make reset-function`, `make reset-mutants` | The locked bench and the reset pulse bench on the release 1.2.1 copy, the pulse bench on release 1.2's copy (each run must fail), and sign-off's function checks and mutants on the release 1.2.1 copy (in CI) |
| `make reset-own-checks`, `make reset-spoiled` | Release 1.2's own checks and their planted faults on the release 1.2.1 top, documents in doc/*_reset.rst |
| `make handoff` | Copies the views of the present builds into build/handoff with a manifest, and keeps the text views in handoff/ |
| `make top-ir` | Sign-off's IR check of the top alone, with both IR runs' reports and voltage files copied into build/checks/ir_inputs for the IR sum |
| `make own-checks` | Scan shift, four-state simulation, flat timing, clock report, partition budget report, cell figures, the IR sum across both levels and the lane boundary check |
| `make eco-top-ir` | Sign-off's IR check of the release 1.1 top alone into build/signoff/imlay_frr-eco_ir, with the reports and voltage files copied into build/eco/checks/ir_inputs |
| `make eco-own-checks` | The same own checks on the release 1.1 top in build/eco/imlay_frr, four-state on the patched RTL copy and the ECO's synthesized top, results in build/eco and documents in doc/flat_timing_eco.rst, doc/clock_report_eco.rst and doc/budgets_eco.rst; each check fails while an input of that top is missing |
| `make top-sources` | Copies the top's bump array into signoff/imlay_frr.bumps.toml, the sign-off power sources |

build/ holds every result and is not part of the repository.
