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
passes (SIGNOFF PASS, both modes, three corners), with `--release` too. Its figures are those of rx_route_7,
built at the flow's pinned eight threads; this round rebuilt it to the same database and GDS. The top
`drx_top` is routed to GDS with no router marker (top_route_12, built by `make top-final` at commit 5689961).
Its full `signoff run` passes 29 checks, among them slack in both modes at all corners (setup +0.738 ns, hold
+0.048 ns), clocks, crossings, slew, capacitance and fanout, equivalence, the decks (0 markers, 3 h 14 min),
LVS, the gate-level bench, power and IR drop. It fails one, levels: the partition's own sign-off report
predates this round's RTL change in the top's clock generator and reset controller, which the partition does
not contain, so its full run has to be repeated on the new RTL. That item stands in `signoff/pending`. The
verdict line: `SIGNOFF FAIL drx_top (not signed off): 29 passed; failed: levels; not applicable: frozen,
rebuilt, faults, record`. The run wrote its figures to `runs/signoff.csv` (`--record`).
The RTL is frozen at commit 527feca, with two changes since (a4a823e, the clock generator's restart, and
f0e5dad, the clock generator's own register of the core reset release), both recorded in `runs/rtl_freeze.rst`.

## Targets and results

Bench figures come from `signoff run signoff/drx_top.toml --only bench` on commit 7c3888e, which the top's
full run on top_route_12 repeats; partition layout figures from its recorded sign-off run on the layout of
rx_route_6 (`runs/signoff.csv`), which rx_route_7 repeats; top layout figures from the top's full sign-off run
on top_route_12 (built at commit 5689961, record in `runs/top_closure_5.rst`) and from the own scripts
(`make targets`, `make scan-sim`, `make xcheck`) on the same layout. All runs are listed in `runs/runs.csv`,
with their records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | bench `+test=workload` |
| tracker step | <= 4,096 clk_q cycles | 3,240 | bench `+test=workload` |
| output rate | >= 651.0 kS/s | 651.04 | bench `+test=workload` |
| lost vectors in the workload | 0 | 0 | bench `+test=workload` |
| coverage, lines and branches | >= 90% | top 98.9% and 98.5%, partition 100% and 100% | `signoff --only coverage` |
| mutants caught, top / partition | 85% of 30, 70% of 20 control | 29 and 18 / 28 and 17 | `signoff --only mutants`, top in its full run on top_route_12 |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,958 | `make rx-synth` |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 39,121 | `make top-synth` |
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
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_12 |
| top setup, slow corner | >= 0 | +0.738 ns (both modes, all corners pass) | top_route_12, sign-off |
| top hold | >= 0 | +0.048 ns (shift, fast); functional +0.052 ns at fast | top_route_12, sign-off |
| top clock slew, typ | <= 150 ps | 133 ps | top_route_12, sign-off |
| top slew, capacitance, fanout | within the Liberty limits | pass | top_route_12, sign-off |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 5.688, 5.598, 5.831 ns | top_route_12, own clock script |
| top skew within a domain | <= 0.8 ns | clk_h 0.563 ns, clk_q 1.348 ns, others under 0.1 ns; the clock root's 16 registers listed apart | top_route_12, own clock script |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.956 ns (a scan step from `core_reset_n`); the root's `clear` listed apart | top_route_12, own clock script |
| top hold buffers | < 10% of cell area | 2,772 cells, 5.33% | top_route_12, own script |
| top channels | <= 30 um | 20.64 um | top_route_12, own script |
| top router markers and antennas | 0 | 0 and 0 | top_route_12, router and sign-off |
| top equivalence | pass | pass | top_route_12, sign-off |
| top gate-level bench | pass | pass | top_route_12, sign-off |
| scan shift through every chain | pass | 8 chains, 15,170 flops, zeros, ones and a random pattern | top_route_12 and rx_route_7, `make scan-sim` |
| no unknown control output after reset, four-state | pass | pass | RTL, `make xcheck` |
| top static IR drop | <= 1.5% | VDD 0.09%, VSS 0.13% | top_route_12, sign-off |
| top LVS and levels | clean | 13 of 13, the partition judged by its own run | top_route_12, sign-off |
| top DRC | clean | 0 markers outside the partitions and SRAMs, in 3 h 14 min (density not checked) | top_route_12, sign-off |
| top power | | 121.6 mW, each partition counted at its own run's 25.25 mW | top_route_12, sign-off |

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

Every miss of a check stands in `signoff/pending` with its figure. The figures there and in the table above
come from the top's layout of record, top_route_12 (record in `runs/top_closure_5.rst`, earlier layouts in
`runs/top_closure_4.rst` and the records before it).

On top_route_12, by cause:

- Clocks. Insertion is 5.688 ns for clk_core against 5.1 and 5.831 ns for clk_q against 5.6, clk_q spreads
  1.348 ns against 0.8, and the one clk_core to clk_q register pair left (a scan step from `core_reset_n`) has
  0.956 ns of skew against 0.5. The trees balance at a common latency of 5.69 ns, which the top's clk_q
  registers set: the tree builder delays them to meet the gated branches of the tracker and the covariance.
  Three tree-stage attempts did not lower it (`runs/top_closure_4.rst`). The clock root no longer depends on it
  (review case C4). These are the project's own targets; sign-off's setup, hold and clock checks pass.
- The clock root's two paths into the balanced trees (`clear` into `phase_clear`, the release into
  `core_reset_n`) carry a skew of about L by design. The own clock script lists them apart, as the plan does
  for the clock generator's registers (review case K1, a reading of the targets that stays open).
- Review case C1. Flat timing of top_route_12 (`make flat-timing`) reads hold at -0.745 ns at slow and
  -0.375 ns at fast, between the partitions' own clocks and on the ADC inputs, where the partition's views pass
  (`runs/top_abstract_vs_flat.rst`). Setup passes flat in both modes. The partition's constraints need a
  margin between its clocks, or the top a shared feed, and the partition must then be hardened again.
- Three top mutants survive, each with its reason: the link reset synchronizer's first stage (its only
  effect is a release one clk_link edge earlier, which no specified behaviour fixes), the tracker start held at
  0 and the bank writer's swap pulse reset (both redundant with other logic, so no port can tell them apart).
- Both levels are above their planned cell counts (23,958 against 18,000 and 39,121 against 14,500), inside
  the ceiling of 1.5 times the locked size.
- Flow against sign-off. The flow's last report loads both corners, and the timer then mixes them in the
  divided clocks' latency, so it reads clk_h and clk_q worse than sign-off. `runs/top_correlation.rst` still
  compares top_route_8.
- Release 1.0 is not made: `make signoff` has not run end to end on a clean checkout, and the open items above
  stand. The partition's release run passes (`runs/release.rst`). The hand-off documents' generated tables come from top_route_12, and `make
  handoff` builds every view of both levels from it.
