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

The design is not signed off, and release 1.0 is not made.

The lane gives SIGNOFF PASS on all 30 checks that apply. This build was made
from an empty build folder by `make lane-views`, with the flow of commit
626fa6a, which is unchanged up to this README's commit. Its whole sign-off
run renewed runs/signoff.csv (record *frr_lane rebuilt on the budgets of the
first routed top*). Its LEF, Liberty and SDC views are kept in handoff/ with
their manifest, and sign-off's `rebuilt` check compares them with every
rebuild.

The top's last whole sign-off run was made on the earlier lane, with the flow
of commit 970bae7 (record *imlay_frr closure round on the new grid, tap sizing
and routed ECO*). It passed 28 checks, setup and IR drop among them, and
failed only on ``clocks``, the clock-pin slew at TT. Since then:

- The top's clock tree cuts every leaf net wider than 30 um into runs at the
  same level. The closure round's 74 ps at TT came from a leaf that spread 24
  registers over 79 um of the north channel.
- The top's routed ECO sizes the counter RAMs' clock taps again on the
  extracted wires, against the top flops' measured mean arrival, for the 30
  to 40 ps lead window.
- The lane's port budgets follow what the first routed top took on its side
  of the pins (*Imlay-FRR specification*, "Partition port budgets").

A top build on the rebuilt lane with these changes had finished detailed
routing (71 minutes, 0 markers) and was in its routed ECO when this was
written. Its figures up to global route (setup +0.009 ns, hold
+0.018 and +0.002 ns at SS and FF, 0 overflow, skew 64.8 ps, insertion 567.6
ps) are in record *imlay_frr on the rebuilt lane, to global route*, with two
findings for the next round: the RAM taps sized on the global route's wires
moved by up to 7 ps once their buffers were legalized and routed again, and
one clock gate's tap chain stayed at 68.6 ps of slew at SS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | frr_lane-budgets |
| Lane setup, SS | at least 0 | +0.036 ns (output `rep_bytes[11]`), +0.068 ns inside | frr_lane-budgets |
| Lane hold, SS, TT, FF | at least 0 | +0.008, +0.009, +0.003 ns | frr_lane-budgets |
| Lane IR drop, VDD and VSS | at most 0.8% | 0.656%, 0.747% | frr_lane-budgets |
| Lane clock-pin slew, TT | at most 60 ps | 34.8 ps | frr_lane-budgets |
| Lane hold buffers | under 10% | 7.89% | frr_lane-budgets (flow report) |
| Lane memory clock lead, SS | 30 to 40 ps | 13.1 to 30.6 ps (miss, see below) | frr_lane-budgets (flow report) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on clocks only, 28 checks pass | imlay_frr-closure |
| Top setup slack, SS | at least 0 | +0.011 ns | imlay_frr-closure |
| Top hold slack, SS, TT, FF | at least 0 | +0.020, +0.011, +0.003 ns | imlay_frr-closure |
| Top IR drop | at most 1.2% | 1.18% | imlay_frr-closure |
| Top clock-pin slew, TT | at most 60 ps | 73.9 ps on 14 pins (open) | imlay_frr-closure |
| Flat timing, both modes, SS and FF | at least 0 | passes (doc/flat_timing.rst) | `make flat-timing` on the closure build |
| Counter RAM clock lead, SS | 30 to 40 ps | 27.2 to 41.2 ps (open) | `make clock-report` on the closure build |
| Skew and insertion across both levels | 100 ps, 595 ps | 73.8 ps, 563.0 ps (flow report, SS) | imlay_frr-closure |
| Top hold buffers | under 10% | 3.39% | imlay_frr-closure |
| Partition budgets, four contexts | every budget kept | not run on a build of the present budgets (open) | `make budget-report` |
| IR drop across both levels | at most 2% per rail | not run on the present builds (open) | `make ir-levels` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; lane 28 of 30 and 18 of 20 | sign-off runs |
| Coverage | 90% | 99.0% lines, 98.6% branches | `make ci` |
| Scan shift | every chain | lane: 8 chains pass on the rebuilt lane; top: pass on the closure build | `make scan-shift` |
| Four-state | no unknown control output | pass on the closure build | `make four-state` |

Open, each in signoff/pending where it is a miss:

- The top, until it is built on the rebuilt lane and passes its whole
  sign-off run: the clock-pin slew and the RAM lead window, and the
  partition budget report and the IR sum across both levels, which have not
  been run on builds of the present budgets.
- The rebuilt lane's memory clock lead is 13.1 to 30.6 ps at SS against the
  specification's 30 to 40 ps. The global route stage sizes the memory taps
  on its own routes and then routes every net afresh, and the table memory's
  clock wire changed (sign-off timing passes at every corner). The sizing
  needs the routes that detailed routing follows.
- The lane's grid was not given more IR margin (0.747% of 0.8% on VSS).
- The top's views in handoff/ and their [[rebuilt]] entries, a whole
  `make signoff` from a clean checkout, and release 1.0.
- [[fault]] entries for the budget report, the clock report and the IR sum,
  and for a liveness bit crossed between lanes and a counter RAM clocked
  behind a clock gate. The patches for the last three and for a lane input
  budget left without the top's wire are in tests/faults; the configuration
  does not yet name them, so sign-off's `faults` check does not plant them.
- Survivors left with their reasons: one carry bit of lane 2's byte adder
  changes a count only once its bits 17 to 40 are all 1, which takes at least
  33.5 million events (34 million cycles, an estimated 10 minutes of
  simulation), the chip-enable mutants change outputs only while `out_valid`
  is low, and one lane select bit is dropped by the simulator. The other adder
  survivor, a packet carry into bit 20, is caught by the bench run
  `long_counts`.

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
  its views for the top, and its whole sign-off run (SIGNOFF PASS), with its
  text views in handoff/.
- The top from RTL to GDS: its own scan chains per clock domain, the trunk and
  H-tree to the four partition clock pins with tap trees for its own
  registers and counter RAMs, routing on M2 to M7 and the GDS merged with the
  routed lane.
- The project's own checks: scan shift through every chain, the four-state
  simulation, flat timing, the clock report and the cell figures, each with
  a spoiled input that it fails.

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
| `make handoff` | Copies the views of the present builds into build/handoff with a manifest, and keeps the text views in handoff/ |
| `make own-checks` | Scan shift, four-state simulation, flat timing, clock report, partition budget report, cell figures and the IR sum across both levels |
| `make top-sources` | Copies the top's bump array into signoff/imlay_frr.bumps.toml, the sign-off power sources |

build/ holds every result and is not part of the repository.
