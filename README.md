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

**Release 1.0 is commit 179dad1** (section "Release 1.0" below). On a clean clone of that commit, `make signoff`
gave `SIGNOFF PASS drx_rx: 30 passed` and `SIGNOFF PASS drx_top: 31 passed` (`runs/release.rst`).

**The main line since then** drives each partition's three clock pins from three like clock gates on one clk_core
feed, with clk_h and clk_q made by gates at the root too (review case C1, `runs/c1_local_gates.rst`). Its top,
top_route_16, is built on rx_route_7 (the partition's layout unchanged; its RTL changed in two assertions only).
`signoff run` on that build gave `SIGNOFF PASS drx_rx: 30 passed` and `SIGNOFF PASS drx_top: 31 passed` (both
modes, three corners, the kit's full deck). With it, flat hold inside the partitions passes at both corners in
both modes, and the skew within clk_q and at the clk_core to clk_q crossing meet their targets. `make signoff` on
a clean checkout of the main line has not run yet, so the main line is not a release. The own scripts now read
sign-off's extraction (`runs/targets_extraction.rst`), on which the insertion of all three core clocks misses, and
flat timing misses on insertion, clk_q skew and one top path in shift, each listed under "Open items" and in
`signoff/pending`.

## Targets and results

Each figure names its layout and the run that gave it. "main-line run" is `signoff run` at both levels on
top_route_16 and rx_route_7 built from the main line's flow, and the own scripts (`make targets`, `make scan-sim`,
`make xcheck`) on the same build, reading sign-off's extraction. Bench figures are those of the main-line run's
sign-off; the coverage and mutant counts are those of sign-off at a921cfa, whose checks the main-line run passes
again. CI repeats the bench, coverage and mutant checks on the RTL. All runs are listed in `runs/runs.csv`, with
their records in `runs/`; the release's figures are in `runs/release.rst`.

| target | specification | measured | layout, run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | RTL, main-line run (bench `+test=workload`) |
| tracker step | <= 4,096 clk_q cycles | 3,240 | RTL, main-line run (bench `+test=workload`) |
| output rate | >= 651.0 kS/s | 651.04 | RTL, main-line run (bench `+test=workload`) |
| lost vectors in the workload | 0 | 0 | RTL, main-line run (bench `+test=workload`) |
| coverage, lines and branches | >= 90% | top 98.8% and 98.3%, partition 100% and 100% | RTL, sign-off at a921cfa; the main-line run's coverage check passes |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 29 and 18 / 28 and 17 | RTL, sign-off at a921cfa; the main-line run's mutants check passes |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,976 | main-line run |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 38,981 | main-line run |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 452,243 um2, macros 145,755 um2 | rx_route_7 |
| partition utilization | 52% | 51.6% | rx_route_7, own script |
| partition setup, slow corner | >= 0 | +0.558 ns | rx_route_7, main-line run |
| partition hold, fast corner | >= 0 | +0.066 ns | rx_route_7, main-line run |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.628, 1.596, 1.684 ns | rx_route_7, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.157, 0.203, 0.273 ns | rx_route_7, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.147 ns | rx_route_7, own clock script |
| partition hold buffers | < 10% of cell area | 2.85% | rx_route_7, own script |
| partition static IR drop | <= 1.5% | 0.05% | rx_route_7, main-line run |
| partition DRC and LVS | clean | 0 markers, LVS 11 of 11 | rx_route_7, main-line run |
| partition power | | 25.45 mW | rx_route_7, main-line run |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_16 |
| top setup, slow corner | >= 0 | +0.299 ns, the enable of a partition's clk_q gate (recovery +0.278 ns; both modes, all corners pass) | top_route_16, main-line run |
| top hold | >= 0 | +0.030 ns (both modes, all corners pass) | top_route_16, main-line run |
| top slew, capacitance, fanout, clock slew | within the limits | pass | top_route_16, main-line run |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | **5.389, 5.715, 5.616 ns** | top_route_16, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.540 ns, clk_q 0.794 ns, others under 0.1 ns; the clock root's 16 registers listed apart | top_route_16, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.335 ns (a scan step from `core_reset_n`); the root's `clear` listed apart | top_route_16, own clock script |
| flat timing across both levels | setup and hold met, clock targets met | hold met but **-0.013 ns in shift at fast** on one top path; **flat insertion 5.756, 5.733, 5.750 ns and clk_q skew 0.927 ns**; setup met | top_route_16, `make flat-timing` |
| top hold buffers | < 10% of cell area | 7.81% | top_route_16, own script |
| top channels | <= 30 um | 20.64 um | top_route_16, own script |
| top router markers and antennas | 0 | 0 and 0 | top_route_16, router and main-line run |
| top crossings | every crossing listed and judged | pass | top_route_16, main-line run |
| scan shift through every chain | pass | 8 chains, 15,170 flops, zeros, ones and a random pattern | top_route_16 and rx_route_7, `make scan-sim` |
| no unknown control output after reset, four-state | pass | pass | RTL, `make xcheck` |
| flow against sign-off, per clock, check and corner | within 2% of the period | 30 of 30 | top_route_16, `make correlation` |
| top equivalence, gate-level bench | pass | pass | top_route_16, main-line run |
| top static IR drop | <= 1.5% | 0.17% worst (VDD; VSS 0.11%) | top_route_16, main-line run |
| top LVS | clean | 13 of 13, the partition judged by its own run | top_route_16, main-line run |
| top DRC | clean | 0 markers outside the partitions and SRAMs, the kit's full deck (density not checked) | top_route_16, main-line run |
| top power | | 123.7 mW, each partition counted at its own run's 25.45 mW | top_route_16, main-line run |

The misses are in bold. `doc/clock_pairs.rst` gives, from flat timing of top_route_16, the worst setup and
hold slack and skew of every clock pair in both modes at both corners. Setup is met on every pair (worst +0.422 ns, clk_core to clk_q at slow, into
the clk_q register `phase_clear`). Hold is met on every pair in the functional mode (worst +0.020 ns, clk_h to
clk_q at fast, inside a partition) and misses in shift at fast by 0.013 ns on one top path.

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
| `make targets`, `make flat-timing`, `make clock-pairs` | own scripts for insertion, skew, crossing skew, hold-buffer area, utilization, channels, flat timing across both levels, and the clock-pair table in `doc/clock_pairs.rst`, on the sign-off extraction that the flow's final stage writes for each level and corner |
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

Every miss of an own target stands in `signoff/pending` with its figure on top_route_16 (records of the closure in
`runs/top_closure_6.rst` and the records before it, then `runs/c1_local_gates.rst` and
`runs/targets_extraction.rst`). Sign-off has no open item at either level.

- `make signoff` on a clean checkout of the main line has not run; the figures above come from a build whose top
  was restarted at its first routed repair stage from top_route_15 (`runs/c1_local_gates.rst`).
- Clocks. On sign-off's extraction the insertion misses at all three core clocks: clk_core 5.389 ns against
  5.1, clk_h 5.715 and clk_q 5.616 ns against 5.6. The trees balance at a common latency of about 5.4 ns, which
  the top's clk_q registers set where the tree builder meets the gated branches of the tracker and the
  covariance; the partitions' divided clocks add their gate and pin buffer. Three tree-stage attempts did not
  lower the common latency (`runs/top_closure_4.rst`). The clk_q skew (0.794 ns) keeps 6 ps of its limit.
- Flat timing (`make flat-timing`). Every functional hold and every hold inside the partitions passes at both
  corners (review case C1). One top path in shift misses hold at fast by 0.013 ns
  (`u_link_queue/read_gray[6]` to its synchronizer's first stage), which sign-off reads at +0.087 ns; the gap
  between the two on a path with no partition in it is not explained yet. Flat insertion (5.756, 5.733, 5.750 ns)
  and flat clk_q skew (0.927 ns) miss, since each partition's own tree adds about 1.3 ns to its pins' arrival.
- The partition's views read the slow hold at the ADC inputs 0.24 ns better than flat timing does. The last
  repair stage takes 0.35 ns of margin there; the cause is not isolated (the views come from the typical
  extraction with a sharp clock edge at the pins; `runs/c1_local_gates.rst`).
- The partition's constraints give clk_h and clk_q a 50% duty where the gated clocks are high 3 ns (review case
  G7): setup and hold are unchanged, since the design uses rising edges only, and the partition's pulse width
  checks see the longer phase. The setup margin of the top (+0.299 ns at slow) lies on the enables of the
  partitions' gates, which carry a hold delay of about the common latency (review case G3).
- The clock root's two paths into the balanced trees (`clear` into `phase_clear`, the release into
  `core_reset_n`) and the enables of the divided clocks' gates carry a skew of about the common latency by
  design. The own clock script lists them apart, as the plan does for the clock generator's registers (review
  cases K1 and G2, a reading of the targets that stays open).
- Three top mutants survive, each with its reason: the link reset synchronizer's first stage (its only
  effect is a release one clk_link edge earlier, which no specified behaviour fixes), the tracker start held at
  0 and the bank writer's swap pulse reset (both redundant with other logic, so no port can tell them apart).
- Both levels are above their planned cell counts (23,976 against 18,000 and 38,981 against 14,500), inside
  the ceiling of 1.5 times the locked size.
- The top's tree stage does not repeat exactly at its pinned eight threads: from the same inputs, the release
  build wrote a database other than top_route_13's. Both passed sign-off.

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
  specification, all from top_route_14 and rx_route_7 at 179dad1 (on the main line they come from top_route_16);
- the records of the closure in `runs/` with `runs/runs.csv`, and `runs/release.rst` with the release runs.

Verdicts: `drx_rx` SIGNOFF PASS (30 passed, and under `--release`); `drx_top` SIGNOFF PASS (31 passed,
and 31 under `--release`). Not met at the release: clk_core insertion, the skew within clk_q and at the clk_core
to clk_q crossing, and flat timing across both levels (review case C1), read then on the nominal extraction
(`runs/release.rst`).
