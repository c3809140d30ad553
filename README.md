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

**Release 1.0 is commit 179dad1.** On a clean clone of that commit with an empty build folder, `make signoff`
rebuilt both levels to GDS and their hand-off views and gave `SIGNOFF PASS drx_rx: 30 passed` and
`SIGNOFF PASS drx_top: 31 passed` (both modes, three corners, the kit's full deck); `signoff run
--release` then gave SIGNOFF PASS at both levels (`runs/release.rst`). The partition's build is rx_route_7 again,
with the same DEF; the top's is top_route_14, which equals top_route_13 through placement and differs slightly from
the tree stage on, since that stage did not repeat exactly. Both levels are signed off by `signoff`. The
project's own targets are not all met, so `make signoff` itself ends `not signed off: targets`: clk_core
insertion, the skew within clk_q and at the clk_core to clk_q crossing, and flat timing across both levels
(review case C1), each listed under "Open items" and in `signoff/pending`. A second attempt at C1, on a branch
beside the release, clears the flat hold misses inside the partitions (`runs/c1_local_gates.rst`); it is not
signed off and not part of the release.

## Targets and results

Each figure names its layout and the run that gave it. "release run" is `make signoff` on the clean clone at
179dad1 (sign-off and the own scripts `make targets`, `make scan-sim`, `make xcheck` on what it built); the
layouts are rx_route_7 and top_route_14. Bench figures are those of the release run's sign-off; the coverage
and mutant counts are those of sign-off at a921cfa, on the same RTL, whose checks the release run passes again.
CI repeats the bench, coverage and mutant checks on the RTL. All runs are listed in `runs/runs.csv`, with their records in `runs/`.

| target | specification | measured | layout, run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | RTL, release run (bench `+test=workload`) |
| tracker step | <= 4,096 clk_q cycles | 3,240 | RTL, release run (bench `+test=workload`) |
| output rate | >= 651.0 kS/s | 651.04 | RTL, release run (bench `+test=workload`) |
| lost vectors in the workload | 0 | 0 | RTL, release run (bench `+test=workload`) |
| coverage, lines and branches | >= 90% | top 98.8% and 98.3%, partition 100% and 100% | RTL, sign-off at a921cfa; the release run's coverage check passes |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 29 and 18 / 28 and 17 | RTL, sign-off at a921cfa; the release run's mutants check passes |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,976 | release run |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 39,178 | release run |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 452,243 um2, macros 145,755 um2 | rx_route_7 |
| partition utilization | 52% | 51.6% | rx_route_7, own script |
| partition setup, slow corner | >= 0 | +0.558 ns | rx_route_7, release run |
| partition hold, fast corner | >= 0 | +0.066 ns | rx_route_7, release run |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.603, 1.562, 1.643 ns | rx_route_7, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.156, 0.195, 0.266 ns | rx_route_7, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.158 ns | rx_route_7, own clock script |
| partition hold buffers | < 10% of cell area | 2.85% | rx_route_7, own script |
| partition static IR drop | <= 1.5% | 0.05% | rx_route_7, release run |
| partition DRC and LVS | clean | 0 markers, LVS 11 of 11 | rx_route_7, release run |
| partition power | | 25.25 mW | rx_route_7, release run |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_14 |
| top setup, slow corner | >= 0 | +0.835 ns (both modes, all corners pass) | top_route_14, release run |
| top hold | >= 0 | +0.052 ns (both modes, all corners pass) | top_route_14, release run |
| top slew, capacitance, fanout, clock slew | within the limits | pass | top_route_14, release run |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | **5.375**, 5.476, 5.354 ns | top_route_14, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.780 ns, **clk_q 1.047 ns**, others under 0.1 ns; the clock root's 16 registers listed apart | top_route_14, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | **0.912 ns** (a scan step from `core_reset_n`); the root's `clear` listed apart | top_route_14, own clock script |
| flat timing across both levels | setup and hold met | **hold -0.867 ns at slow, -0.382 ns at fast** inside the partitions (review case C1); setup met | top_route_14, `make flat-timing` |
| top hold buffers | < 10% of cell area | 5.94% | top_route_14, own script |
| top channels | <= 30 um | 20.64 um | top_route_14, own script |
| top router markers and antennas | 0 | 0 and 0 | top_route_14, router and release run |
| top crossings | every crossing listed and judged | pass | top_route_14, release run |
| scan shift through every chain | pass | 8 chains, 15,170 flops, zeros, ones and a random pattern | top_route_14 and rx_route_7, `make scan-sim` |
| no unknown control output after reset, four-state | pass | pass | RTL at 179dad1, `make xcheck` |
| flow against sign-off, per clock, check and corner | within 2% of the period | 30 of 30 | top_route_14, `make correlation` |
| top equivalence, gate-level bench | pass | pass | top_route_14, release run |
| top static IR drop | <= 1.5% | 0.11% worst (VSS; VDD 0.09%) | top_route_14, release run |
| top LVS | clean | 13 of 13, the partition judged by its own run | top_route_14, release run |
| top DRC | clean | 0 markers outside the partitions and SRAMs, the kit's full deck (density not checked) | top_route_14, release run |
| top power | | 122.6 mW, each partition counted at its own run's 25.25 mW | top_route_14, release run |

The misses are in bold. `doc/clock_pairs.rst` gives, from flat timing of top_route_14, the worst setup and
hold slack and skew of every clock pair in both modes at both corners. Setup is met on every pair (worst
+0.268 ns, clk_h to clk_q at slow). Hold is met on every pair but three, which are C1's steps inside the
partitions: clk_q to clk_h (-0.867 ns at slow, -0.382 ns at fast, with 1.38 and 0.56 ns of skew), clk_q to
clk_core (-0.633 and -0.342 ns) and, in shift, clk_core to clk_core (-0.819 and -0.376 ns).

## Using it

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges everything that the
project builds), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`scripts/ci_test.sh`): model self-test, the top's unit benches (`make unit`), `signoff run --only lock,design,bench,mutants,coverage` on both levels, the hand-off LEF writer and the timing comparison on their cases, synthesis, floorplan and placement of `drx_rx`, the floorplan and scan check, and `signoff run --early` on both levels |
| `make unit` | the top's unit benches (`tests/unit/top/run.sh`): clock generator and reset sequence, link queue with a link reset swept over a vector's writes, bus slave, partial-sum adder, bank writer and the four-state check; nine BENCH lines, all must pass |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make rx-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make rx-final`, `make top-final` | a level through clock trees, routing, fill and GDS (the top reads the routed partition's views) |
| `make top-eco` | the top's repair on its routed database, timed with the sign-off extraction one corner a session: clock leaves and long wires from the extracted slews, then slew, capacitance, setup and hold at slow, hold at fast, then the shift mode's test clock taps and hold; each routed again |
| `make clock-plan` | the clock plan's arrival table (`doc/clock_plan_table.rst`) from the routed top at both corners |
| `make known-risks`, `make integration-tables`, `make abstract-vs-flat` | the known risks' paths (`doc/known_risks.rst`), the generated tables of `doc/integration.rst`, and the partition views against flat timing |
| `make handoff` | the hand-off views of both levels under `build/<level>/handoff`: GDS, LEF with each pin's antenna areas, Liberty per corner, netlist, SPEF as extracted and scaled to the slow and fast corners, and the SDC of both modes |
| `make correlation` | the routed top timed by the flow, one session a corner with the flow's sign-off extraction, against the last sign-off run: setup and hold per clock at slow, typ and fast, within 2% of the period, in `runs/top_correlation.rst` (RUN names the layout) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the own scripts (hours) |
| `make targets`, `make flat-timing`, `make clock-pairs` | own scripts for insertion, skew, crossing skew, hold-buffer area, utilization, channels, flat timing across both levels, and the clock-pair table in `doc/clock_pairs.rst` |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain of the final netlists, and the four-state Icarus run of the top |
| `make targets-faults`, `make sim-faults`, `make rx-check-fault`, `make correlation-session-faults`, `make correlation-faults`, `make handoff-check` | each own check run on its bad input, where it must fail (the last two also run in CI) |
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

Every miss of an own target stands in `signoff/pending` with its figure on top_route_14, the release build
(records of the closure in `runs/top_closure_6.rst` and the records before it). Sign-off has no open item at
either level.

- Clocks. clk_core insertion is 5.375 ns against 5.1 (its one top register, `core_reset_n`, sits at the common
  latency), clk_q spreads 1.047 ns against 0.8, and the one clk_core to clk_q register pair left (a scan step
  from `core_reset_n`) has 0.912 ns of skew against 0.5. The trees balance at a common latency of 5.37 ns, which
  the top's clk_q registers set where the tree builder meets the gated branches of the tracker and the
  covariance. Three tree-stage attempts did not lower it (`runs/top_closure_4.rst`). These are the project's own
  targets; sign-off's setup, hold and clock checks pass.
- The clock root's two paths into the balanced trees (`clear` into `phase_clear`, the release into
  `core_reset_n`) carry a skew of about the common latency by design. The own clock script lists them apart, as
  the plan does for the clock generator's registers (review case K1, a reading of the targets that stays open).
- Review case C1, the largest risk. Flat timing of top_route_14 (`make flat-timing`) misses hold inside the
  partitions on steps between a partition's own clocks: -0.867 ns at slow and -0.382 ns at fast in the
  functional mode, -0.819 and -0.376 ns in shift (on top_route_13, 705 endpoints at slow, 206 of them functional
  inputs, mostly the FIR's memory write data). Sign-off reads the partitions as their views and passes. Each of
  a partition's three clock pins has a feed of its own from the root, about 4 ns long: the late arrivals at one
  partition's pins differ by up to 0.66 ns, and the early-late spread of each feed adds about 0.45 ns. Setup
  passes flat in both modes. Two attempts and a timer reading are recorded:
  - putting the whole slow-corner need into the partition's constraints cleared flat hold but broke setup and
    recovery (`runs/c1_partition_margin.rst`, first attempt);
  - aligning the pins in the timer alone left 541 endpoints (same record, second reading);
  - driving each partition's three pins from three like clk_core gates on one feed, with clk_h and clk_q made
    by gates at the root too (top_route_15, branch `local-gates`, `runs/c1_local_gates.rst`), clears flat hold
    inside the partitions in both modes at both corners and brings the divided clocks' skew and the crossing
    skew within their targets. One ADC input misses flat by 0.050 ns at slow, sign-off fails one fanout and one
    clock slew by a hair, and its full sign-off has not run, so it is not part of the release.
- Three top mutants survive, each with its reason: the link reset synchronizer's first stage (its only
  effect is a release one clk_link edge earlier, which no specified behaviour fixes), the tracker start held at
  0 and the bank writer's swap pulse reset (both redundant with other logic, so no port can tell them apart).
- Both levels are above their planned cell counts (23,976 against 18,000 and 39,178 against 14,500), inside
  the ceiling of 1.5 times the locked size.
- The top's tree stage does not repeat exactly at its pinned eight threads: from the same inputs, the release
  build wrote a database other than top_route_13's. Both pass sign-off (setup +0.835 against +0.841 ns, hold
  +0.052 against +0.044 ns, power 122.62 against 122.61 mW).

## Release 1.0

Release 1.0 is commit **179dad1**. To rebuild it:

    git clone <repository> drx && cd drx && git checkout 179dad1
    make signoff

on a machine with the tools above; the run takes about 5 h 10 min on 15 cores and ends with the verdicts of
`runs/release.rst`. Then `signoff run signoff/drx_rx.toml --release` and `signoff run signoff/drx_top.toml
--release` give the release verdicts. The release contains:

- the RTL, constraints, flow and checks of both levels, and the bench with its generated cases;
- the hand-off views that `make handoff` (part of `make signoff`) writes under `build/<level>/handoff`: GDS,
  LEF with antenna areas, Liberty at slow, typical and fast, netlist, SPEF per extraction corner and the SDC of
  both modes, the top reading only the partition's views;
- `doc/integration.rst` (pin map, clocks and insertion, SYNC, resets, modes and chains, supplies and IR
  drop, keep-outs, estimates, open items), `doc/clock_pairs.rst`, and the known risks measured in the
  specification, all from top_route_14 and rx_route_7;
- the records of the closure in `runs/` with `runs/runs.csv`, and `runs/release.rst` with the release runs.

Verdicts: `drx_rx` SIGNOFF PASS (30 passed, and under `--release`); `drx_top` SIGNOFF PASS (31 passed,
and 31 under `--release`). Not met: the own targets listed above.
