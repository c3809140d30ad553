# DRX

DRX is the digital back end of a 16-coil MRI receiver chip in IHP SG13G2. Four receive partitions (`drx_rx`,
hardened once and placed four times) each take four coils of 14-bit ADC data at 41.67 MS/s, mix them to
baseband with an NCO, decimate by 64 through a CIC and a compensation FIR, and apply their slice of a coil
compression matrix. The top (`drx_top`) adds the partial sums into eight virtual coils at 651 kS/s and queues
them for a 32-bit valid/ready link, folds every 16th sample into a weighted 16x16 covariance, tracks the
compression matrix by power iteration with Gram-Schmidt, and rewrites the partitions' matrices. A host reads
and writes the block over AHB-Lite. Five clocks (clk_core 166.7 MHz, clk_h and clk_q divided from it, clk_link
and clk_ahb asynchronous), two modes (functional and scan shift), 13 SRAMs.

![Routed top level, top_route_19: partitions (light), SRAMs (grey), top units by colour, buffers and delay cells (dark)](runs/drx_top_final.png)

**Release 1.0 is commit 179dad1** (section "Release 1.0" below). On a clean clone of that commit, `make signoff`
gave `SIGNOFF PASS drx_rx: 30 passed` and `SIGNOFF PASS drx_top: 31 passed` (`runs/release.rst`).

**The main line since then** drives each partition's three clock pins from three like clock gates on one clk_core
feed, with clk_h and clk_q made by gates at the root too (review case C1, `runs/c1_local_gates.rst`), reads the
cells' Liberty that sign-off reads (`runs/targets_liberty.rst`), writes the routed views on sign-off's extraction
(`runs/views_extraction.rst`), trims the skew within clk_h and clk_q on the routed top, checks and mends the
routed top with the router's own checker (`runs/top_skew_trim.rst`), and builds the top's clock trees in an order
that no longer follows memory addresses (`runs/top_full_signoff.rst`). top_route_19 (commit af6fee1, with
rx_route_8) is the last top that has had a full sign-off run:

- `drx_rx` (rx_route_8): `SIGNOFF PASS drx_rx: 30 passed` in this tree, the lock check included. On a clean clone
  of 9d9090b, `make handoff-drx_rx` rebuilt it byte for byte, and its sign-off there gave `SIGNOFF PASS drx_rx: 29
  passed` (the lock check has nothing to compare with outside this tree).
- `drx_top`, top_route_19: the full `signoff run` (seven jobs, from 11:06 at 9d9090b, 5 h 11 min): `SIGNOFF FAIL
  drx_top (not signed off): 30 passed; failed: drc`, and drc failed only on the pending row that the run read at its
  start (`nothing fails under the pending row drx_top:drc: remove the row`); the row is removed, so
  `signoff/pending` is empty. Its DRC found nine Metal4 minimum-area markers (M4.d) on the partitions' own Metal4
  stubs, which sign-off places inside the signed-off partition's black box and does not count; drawn, each stub with
  its via's Metal4 measures 0.1459 um2 against 0.144, and the partition's own DRC passes the rule. Every other check
  passes: clocks 13 of 13, slack 42 of 42 (setup +0.136 ns, hold +0.022 ns), electrical 19 of 19, LVS 13 of 13, IR
  drop, power 122.37 mW, gate-level bench 22 of 22, equivalence, mutants, routing 6 of 6, levels, record.
- On top_route_19, `make targets` (with `make flat-timing`) passes, `make scan-sim` passes on its netlist, and
  `make xcheck`, which compiles the RTL, passes (`runs/top_skew_trim.rst`).
- A clean clone of 9d9090b rebuilt the top's floorplan and placement byte for byte but not its tree stage, whose
  clock pins came in the order of their addresses. With the pins in name order (commit b4355ee), two runs of the
  tree stage and the global route from one placement write the same databases. top_route_20 is the top built so at
  b4355ee on the clean clone (from its tree stage, 12:04 to 15:35, eight threads): `make targets` with flat timing
  passes (skew clk_h 0.575 and clk_q 0.640 ns, flat 0.608 and 0.744 ns; insertion 4.470, 4.811, 4.826 ns; crossing
  0.285 ns; hold buffers 5.53%), `make scan-sim` and `make xcheck` pass, and `signoff run --only`
  of routing, antenna, parasitics, electrical, slack, corners, clocks, crossings, placement, structure and
  equivalence passes ten and fails clocks: 153.77 ps of clock slew at the typical corner (limit 150 ps) at the two
  divider registers on the clock root's net, which also runs 1.4 and 1.8 mm to the test clock taps of the clk_ahb
  and clk_link muxes (top_route_19 has the same net and passed). Setup +0.097 ns, hold +0.006 ns there.

**So `drx_top` is not signed off by a verdict line yet**: top_route_19's full run passes every check, its DRC
included, but read the stale pending row, so its verdict is FAIL and not PASS; a run with the empty list has not
been made (its DRC alone took 5 h 11 min here). top_route_20, the top that this commit builds, misses the clock slew
at the typical corner at two pins, and `make signoff` from a clean checkout of this commit (about 8 h on this
machine: the partition 20 min, the top's build 3 h 30 min, the top's sign-off over 5 h with its DRC's latch-up part)
has not been run.

## Targets and results

Each figure names its layout and the run that gave it. "main-line run" is `make signoff` on a clean clone of
ee912bd, which built rx_route_8 and top_route_17 and ran `signoff run` and the own scripts on them; the partition's
figures come from it. "top_route_18 run" is the full `signoff run` on top_route_18 with rx_route_8 (twelve jobs),
"top_route_19 run" the full `signoff run` on top_route_19 (seven jobs, `runs/top_full_signoff.rst`), and the own
scripts (`make targets`, `make scan-sim`, `make xcheck`) ran on the same builds, reading sign-off's extraction.
Bench figures are those of the main-line run's sign-off. The top's coverage and mutant counts are those of the
local CI run at 90fa935, whose bench adds the link flush check that catches the link reset synchronizer's
mutant; the main-line run's bench, at ee912bd, caught 29 of 30 (coverage 98.8% and 98.3%). All runs are listed
in `runs/runs.csv`, with their records in `runs/`; the release's figures are in `runs/release.rst`.

| target | specification | measured | layout, run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | RTL, main-line run (bench `+test=workload`) |
| tracker step | <= 4,096 clk_q cycles | 3,240 | RTL, main-line run (bench `+test=workload`) |
| output rate | >= 651.0 kS/s | 651.04 | RTL, main-line run (bench `+test=workload`) |
| lost vectors in the workload | 0 | 0 | RTL, main-line run (bench `+test=workload`) |
| coverage, lines and branches | >= 90% | top 98.9% and 98.5%, partition 100% and 100% | RTL, CI at 90fa935 (top), main-line run (partition) |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 30 and 18 / 28 and 17 | RTL, CI at 90fa935 (top), main-line run (partition) |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,976 | main-line run |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 38,976 | main-line run |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 448,897 um2, macros 145,755 um2 | rx_route_8 |
| partition utilization | 52% | 51.3% | rx_route_8, own script |
| partition setup, slow corner | >= 0 | +0.560 ns | rx_route_8, main-line run |
| partition hold, fast corner | >= 0 | +0.077 ns | rx_route_8, main-line run |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.615, 1.612, 1.616 ns | rx_route_8, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.162, 0.207, 0.257 ns | rx_route_8, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.130 ns | rx_route_8, own clock script |
| partition hold buffers | < 10% of cell area | 2.24% | rx_route_8, own script |
| partition static IR drop | <= 1.5% | 0.07% | rx_route_8, main-line run |
| partition DRC and LVS | clean | 0 markers, LVS 11 of 11 | rx_route_8, main-line run |
| partition power | | 25.38 mW | rx_route_8, main-line run |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_19 |
| top setup, slow corner | >= 0 | +0.136 ns (recovery, `core_reset_n` into `u_bank_writer/bank_seen[1]` on clk_h; worst register setup +0.792 ns flat, clk_core), both modes and all corners pass | top_route_19, top_route_19 run (top_route_18 the same) |
| top hold | >= 0 | +0.022 ns (shift at fast), +0.032 ns functional (fast), both modes and all corners pass | top_route_19, top_route_19 run (top_route_18 the same) |
| top slew, capacitance, fanout, clock slew | within the limits | pass (electrical 19 of 19, clocks 13 of 13; top_route_17 had missed the clock slew at the typical corner) | top_route_19, top_route_19 run |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 4.497, 4.776, 4.765 ns | top_route_19, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.552 ns, clk_q 0.599 ns, clk_link 0.084, clk_ahb 0.098 ns (top_route_17: 1.035 and 0.939 ns); the clock root's 16 registers listed apart | top_route_19, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.234 ns; the root's `clear` listed apart | top_route_19, own clock script |
| flat timing across both levels | setup and hold met, clock targets met | setup and hold met in both modes at both corners (worst setup +0.792 ns, clk_core at slow; worst hold +0.022 ns, shift at fast); flat insertion 4.570, 4.775, 4.765 ns; flat skew 0.332, 0.575, 0.687 ns; crossing skew 0.234 ns | top_route_19, `make flat-timing` |
| top hold buffers | < 10% of cell area | 5.58% | top_route_19, own script |
| top channels | <= 30 um | 20.64 um | top_route_19, own script |
| top router markers and antennas | 0 | 0 and 0 (top_route_18: one TopMetal1 spacing marker in sign-off's routing check, which the routing check stage clears) | top_route_19, top_route_19 run |
| top crossings | every crossing listed and judged | pass | top_route_19, top_route_19 run |
| scan shift through every chain | pass | 8 chains, 15,170 flops, zeros, ones and a random pattern | top_route_18 (the netlist of top_route_19) and rx_route_8, `make scan-sim` |
| no unknown control output after reset, four-state | pass | pass | RTL, `make xcheck` |
| flow against sign-off, per clock, check and corner | within 2% of the period | 30 of 30, 0 outside the bound | top_route_19, `make correlation` against the top_route_19 run |
| top equivalence, gate-level bench | pass | equivalence 6 of 6, gate-level bench 22 of 22 | top_route_19, top_route_19 run |
| top static IR drop | <= 1.5% | 0.10% VDD, 0.11% VSS | top_route_19, top_route_19 run |
| top LVS | clean | 13 of 13, the partition judged by its own run | top_route_19, top_route_19 run (top_route_18 the same) |
| top DRC | clean | no counted marker: nine M4.d markers on the partitions' own Metal4 stubs lie inside the partition's black box and are not counted; **the check failed only on a stale pending row, now removed** | top_route_19, top_route_19 run |
| top power | | 122.4 mW (the partitions at 25.38 mW each from their own run) | top_route_18, figure checks with `--record`; the power check passes on top_route_19 |

No own target is missed; the miss in bold is sign-off's. `doc/clock_pairs.rst` gives, from flat timing of top_route_18, the worst setup and hold
slack and skew of every clock pair in both modes at both corners. Setup is met on every pair (worst +1.043 ns,
clk_core to clk_q at slow). Hold is met on every pair in both modes (worst +0.022 ns at fast in shift, clk_core
to clk_core; +0.032 ns at fast in the functional mode, clk_h to clk_h).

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

On top_route_19 with rx_route_8 every own target passes, and its full sign-off run passes every check; drc failed
only on the stale pending row, now removed (`runs/top_full_signoff.rst`, with the records of the closure before it
from `runs/top_closure.rst` to `runs/top_skew_trim.rst`). `signoff/pending` is empty. Still open:

- A verdict line on the layout that this commit builds. top_route_19's full run read a stale row, and top_route_20
  misses the clock slew at the typical corner (below).
- A clean-checkout run. `make signoff` from a clean checkout of the commit that carries these records takes about
  eight hours here and has not been run. Since the tree stage now repeats from one placement, a clean-checkout build
  should give the same top as the build in the record, which is what `runs/top_full_signoff.rst` measures so far.
- top_route_20, the top that the flow builds at b4355ee, misses sign-off's clock slew at the typical corner at
  the two divider registers of the clock root (153.77 ps against 150 ps): the root buffer's net reaches, beside
  them, the two test clock delay cells of the clk_ahb and clk_link muxes, 1.4 and 1.8 mm away. top_route_19 has
  the same net and passed. The next step is a buffer of its own for those far taps in the
  shift clock stage (`flow/drx_top/clock_shift.tcl`), then a rebuild of the top from its tree stage.
- The skew trim on the routed top times new delay cells and removed buffers on the routed extraction without
  their new wires, and trims into a 0.7 ns window; the stage's detailed route then moves the figures a little
  (clk_h 0.540 ns read by the trim, 0.586 ns after that stage's route, 0.552 ns on the final top). The tree
  stage's own leaf trim still works on placement estimates; the routed trim corrects it rather than replacing it.
- The partition's constraints give clk_h and clk_q a 50% duty where the gated clocks are high 3 ns (review case
  G7): setup and hold are unchanged, since the design uses rising edges only, and the partition's pulse width
  checks see the longer phase.
- The clock root's two paths into the balanced trees (`clear` into `phase_clear`, the release into
  `core_reset_n`) and the enables of the divided clocks' gates carry a skew of about the common latency by
  design. The own clock script lists them apart, as the plan does for the clock generator's registers (review
  cases K1 and G2, a reading of the targets that stays open).
- Two top mutants survive, and both are equivalent to the design under every input sequence that the
  specification allows. Holding the tracker's `start` at 0 in the logic of its pair counter removes a clear of
  a counter that is already 0 whenever the tracker is outside its product state. Leaving the bank writer's swap
  pulse out of the reset changes only a register that the first clk_q edge after a reset reloads, before any
  clk_h edge can read it, since the core reset stops and restarts clk_h and clk_q together. A difference needs
  a core reset shorter than a clk_core cycle made through test_mode in functional operation, which the
  specification excludes.
- Both levels are above their planned cell counts (23,976 against 18,000 and 38,976 against 14,500),
  inside the ceiling of 1.5 times the locked size.
- `doc/clock_plan_table.rst`, `doc/clock_pairs.rst`, the known risks and the integration tables come from
  top_route_18 (`make clock-plan`, `make clock-pairs`, `make integration-tables`), whose cells and clock tree
  top_route_19 keeps; `runs/top_correlation.rst` comes from top_route_19.
- The top's tree stage did not repeat at its pinned eight threads, on an earlier machine (the release build
  against top_route_13) and on this one (a clean clone of 9d9090b against top_route_17): it walked the clock pins
  in the order of their addresses. In name order (b4355ee), two runs of the tree stage and global route wrote the
  same databases; the stages after global route have not been run twice since.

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
  specification, all from top_route_14 and rx_route_7 at 179dad1 (on the main line they come from top_route_18);
- the records of the closure in `runs/` with `runs/runs.csv`, and `runs/release.rst` with the release runs.

Verdicts: `drx_rx` SIGNOFF PASS (30 passed, and under `--release`); `drx_top` SIGNOFF PASS (31 passed,
and 31 under `--release`). Not met at the release: clk_core insertion, the skew within clk_q and at the clk_core
to clk_q crossing, and flat timing across both levels (review case C1), read then on the nominal extraction
(`runs/release.rst`).
