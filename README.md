# DRX

DRX is the digital back end of a 16-coil MRI receiver chip in IHP SG13G2. Four receive partitions (`drx_rx`,
hardened once and placed four times) each take four coils of 14-bit ADC data at 41.67 MS/s, mix them to
baseband with an NCO, decimate by 64 through a CIC and a compensation FIR, and apply their slice of a coil
compression matrix. The top (`drx_top`) adds the partial sums into eight virtual coils at 651 kS/s and queues
them for a 32-bit valid/ready link, folds every 16th sample into a weighted 16x16 covariance, tracks the
compression matrix by power iteration with Gram-Schmidt, and rewrites the partitions' matrices. A host reads
and writes the block over AHB-Lite. Five clocks (clk_core 166.7 MHz, clk_h and clk_q divided from it, clk_link
and clk_ahb asynchronous), two modes (functional and scan shift), 13 SRAMs.

![Routed top level: partitions (light), SRAMs (grey), top units by colour, buffers and delay cells (dark)](runs/drx_top_final.png)

The design is **not signed off**. The partition `drx_rx` is routed to GDS and its full `signoff run`
passes (SIGNOFF PASS, 29 checks, both modes, three corners), rebuilt at the flow's pinned eight threads
(rx_route_7, the same figures as rx_route_6). The top `drx_top` is routed to GDS with no
router marker, and its full `signoff run` has run on that layout (run top_route_3). Its misses stand in
`signoff/pending` with their figures, and "Open items" below gives their causes. The RTL is frozen at commit
527feca (`runs/rtl_freeze.rst`).

## Targets and results

Bench figures come from `signoff run signoff/drx_top.toml --only bench` on commit 7c3888e; partition layout
figures from its recorded sign-off run on the layout of rx_route_6 (`runs/signoff.csv`); top layout figures
from the top's full sign-off run on top_route_3 and from the own scripts (`make targets`) on the same layout.
All runs are listed in `runs/runs.csv`, with their records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | bench `+test=workload` |
| tracker step | <= 4,096 clk_q cycles | 3,240 | bench `+test=workload` |
| output rate | >= 651.0 kS/s | 651.04 | bench `+test=workload` |
| lost vectors in the workload | 0 | 0 | bench `+test=workload` |
| coverage, lines and branches | >= 90% | top 98.9% and 98.5%, partition 100% and 100% | `signoff --only coverage` |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 29 and 18 / 28 and 17 | `signoff --only mutants` (top at commit 8721e45) |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,958 | `make rx-synth` |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 39,081 | `make top-synth` |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 452,243 um2, macros 145,755 um2 | rx_route_6 |
| partition utilization | 52% | 51.6% | rx_route_6 |
| partition setup, slow corner | >= 0 | +0.558 ns | rx_route_6, sign-off |
| partition hold, fast corner | >= 0 | +0.066 ns | rx_route_6, sign-off |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.60, 1.56, 1.64 ns | rx_route_6, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.16, 0.20, 0.27 ns | rx_route_6, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.158 ns | rx_route_6, own clock script |
| partition hold buffers | < 10% of cell area | 790 cells, 2.85% | rx_route_6, own script |
| partition static IR drop | <= 1.5% | 0.05% | rx_route_6, sign-off |
| partition DRC and LVS | clean | 0 markers, LVS 11 of 11 | rx_route_6, sign-off |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_3 |
| top setup, slow corner | >= 0 | -0.837 ns, 31 of 9,657 endpoints (covariance) | top_route_3, sign-off |
| top hold, fast corner | >= 0 | -1.519 ns, 44 endpoints (scan data inputs); shift mode -3.69 ns at slow | top_route_3, sign-off |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.75, 4.04, 6.21 ns | top_route_3, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.94 ns, clk_q 2.46 ns, others under 0.05 ns | top_route_3, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | 5.67 ns | top_route_3, own clock script |
| top hold buffers | < 10% of cell area | 2,350 cells, 4.75% | top_route_3, own script |
| top channels | <= 30 um | 20.64 um | top_route_3, own script |
| top router markers and antennas | 0 | 0 and 0 | top_route_3, router and sign-off |
| top static IR drop | <= 1.5% | VDD 0.42%, VSS 1.08% | top_route_3, sign-off |
| top LVS | clean | 13 of 13 | top_route_3, sign-off |
| top DRC | clean | 762 markers (well spacing at the pocket's edges to the partitions, Metal1 spacing at one SRAM) | top_route_3, sign-off |
| top power | | 120.4 mW | top_route_3, sign-off |

## Using it

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges everything that the
project builds), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`scripts/ci_test.sh`): model self-test, `signoff run --only lock,design,bench,mutants,coverage` on both levels, synthesis, floorplan and placement of `drx_rx`, the floorplan and scan check, and `signoff run --early` on both levels |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make rx-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make rx-final`, `make top-final` | a level through clock trees, routing, fill and GDS (the top reads the routed partition's views) |
| `make top-eco` | the top's repair on its routed database (slew, capacitance, setup and hold), timed with the sign-off extraction and corners, and routed again |
| `make clock-plan` | the clock plan's arrival table (`doc/clock_plan_table.rst`) from the routed top at both corners |
| `make known-risks`, `make integration-tables`, `make abstract-vs-flat` | the known risks' paths (`doc/known_risks.rst`), the generated tables of `doc/integration.rst`, and the partition views against flat timing |
| `make handoff` | the hand-off views of both levels under `build/<level>/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the own scripts (hours) |
| `make targets`, `make flat-timing`, `make clock-pairs` | own scripts for insertion, skew, crossing skew, hold-buffer area, utilization, channels, flat timing across both levels, and the clock-pair table in `doc/clock_pairs.rst` |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain of the final netlists, and the four-state Icarus run of the top |
| `make targets-faults`, `make sim-faults`, `make rx-check-fault` | each own check run on its bad input, where it must fail |
| `make rx-abstract` | the placed partition's views, for a top placement ahead of the partition's routing |
| `make pictures` | the layout pictures in `runs/` |
| `signoff run signoff/drx_top.toml --only design,bench` | the top-level bench on the RTL |

## Contents

| folder | content |
|---|---|
| `doc/` | the specification (with floorplan and timing budgets), the interface and the design review table |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | the self-checking top-level bench (eleven runs) |
| `tests/` | model self-test, unit benches per area, generated cases, fault inputs for the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library (`flow/lib`) and per-level setup, synthesis, floorplan, power grid and the top's clock stage |
| `scripts/` | CI driver, the floorplan check, the own target scripts (`scripts/targets`) and simulations (`scripts/sim`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list of open items |
| `runs/` | run table, records of runs that decided something, layout pictures |

## Open items

Every miss of a check stands in `signoff/pending` with its figure. The figures there and in the table above
come from the top's layout of record, top_route_3 (built at commit b37efb6, records in `runs/top_route.rst`).

The flow at this commit builds the top from a new floorplan and clock plan (the specification's "Floorplan"
and "Clock plan", records in `runs/top_clock_plan.rst`), which is not routed yet:

- Its global route still overflows, so `make top-final` and `make signoff` stop at the top's global route
  stage with GRT-0116. The last run (top_grt_9) left 299 edges in one column west of the tracker's SRAMs,
  after 306 and 586 in the runs before it; the SRAMs have moved again for the next run.
- The clock plan's trees reach one common latency at the slow corner (4.40 and 4.81 ns in top_cts_13 and
  top_cts_14, against 6.21 ns of clk_q insertion on top_route_3), with clk_q spread 0.75 to 0.85 ns and
  clk_h 1.13 to 1.22 ns, against 0.8 ns. One clk_h leaf of the tree builder's register tree stays about
  1 ns late in every run.
- At that latency the paths from the balanced registers into the dividers at the root miss setup by up to
  1.68 ns at clk_core (review case C4 in `doc/design_review.rst`), and hold repair that keeps setup then
  leaves up to -2.08 ns of hold at clk_q. Pre-decoded divider inputs, an RTL change, are the fix that the
  review names.
- The scripted repair on the routed database (`make top-eco`, timed with the sign-off extraction and its
  corners) has not run yet, since no routed database of this floorplan exists.
- Review case C1: each partition's three clock pins have feeds of their own, so OCV on the unshared paths
  costs the partition's internal clock crossings about 0.24 ns of hold at slow in flat timing. The
  partition's constraints need a margin between its clocks, and the partition must then be hardened again.
- The partition's Liberty views read a path out of `u_rx3/scan_out[1]` 1.55 ns more optimistic than flat
  timing of the same layout (`runs/top_abstract_vs_flat.rst`).

On top_route_3, by cause:

- Clock trees. The clock generator stays on the clk_core port's net (clocks:tree, fanout 17 at the port),
  skew within clk_q is 2.46 ns, clk_q insertion 6.21 ns and skew at the clk_core to clk_q crossing
  5.67 ns. The clock plan above replaces that structure.
- Electrical. 55 pins over the slew limit and 47 over capacitance at slow, and gated clock roots with
  fanout 16.
- Setup. 31 covariance endpoints miss by up to 0.837 ns at slow after extraction, where the flow's own
  extraction read +2.25 ns for clk_q. The flow's final stage and the repair stage now extract as sign-off
  does, with capacitance scaled by 1.12 at slow and 0.88 at fast.
- Hold and removal. Scan data inputs next to the clock generator miss hold by 1.52 ns at fast, and the core
  reset's release misses removal by 0.55 ns at four covariance registers. The shift mode was not repaired
  (-3.69 ns); the flow now repairs it in a session of its own.
- DRC and routing. The pocket's rows abutted the inner partitions with no well spacing (762 markers) and the
  rows next to the partitions' edges carried rails into their Metal1 obstruction (8 shorts). The new
  floorplan keeps rows 4.8 um from macro sides and a row from their ends; that has not run through DRC yet.
- Flat timing no longer warns on the constraints (the scan-input false path is gone), but misses hold.
- Three top mutants survive, each with its reason: the link reset synchronizer's first stage (its only
  effect is a flush about 16 ns shorter, which no specified behaviour fixes), the tracker start held at 0 and
  the bank writer's swap pulse reset (both redundant with other logic, so no port can tell them apart).
- Both levels are above their planned cell counts (23,958 against 18,000 and 39,081 against 14,500), inside
  the ceiling of 1.5 times the locked size.
