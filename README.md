# Imlay-FRR

Imlay-FRR is the SRv6 micro-SID weighted-ECMP and fast-reroute stage of a core
router ASIC. Four hardened lane partitions (`frr_lane`) each pick a weighted
next-hop member for one IPv6 header per cycle and, when the member's egress
port is down, wrap the header in a micro-SID repair encapsulation. The top
level (`imlay_frr`) holds the APB3 register block, the table-write path, the
port liveness monitor and the repair counters in eight two-port SRAMs. The
process is ASAP7 and the core clock is 1.0625 GHz (0.941 ns).

![Routed top level](runs/imlay_frr_signoff.png)

The picture is the routed top level: the L-shaped outline with the lookup
block's notch in the north-east, the four partitions in the south arm and the
top logic with its counter RAMs in the west arm.

## Status

The design is not signed off. The lane gives SIGNOFF PASS on every check
(build with the flow of commit 1042081). The top was rebuilt with a grid for
its measured density, tap sizing on the global route and a routed ECO (flow
of commit 970bae7, record *imlay_frr closure round on the new grid, tap sizing
and routed ECO*). Its whole sign-off run passes 28 checks, setup and IR drop
among them, and fails only on ``clocks`` (clock-pin slew at TT), which stands
in signoff/pending with the project's own misses. Neither build was repeated
from a clean checkout, and `make signoff` has not been run whole.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | frr_lane-signoff |
| Lane setup, hold (SS, TT, FF) | at least 0 | +0.065 ns; +0.017, +0.012, +0.006 ns | frr_lane-signoff |
| Lane IR drop | at most 0.8% | 0.78% | frr_lane-signoff |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on clocks only, 28 checks pass | imlay_frr-closure |
| Top setup slack, SS | at least 0 | +0.011 ns | imlay_frr-closure |
| Top hold slack, SS, TT, FF | at least 0 | +0.020, +0.011, +0.003 ns | imlay_frr-closure |
| Top IR drop | at most 1.2% | 1.18% | imlay_frr-closure |
| Top clock-pin slew, TT | at most 60 ps | 73.9 ps on 14 pins (open) | imlay_frr-closure |
| Flat timing, both modes, SS and FF | at least 0 | passes (doc/flat_timing.rst) | `make flat-timing` |
| Counter RAM clock lead, SS | 30 to 40 ps | 27.2 to 41.2 ps (open) | `make clock-report` |
| Skew and insertion across both levels | 100 ps, 595 ps | 73.8 ps, 563.0 ps (flow report, SS) | imlay_frr-closure |
| Top hold buffers | under 10% | 3.39% | imlay_frr-closure |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; lane 28 of 30 and 18 of 20 | sign-off runs |
| Coverage | 90% | 99.0% lines, 98.6% branches | `make ci` |
| Scan shift, four-state | pass | pass | `make scan-shift four-state` |

Open: the top's clock-pin slew, the RAM lead window, the partition budget
report and the IR sum across both levels (not yet run on the new top, and
both missed on the first top), the hand-off views in handoff/ (the manifest
script exists but has not been run on these builds), a clean-checkout
`make signoff`, and release 1.0. A shared-stage version of the top's scan
stitch and global route was compared equal on the old inputs but is not yet
part of main. Survivors left with their reasons: the counter adders' two
carry bits need over 2^20 events, the chip-enable mutants change outputs only
while `out_valid` is low, and one lane select bit is dropped by the
simulator.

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
  self-checking testbench in tb/, with vectors generated into tests/cases/.
- Constraints by mode (`func`, `shift`) for both levels in constraints/.
- The lane from RTL to GDS, with scan, its clock tree, a routed ECO stage and
  its views for the top, and its whole sign-off run (SIGNOFF PASS).
- The top from RTL to GDS: its own scan chains per clock domain, the trunk and
  H-tree to the four partition clock pins with tap trees for its own
  registers and counter RAMs, routing on M2 to M7 and the GDS merged with the
  routed lane.
- The project's own checks: scan shift through every chain, the four-state
  simulation, flat timing, the clock report and the cell figures, each with
  a spoiled input that it fails.

### Open

- The top's whole sign-off run is open (record *imlay_frr on the signed-off
  lane and its first whole sign-off runs*; rows in signoff/pending):
  - slack: -0.0066 ns at SS on the functional-mode bound of `scan_out[30]`,
    from lane 3's chain across the south arm.
  - ir: see below.
  - clocks: clock-pin slew 64.9 ps at TT, against 60, on 2 counter registers
    of lane 3.
  Every other check passes, drc, lvs, gate-level runs, equivalence and
  levels among them.
- Static IR drop at the top: 4.4% on VDD at the counter RAMs in the west arm,
  against 1.2%. Feeding every M9 strap still gives 2.9%, so the bump pitch
  of review item R10 is not the cause. The grid below M9 that reaches the
  RAMs' M4 supply pins needs denser straps.
- The counter RAMs' clock lead is 35 to 50 ps on the extracted wires at SS,
  over the 40 ps of review item R11, and the top's registers arrive 14 to 21
  ps after the partitions' flops at SS, over the plan's 15 ps between top and
  partitions at global route. The tap chains are tuned on placement
  estimates alone and need a trim on routed parasitics.
- Three mutants survive at the top and need better tests: two carry
  propagate bits of the counter adders (bits 163 and 423 of the prefix tree)
  and the empty lane mask of a table-write command.
- The lane's IR drop (0.78%) and the top's flat hold at FF (+1.7 ps) leave
  little margin.
- The top's scan stitch and global-route stages repeat parts of the generic
  stages in flow/scripts and should share them.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, and
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks that the generated vectors match their generator, runs the model's
self-test, the testbench (`make test`, which ends with a line 'N passed, M
failed'), `signoff run --only lock,design,bench` on both levels with coverage
and mutants at the top, the lane flow through global placement with the
floorplan and scan check (and that check failing on a spoiled database), and
`signoff run --early` on the placed lane and the synthesized top.

| Target | What it does |
|---|---|
| `make test` | Builds the bench with Verilator and runs every run of designs/imlay_frr.json |
| `make vectors` | Regenerates tests/cases from the reference model |
| `make lane-final`, `make lane-views` | Lane flow to GDS, and its views for the top, one corner a session |
| `make top-final` | Top flow to GDS, with the lane built first |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then `make own-checks` |
| `make own-checks` | Scan shift, four-state simulation, flat timing, clock report and cell figures |
| `make top-sources` | Copies the top's bump array into signoff/imlay_frr.bumps.toml, the sign-off power sources |

build/ holds every result and is not part of the repository.
