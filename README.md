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

The design is **not signed off** yet. The partition `drx_rx` is routed to GDS (rx_route_7, built at the flow's
pinned eight threads) and its full `signoff run` on the current RTL gives `SIGNOFF PASS drx_rx: 30 passed`
(both modes, three corners); its `--release` run passed on an earlier commit with the same layout. The top
`drx_top` is routed to GDS with no router marker (top_route_13, built by `make top-final` at commit 8c48d60, with
the link queue fix). On top_route_13, sign-off's slack, clocks, electrical, crossings, routing, antenna,
placement and parasitics checks pass (setup +0.841 ns, hold +0.044 ns). Its full run passed 29 checks, the decks (0
markers), LVS, equivalence, the gate-level bench, power and IR drop among them, and failed only levels, on a row
of `signoff/pending` that it read before the row was removed; it must be repeated for the verdict. The full run on the previous layout, top_route_12 (commit b4ec569, before the link queue fix), passed
29 checks, the decks, LVS, gate-level bench and mutants among them. It failed only levels, on a row of
`signoff/pending` that the partition's new report had made stale (`runs/top_closure_6.rst`). That row is now
gone. The RTL is frozen at commit 527feca, with three changes since, each recorded in `runs/rtl_freeze.rst`.

## Targets and results

Each figure names its layout and the commit that built or ran it. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,mutants,coverage` on the RTL of commit a921cfa (the link queue fix), which
CI repeats; the partition's layout figures from its recorded sign-off run on rx_route_6, which rx_route_7 repeats
(`runs/signoff.csv`); the top's from sign-off on top_route_13 (commit 8c48d60) and the own scripts (`make
targets`, `make scan-sim`, `make xcheck`) on it. All runs are listed in `runs/runs.csv`, with their records in
`runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | bench `+test=workload`, a921cfa |
| tracker step | <= 4,096 clk_q cycles | 3,240 | bench `+test=workload`, a921cfa |
| output rate | >= 651.0 kS/s | 651.04 | bench `+test=workload`, a921cfa |
| lost vectors in the workload | 0 | 0 | bench `+test=workload`, a921cfa |
| coverage, lines and branches | >= 90% | top 98.8% and 98.3%, partition 100% and 100% | `signoff --only coverage`, a921cfa |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 29 and 18 / 28 and 17 | `signoff --only mutants`, a921cfa |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,958 | `make rx-synth` |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 39,142 | `make top-synth`, a921cfa |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 452,243 um2, macros 145,755 um2 | rx_route_6 |
| partition utilization | 52% | 51.6% | rx_route_6 |
| partition setup, slow corner | >= 0 | +0.558 ns | rx_route_6, sign-off |
| partition hold, fast corner | >= 0 | +0.066 ns | rx_route_6, sign-off |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.60, 1.56, 1.64 ns | rx_route_7, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.16, 0.20, 0.27 ns | rx_route_7, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.158 ns | rx_route_7, own clock script |
| partition hold buffers | < 10% of cell area | 790 cells, 2.85% | rx_route_7, own script |
| partition static IR drop | <= 1.5% | 0.05% | rx_route_6, sign-off |
| partition DRC and LVS | clean | 0 markers, LVS 11 of 11 | rx_route_6, sign-off |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_13 |
| top setup, slow corner | >= 0 | +0.841 ns (both modes, all corners pass) | top_route_13, 8c48d60, sign-off |
| top hold | >= 0 | +0.044 ns (both modes, all corners pass) | top_route_13, 8c48d60, sign-off |
| top slew, capacitance, fanout, clock slew | within the limits | pass | top_route_13, 8c48d60, sign-off |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 5.374, 5.498, 5.372 ns | top_route_13, 8c48d60, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.772 ns, clk_q 1.058 ns, others under 0.1 ns; the clock root's 16 registers listed apart | top_route_13, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.913 ns (a scan step from `core_reset_n`); the root's `clear` listed apart | top_route_13, own clock script |
| top hold buffers | < 10% of cell area | 5.94% | top_route_13, own script |
| top channels | <= 30 um | 20.64 um | top_route_13, own script |
| top router markers and antennas | 0 | 0 and 0 | top_route_13, router and sign-off |
| top crossings | every crossing listed and judged | pass | top_route_13, sign-off |
| scan shift through every chain | pass | 8 chains, 15,170 flops, zeros, ones and a random pattern | top_route_13 and rx_route_7, `make scan-sim` |
| no unknown control output after reset, four-state | pass | pass | a921cfa RTL, `make xcheck` |
| flow against sign-off, per clock, check and corner | within 2% of the period | 30 of 30 | top_route_13, `make correlation` |
| top equivalence, gate-level bench | pass | pass | top_route_13, 8c48d60, sign-off |
| top static IR drop | <= 1.5% | 0.11% worst | top_route_13, 8c48d60, sign-off |
| top LVS | clean | 13 of 13, the partition judged by its own run | top_route_13, 8c48d60, sign-off |
| top DRC | clean | 0 markers outside the partitions and SRAMs (density not checked) | top_route_13, 8c48d60, sign-off |
| top power | | 122.6 mW, each partition counted at its own run's 25.25 mW | top_route_13, 8c48d60, sign-off |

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

Every miss of a check stands in `signoff/pending` with its figure, from the top's layout of record, top_route_13
(record in `runs/top_closure_6.rst`, earlier layouts in `runs/top_closure_5.rst` and the records before it).

- Top sign-off. The full run on top_route_13 passed 29 checks and failed only levels on the stale pending row,
  so it must be repeated with the corrected pending list. The last complete full run, on top_route_12,
  failed only on a stale pending row, which is now removed.
- Clocks. clk_core insertion is 5.374 ns against 5.1 (its one top register, `core_reset_n`, sits at the common
  latency), clk_q spreads 1.058 ns against 0.8, and the one clk_core to clk_q register pair left (a scan step
  from `core_reset_n`) has 0.913 ns of skew against 0.5. The trees balance at a common latency of 5.37 ns, which
  the top's clk_q registers set where the tree builder meets the gated branches of the tracker and the
  covariance. Three tree-stage attempts did not lower it (`runs/top_closure_4.rst`). These are the project's own
  targets; sign-off's setup, hold and clock checks pass.
- The clock root's two paths into the balanced trees (`clear` into `phase_clear`, the release into
  `core_reset_n`) carry a skew of about the common latency by design. The own clock script lists them apart, as
  the plan does for the clock generator's registers (review case K1, a reading of the targets that stays open).
- Review case C1, the largest risk. Flat timing of top_route_13 (`make flat-timing`) misses hold at 705
  endpoints at slow, all but three inside the partitions on steps between a partition's own clocks: scan inputs
  down to -0.86 ns and 206 functional inputs (mostly the FIR's memory write data) down to -0.59 ns; -0.380 ns
  at fast. Sign-off reads the partitions as their views and passes. The top's arrivals at one partition's three
  pins differ by up to 0.66 ns, and the early-late spread of each pin's feed adds about 0.45 ns. The fix needs a
  window for the pins at the top and a matching hold margin between the partition's clocks, with the partition
  hardened again (`runs/top_closure_6.rst`). Setup passes flat in both modes. A first attempt that put the whole
  slow-corner need into the partition's constraints cleared flat hold but broke setup and recovery
  (`runs/c1_partition_margin.rst`).
- Three top mutants survive, each with its reason: the link reset synchronizer's first stage (its only
  effect is a release one clk_link edge earlier, which no specified behaviour fixes), the tracker start held at
  0 and the bank writer's swap pulse reset (both redundant with other logic, so no port can tell them apart).
- Both levels are above their planned cell counts (23,958 against 18,000 and 39,142 against 14,500), inside
  the ceiling of 1.5 times the locked size.

## Release 1.0

Not made. A release needs `make signoff` to run once, end to end, on a clean clone at the release commit and to
give SIGNOFF PASS at both levels, then `signoff run --release` on each level, with the verdict lines in
`runs/release.rst`. Neither has run on the current commit: the rebuild and both full runs take about six hours
on this machine, most of it the top's decks. The hand-off documents' generated tables come from top_route_13,
and `make handoff` builds every view of both levels from it.
