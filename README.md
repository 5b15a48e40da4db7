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

The design is not signed off. The lane gives SIGNOFF PASS on every check.
The top is routed to GDS, and its whole sign-off run is open on the items
listed below and in signoff/pending. The table gives each target against its
measured figure and the run that measured it. Run records are in runs/, with
one table of all runs beside them. Figures marked as estimates rest on the
memories' typical-only timing views or on the partition's Liberty view.
The lane's figures come from a build with the flow of commit 1042081 and the
top's from one with the flow of commit 36a5bc9, which the later commits leave
unchanged. Neither build was repeated from a clean checkout. CI (`make ci`)
passed on a clean clone of commit fa4dae6 in 19 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-lane throughput | at least 4,180 M headers/s | 4,184 M headers/s | bench `workload`, RTL and netlists |
| Lane latency | at most 14 cycles | 11 cycles | every bench run |
| Liveness broadcast | at most 4 cycles, equal in all lanes | 3 cycles, equal | every bench run |
| Bench | every run passes | 11 of 11, on RTL and on the lane's netlists | `make test`, frr_lane-signoff |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 of 30 and 15 of 20, top 27 of 30 (3 survivors listed below) | frr_lane-signoff, `make ci` |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.6% of branches (whole RTL, top bench) | `make ci` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | frr_lane-signoff |
| Lane setup slack, SS | at least 0 | +0.065 ns | frr_lane-signoff |
| Lane hold slack, SS, TT and FF | at least 0 | +0.017, +0.012, +0.006 ns | frr_lane-signoff |
| Lane insertion and flop skew, SS | at most 595 ps, 30 ps | 240 ps, 28 ps | frr_lane-signoff |
| Lane memory clock lead | 30 to 40 ps | 33.5 to 37.2 ps (late arrivals, SS) | frr_lane-signoff |
| Lane hold buffers | under 10% of cell area | 9.18% | frr_lane-signoff, `make cell-figures` |
| SLVT share, both levels | at most 25% of cells | none | `make cell-figures` |
| Lane static IR drop | at most 0.8% | 0.78% | frr_lane-signoff |
| Lane DRC, LVS | clean | pass, 0 router violations | frr_lane-signoff |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack on one scan-output bound, and electrical only on a pending row it no longer needed (removed); ir and clocks open, 25 checks pass | imlay_frr-signoff |
| Top setup slack, SS | at least 0 | every register path met; -0.0066 ns on the functional-mode bound of one scan output (`scan_out[30]`) | imlay_frr-signoff |
| Top hold slack, SS and FF | at least 0 | every hold item passes; +0.013 ns at SS and +0.004 ns at FF in the flow's final report | imlay_frr-signoff |
| Flat setup slack, SS, func and shift | at least 0 | +34.8 ps func, +164.9 ps shift | `make flat-timing` |
| Flat hold slack, SS and FF | at least 0 | +11.8 ps SS, +1.7 ps FF (func); +22.3, +6.5 ps (shift) | `make flat-timing` |
| Insertion across both levels, SS | at most 595 ps | 576.9 ps at SS (latest late arrival) | `make clock-report` |
| Skew across both levels | at most 100 ps | 89.1 ps at SS | `make clock-report` |
| Partition latency, assumed against extracted | within 15 ps | +3.2 to +5.1 ps at SS | `make clock-report` |
| Counter RAM clock lead | 30 to 40 ps | 35.3 to 49.8 ps at SS on extracted wires (open) | imlay_frr-signoff |
| Top hold buffers | under 10% of cell area | 3.34% | `make cell-figures` |
| Top static IR drop | at most 1.2% | 4.36% on VDD, 3.26% on VSS, at the counter RAMs (first whole run) | imlay_frr-signoff |
| Scan shift, every chain | passes | every chain: the lane's 8, and the top's 37 through the routed partitions | `make scan-shift` |
| Four-state simulation | no unknown control output after reset | passes on RTL and on the synthesized netlists | `make four-state` |
| Lane cells | planned 25,000 | 25,308 placed (`USIDS` = 12) | frr_lane-signoff |
| Top cells | planned 12,000 | 14,861 synthesized, 23,207 after routing | imlay_frr-signoff |
| Partition outline | 2:1 at 54% | 84.8 x 167.4 um die, 62.9% with the memories | frr_lane-signoff |
| Channels between partitions | at most 12 um | 11.934 um | imlay_frr-signoff |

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
