# Imlay-FRR

Imlay-FRR is the SRv6 micro-SID weighted-ECMP and fast-reroute stage of a core
router ASIC. Four hardened lane partitions (`frr_lane`) each pick a weighted
next-hop member for one IPv6 header per cycle and, when the member's egress
port is down, wrap the header in a micro-SID repair encapsulation. The top
level (`imlay_frr`) holds the APB3 register block, the table-write path, the
port liveness monitor and the repair counters in eight two-port SRAMs. The
process is ASAP7 and the core clock is 1.0625 GHz (0.941 ns).

![Placed top level](runs/imlay_frr_place.png)

The picture is the placed top level: the L-shaped outline with the lookup
block's notch in the north-east, the four partitions in the south arm and the
top logic with its counter RAMs in the west arm.

## Status

The design is not signed off. Both levels are placed at 0.941 ns from the
full-size RTL, and the lane has been routed to GDS. The table gives each
target against its measured figure and the run that measured it. Run records
are in runs/, with one table of all runs beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-lane throughput | at least 4,180 M headers/s | 4,184 M headers/s | bench `workload`, RTL |
| Lane latency | at most 14 cycles | 11 cycles | every bench run |
| Liveness broadcast | at most 4 cycles, equal in all lanes | 3 cycles, equal | every bench run |
| Bench | every run passes | 11 of 11 | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| Lane placed setup slack, SS | at least -0.047 ns | +0.118 ns | frr_lane-place |
| Top placed setup slack, SS | at least -0.047 ns | +0.052 ns (estimate) | imlay_frr-place |
| Lane routed setup slack, SS | at least 0 | +0.088 ns | frr_lane-route |
| Lane routed hold slack, SS, TT and FF | at least 0 | -0.0035 ns at FF (6 endpoints) | frr_lane-route |
| Lane insertion and flop skew | at most 595 ps, 30 ps | 255 ps, 13.7 ps | frr_lane-route |
| Lane memory clock lead | 30 to 40 ps | 32.7 to 37.6 ps | frr_lane-route |
| Lane hold buffers, SLVT | under 10% of area, at most 25% of cells | 6.68%, none | frr_lane-route |
| Lane DRC, LVS | clean | router 0, drc and lvs pass | frr_lane-route |
| Lane cells | planned 25,000 | 19,578 placed (`USIDS` = 12) | frr_lane-place |
| Top cells | planned 12,000 | 14,849 synthesized, 20,880 placed | imlay_frr-place |
| Partition outline | 2:1 at 54% | 82.7 x 165.5 um core, 54% | frr_lane-place |
| Channels between partitions | at most 12 um | 11.88 um | imlay_frr-place |

The top's slack is marked as an estimate because the partitions are timed by
views of the placed lane, whose clock is still ideal, and the counter RAMs
have a typical view only. The placement figures of both levels were
reproduced from a clean checkout of commit d033d96 (lane +0.118 ns, top
+0.052 ns); the lane's routed figures come from its run record.

`USIDS` is set to 12, the largest accepted value, and the partition still has
about 20,000 placed cells, not the 25,000 planned. The corrected planned size
is therefore 20,000 placed cells per partition (about 24,000 after the clock
tree and repair) and 15,000 synthesized cells at the top.

### Closed

- Specification, interface, review table and integration notes in doc/.
- The whole RTL in rtl/, the Python reference model in model/ and the
  self-checking testbench in tb/, with vectors generated into tests/cases/.
- Constraints by mode (`func`, `shift`) for both levels in constraints/.
- The flow for both levels through placement, with scan swap and (in the
  lane) chains stitched by location, and the lane through clock tree,
  routing and GDS, with a first whole `signoff run` of the lane.

### Open

- Sign-off of both levels. The lane's whole run failed on its final netlist,
  which Yosys cannot read (a scan-enable buffer named like its net), on a few
  ps of hold at FF and TT and on one slew; these and the top stand in
  signoff/pending.
- The top's own scan chains are not stitched yet.
- The top's clock tree, routing and GDS, flat timing across both levels, the
  clock report, the IR analysis and the project's own sign-off scripts
  (hold-buffer area, SLVT share, scan shift and four-state simulation).
- The RTL is not frozen.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, and
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks that the generated vectors match their generator, runs the model's
self-test, the testbench (`make test`, which ends with a line 'N passed, M
failed'), `signoff run --only lock,design,bench` on both levels and mutants at
the top, the lane flow through global placement with the floorplan and scan
check (and that check failing on a spoiled database), and `signoff run
--early` on the placed lane and the synthesized top.

| Target | What it does |
|---|---|
| `make test` | Builds the bench with Verilator and runs every run of designs/imlay_frr.json |
| `make vectors` | Regenerates tests/cases from the reference model |
| `make lane-place`, `make lane-abstract` | Lane flow through placement, and its views for the top |
| `make lane-final`, `make lane-views` | Lane clock tree, routing, GDS and views from the routed lane |
| `make top-place` | Top flow through placement |

build/ holds every result and is not part of the repository.
