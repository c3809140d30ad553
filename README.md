# DRX

DRX is the digital back end of a 16-coil MRI receiver chip in IHP SG13G2. Four receive partitions (`drx_rx`,
hardened once and placed four times) each take four coils of 14-bit ADC data at 41.67 MS/s, mix them to
baseband with an NCO, decimate by 64 through a CIC and a compensation FIR, and apply their slice of a coil
compression matrix. The top (`drx_top`) adds the partial sums into eight virtual coils at 651 kS/s and queues
them for a 32-bit valid/ready link, folds every 16th sample into a weighted 16x16 covariance, tracks the
compression matrix by power iteration with Gram-Schmidt, and rewrites the partitions' matrices. A host reads
and writes the block over AHB-Lite. Five clocks (clk_core 166.7 MHz, clk_h and clk_q divided from it, clk_link
and clk_ahb asynchronous), two modes (functional and scan shift), 13 SRAMs.

![Routed top level, top_route_26: partitions (light), SRAMs (grey), top units by colour, buffers and delay cells (dark)](runs/drx_top_final.png)

**Release 1.0 is commit 179dad1** (section "Release 1.0" below). On a clean clone of that commit, `make signoff`
gave `SIGNOFF PASS drx_rx: 30 passed` and `SIGNOFF PASS drx_top: 31 passed` (`runs/release.rst`).

## Status

**The partition of the current flow is signed off; the top built on it (top_route_27) is finished and not signed
off.**
The RTL has five repairs since release 1.0's layouts (`runs/rtl_freeze.rst`): the FIR restarts at every clk_q cycle
of a `phase_clear` that two restarts close together keep high for two cycles, the partial-sum adder masks the
partitions' old-epoch words for two clk_h cycles after `phase_clear`, the covariance no longer refuses R for a
snapshot that it does not take, the partition's phase assertion is off in the test mode, and both of the
partition's assertions wait for a reset after the test mode. Each has a bench run that failed before it.

The flow now places an antenna diode beside every gate behind each input port and beside every SRAM input, and
puts repeaters on clock wires over the SDC's 0.2 ns limit on clock paths (`runs/antenna_clock_slew.rst`). Sign-off's
antenna check is the router's, which sees neither a partition's nor an SRAM's inside, and its electrical check does
not apply the SDC's clock-path limit; `make antenna-strict` and `make electrical` measure both (section "Known
issues"). The layouts that this commit builds are rx_route_12 and top_route_27:

- `drx_rx`, rx_route_12 (flow of 73b92d3): full `signoff run --record` (four jobs, 05:33 to 06:42, in the build
  folder that built it): `SIGNOFF PASS drx_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
  Setup +0.497 ns, hold +0.042 ns, 25.24 mW, IR drop 0.054%; DRC with the kit's extra rules, LVS 11 of 11,
  gate-level bench 24 of 24. `make electrical`: no pin over any limit, clock paths included, in both modes at the
  slow, typical and fast corners. `make antenna-strict`: no marker above 220; one net inside the partition at 200.7
  against the deck's 200.
- `drx_top`, top_route_27 (on rx_route_12, flow of 503a449, in the main line's build folder): finished to GDS and
  **not signed off**: its `signoff run --record` (eight jobs, 19:15 to about 19:56) ends `SIGNOFF FAIL drx_top:
  29 passed; failed: antenna` (setup +0.712 ns, hold +0.006 ns, 122.12 mW, LVS 13 of 13, gate-level bench 24 of 24;
  its figures are the drx_top rows of `runs/signoff.csv`). The antenna check fails on one net,
  `psum_re[56]` at 244.88 on Metal3 against 200 (section "Known issues"), and its own clock targets are worse than
  top_route_26's (insertion of clk_h and clk_q 5.781 and 5.827 ns against 5.6, skew within clk_h and clk_q 0.815 and
  1.216 ns against 0.8; `signoff/pending`). Flat timing is met in every path group, both modes, both corners.
  The tree stage placed 72 and 5 repeaters in the functional session and 25 in the shift session, the global route
  stage 132 port and 1,228 SRAM diodes. The routed repair stages left 12 clock pins over 0.2 ns, each at the end of
  a clock wire that the router had taken 750 to 1,320 um, and clock and data nets over the fanout limit with the
  router's diodes on them; the new last repair stage, `eco_limits` (`flow/drx_top/eco_limits.tcl`), puts a repeater
  halfway along each such routed wire, splits the nets over the fanout limit, and places a diode beside each gate
  that a partition output drives and lacks one (203, beside the partial-sum adder's hold delay cells). `make
  electrical` on the finished top passes in both modes at slow, typical and fast, clock paths included.
  `make antenna-strict` on its GDS: one marker above 220, `psum_re[56]` at 248.7, the net that sign-off fails, and five from 200 to 220 (two inside the R memory `u_r_im`, up to 219.0); `coil_data[75]` has none (`runs/antenna_clock_slew.rst`).
- top_route_26 (flow of 203c8d5, on rx_route_10) was signed off (`SIGNOFF PASS drx_top: 29 passed`, setup
  +0.134 ns, hold +0.024 ns, 121.46 mW) and is the layout that `runs/clock_feed_balance.rst`, the specification's
  clock plan tables and `doc/integration.rst` describe. It predates the diodes and the repeaters, and neither
  `make electrical` nor `make antenna-strict` was run on it. Its routed repair stages are those of this flow:
  `eco_reset` takes back the delay cells that the tree stage's two-corner hold repair put on the core reset's
  paths and delays `rst_link_n` at the link reset synchronizer, `eco_skew` brings the R memories' clock pins and
  one early register into the clk_q skew target, and `eco_balance` brings flat timing into it too without moving
  the latest flat clk_core sink later (the top's latest clk_q sinks first, then the partitions' clock feeds).
  Every routed repair is a stage of `make`. The balance stage's first form, which gave top_route_25, stays outside
  the build and CI as `flow/retired/eco_balance_feeds.tcl`; it runs as the `eco_balance` stage at commit c40f898.
- On this machine the partition takes about 15 minutes from its tree stage, its sign-off at four jobs about 70
  minutes, the top's build about 4 h 30 min, and the top's sign-off,
  with the kit's extra DRC rules left out at the top (below), about 40 minutes.

## Targets and results

Each figure names its layout and the run that gave it. Bench, coverage and mutant figures come from sign-off's
bench, coverage and mutant checks in top_route_26's run. "rx_route_12 run" is the full `signoff run` of rx_route_12
in the build folder that built it (flow of 73b92d3); "top_route_26 run" is that of top_route_26 in a clone of b97651c,
where the own scripts (`make targets`, with `make flat-timing`) ran on top_route_26 with rx_route_10, reading the
flow's sign-off extraction. The partition's own figures are from its part of `make targets` and from
`make electrical` and `make antenna-strict` on rx_route_12; top_route_21's,
top_route_22's, top_route_24's and top_route_25's figures are in `runs/rtl_repair_layout.rst` and
`runs/clock_feed_balance.rst`. All runs are listed in `runs/runs.csv`, with their records in `runs/`; the release's
figures are in `runs/release.rst`.

| target | specification | measured | layout, run |
|---|---|---|---|
| covariance update | <= 160 clk_q cycles | 139 | RTL, bench `+test=workload` |
| tracker step | <= 4,096 clk_q cycles | 3,240 | RTL, bench `+test=workload` |
| output rate | >= 651.0 kS/s | 651.04 | RTL, bench `+test=workload` |
| lost vectors in the workload | 0 | 0 | RTL, bench `+test=workload` |
| coverage, lines and branches | >= 90% | top 98.9% and 98.5%, partition 100% and 100% | RTL, top_route_26 and rx_route_12 runs |
| mutants caught, all / control | 85% / 70% | top 96.7% / 90.0%, partition 93.3% / 85.0% | RTL, top_route_26 and rx_route_12 runs |
| partition cells, synthesis | about 18,000 (ceiling 54,000) | 23,713 | rx_route_12 run |
| top cells, synthesis | about 14,500 (ceiling 43,500) | 38,893 | top_route_26 run |
| partition outline | | 900.48 x 1,296.54 um (1.168 mm2), cells 446,542 um2 | rx_route_12 run |
| partition utilization | 52% | 51.1% | rx_route_12, own script |
| partition setup, slow corner | >= 0 | +0.497 ns | rx_route_12 run |
| partition hold | >= 0 | +0.042 ns | rx_route_12 run |
| partition clock slew | <= 150 ps at typical | pass | rx_route_12 run |
| partition clock-path slew, SDC | <= 0.2 ns at every clock pin, both modes, slow, typical and fast | met, no pin over | rx_route_12, `make electrical` |
| partition slew, capacitance, fanout | Liberty's limits | met, no pin over | rx_route_12, `make electrical` and rx_route_12 run |
| partition antennas, strict deck | ratio <= 200 | no marker above 220; net4422 at 200.7 | rx_route_12, `make antenna-strict` |
| partition insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 1.790, 1.869, 1.767 ns | rx_route_12, own clock script |
| partition skew within a domain | <= 0.8 ns | 0.151, 0.351, 0.264 ns | rx_route_12, own clock script |
| partition skew clk_core to clk_q at the crossing | <= 0.5 ns | 0.146 ns | rx_route_12, own clock script |
| partition hold buffers | < 10% of cell area | 1.50% | rx_route_12, own script |
| partition IR drop, DRC, LVS | <= 1.5%, clean | 0.054%, 0 markers with the extra rules, LVS 11 of 11 | rx_route_12 run |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | rx_route_12 run |
| partition power | | 25.24 mW | rx_route_12 run |
| top outline | | 4,604.88 x 1,727.46 um bounding box with a 921 x 605 um notch | top_route_26 |
| top setup, slow corner | >= 0 | +0.134 ns | top_route_26 run |
| top hold | >= 0 | +0.024 ns | top_route_26 run |
| top insertion, slow | clk_core <= 5.1 ns, divided <= 5.6 ns | 4.722, 5.175, 5.278 ns (flat 4.920, 5.175, 5.278 ns) | top_route_26, own clock script and flat timing |
| top skew within a domain | <= 0.8 ns | **clk_core 4.455 ns** (the 16 root registers at 0.266 to 0.396 ns, `core_reset_n` at 4.722 ns; flat **4.654 ns**), clk_h 0.441 (flat 0.547), clk_q 0.557 (flat 0.750), clk_link 0.105, clk_ahb 0.097 ns | top_route_26, own clock script and flat timing |
| top skew clk_core to clk_q at the crossing | <= 0.5 ns | **4.674 ns** at `u_clock_gen/clear` into `phase_clear`; 0.037 ns on the other pair (flat 0.208 ns) | top_route_26, own clock script and flat timing |
| flat timing across both levels | setup and hold met | met in every path group, both modes, both corners: worst setup +0.134 ns (recovery in func at slow), worst hold +0.034 ns (clk_q in func and clk_core in shift, at fast), removal in shift at fast +0.046 ns | top_route_26 with rx_route_10, `make flat-timing` |
| top hold buffers | < 10% of cell area | 6.60% | top_route_26, own script |
| top channels | <= 30 um | 20.64 um | top_route_26, own script |
| top IR drop, DRC, LVS | <= 1.5%, clean | 0.11% (1.38 mV), 0 markers with the main rules, LVS 13 of 13 | top_route_26 run |
| top power | | 121.46 mW | top_route_26 run |
| top clock-path slew, SDC | <= 0.2 ns at every clock pin, both modes, slow, typical and fast | met, no pin over (the route stage had 12 over, worst 0.325 ns) | top_route_27, `make electrical` |
| top slew, capacitance, fanout | Liberty's limits | met, no pin over | top_route_27, `make electrical` |
| top antennas, strict deck | ratio <= 200 | **`psum_re[56]` at 248.7**; 200 to 220: two gates inside the R memory `u_r_im` (211.4, 219.0), two by partition-output hold cells (201.1, 202.2), net4422 (200.7); none at the partition inputs | top_route_27, `make antenna-strict` |
| top antennas, sign-off | ratio <= 200 | **`psum_re[56]` at 244.88 on Metal3** | top_route_27, `signoff run` |
| top insertion and skew, top_route_27 | as above | **insertion clk_h 5.781, clk_q 5.827 ns; skew clk_h 0.815, clk_q 1.216 ns (flat 1.247, 1.314 ns); flat clk_core insertion 5.163 ns**; clk_core 4.755 ns; flat timing met in every group, worst setup +0.712 ns, worst hold +0.006 ns | top_route_27 with rx_route_12, own clock script and flat timing |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | top_route_26 run |
| top sign-off, top_route_27 | SIGNOFF PASS | **SIGNOFF FAIL, 29 passed, antenna failed**; setup +0.712 ns, hold +0.006 ns, 122.12 mW (the drx_top rows of `runs/signoff.csv`) | top_route_27 run |

Bold figures miss their target, and `signoff/pending` lists each. The clk_core skew targets are missed by the
clock plan itself (section "Open items").

## Using it

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges everything that the
project builds), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`scripts/ci_test.sh`): model self-test, the top's unit benches (`make unit`), the partition's unit bench with assertions (`make rx-unit`), `signoff run --only lock,design,bench,mutants,coverage` on both levels, the hand-off LEF and SDC writers and the timing comparison on their cases, synthesis, floorplan and placement of `drx_rx`, the floorplan and scan check, the electrical and strict antenna checks on their bad inputs, and `signoff run --early` on both levels |
| `make rx-unit` | the partition's unit bench at CIC order 2, built with assertions: scan shift after functional samples, one SYNC and one reset case; `tests/unit/rx/run_unit.sh` runs every order and case |
| `make unit` | the top's unit benches (`tests/unit/top/run.sh`): clock generator and reset sequence, link queue with a link reset swept over a vector's writes, bus slave, partial-sum adder, bank writer and the four-state check; nine BENCH lines, all must pass |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make rx-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make rx-final`, `make top-final` | a level through clock trees, routing, fill and GDS (the top reads the routed partition's views) |
| `make top-eco` | the top's repair on its routed database, timed with the sign-off extraction one corner a session: clock leaves and long wires from the extracted slews, then slew, capacitance, setup and hold at slow, hold at fast, then the shift mode's test clock taps and hold, the last electrical misses, the asynchronous reset paths (`eco_reset`: recovery at slow, removal in shift at fast), the skew trim of clk_h and clk_q (`eco_skew`) and the balance of flat clock arrivals (`eco_balance`: the top's late clk_q sinks, then the partitions' clock feeds under the latest clk_core sink), then the SDC's clock-path slew limit, the fanout limit and the partition outputs' diodes (`eco_limits`); each routed again, then the router's own check |
| `make clock-plan` | the clock plan's arrival table (`doc/clock_plan_table.rst`) from the routed top at both corners |
| `make known-risks`, `make integration-tables`, `make abstract-vs-flat` | the known risks' paths (`doc/known_risks.rst`), the generated tables of `doc/integration.rst`, and the partition views against flat timing |
| `make handoff` | the hand-off views of both levels under `build/<level>/handoff`: GDS, LEF with each pin's antenna areas, Liberty per corner, netlist, SPEF as extracted and scaled to the slow and fast corners, and the SDC of both modes at each corner as standard SDC, each read back alone in a plain `sta` |
| `make correlation` | the routed top timed by the flow, one session a corner with the flow's sign-off extraction, against the last sign-off run: setup and hold per clock at slow, typ and fast, within 2% of the period, in `runs/top_correlation.rst` (RUN names the layout) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the own scripts (hours) |
| `make targets`, `make flat-timing`, `make clock-pairs` | own scripts for insertion, skew, crossing skew, hold-buffer area, utilization, channels, flat timing across both levels, and the clock-pair table in `doc/clock_pairs.rst`, on the sign-off extraction that the flow's final stage writes for each level and corner |
| `make electrical` | slew, capacitance and fanout of both routed levels in both modes at the slow, typical and fast corners, on the sign-off extraction, against Liberty's limits and the SDC's 0.2 ns limit on clock paths (`scripts/targets/electrical.tcl`); every pin over a limit is listed in `build/targets/electrical/`. It stands in for that limit, which sign-off's electrical check does not apply (section "Open items") |
| `make antenna-strict` | the kit's antenna deck, edited at run time so that a diode or driver counts only from the metal that joins it to the gate and every net is held to the ratio without a diode, on each level's GDS with the metal and gates inside its macros (`scripts/antenna/strict.sh`); the top takes over half an hour |
| `make scan-sim`, `make xcheck` | scan shift simulation through every chain of the final netlists, and the four-state Icarus run of the top |
| `make targets-faults`, `make sim-faults`, `make rx-check-fault`, `make correlation-session-faults`, `make correlation-faults`, `make handoff-check`, `make electrical-faults`, `make antenna-faults` | each own check run on its bad input, where it must fail (the last four also run in CI; `make handoff-check` also runs the LEF and SDC writers on their good cases, and `make antenna-faults` the strict deck on a gate with a diode, which it must pass) |
| `make rx-abstract` | the placed partition's views, for a top placement ahead of the partition's routing |
| `make pictures` | the layout pictures in `runs/` |
| `signoff run signoff/drx_top.toml --only design,bench` | the top-level bench on the RTL |

## Contents

| folder | content |
|---|---|
| `doc/` | the specification (with floorplan and timing budgets), the interface and the design review table |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `tests/` | model self-test, unit benches per area, generated cases, fault inputs for the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library (`flow/lib`) and per-level setup, synthesis, floorplan, power grid and the top's clock stage, and a retired stage kept outside the build and CI (`flow/retired`) |
| `scripts/` | CI driver, the floorplan check, the own target scripts (`scripts/targets`) and simulations (`scripts/sim`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list of open items |
| `runs/` | run table, records of runs that decided something, layout pictures |

## Known issues

Faults of the kit's rules or of the project's own limits that sign-off's checks do not show. Sign-off's antenna
check is the router's `check_antennas`, which sees neither a partition's nor an SRAM's metal and gates, and its
electrical check does not apply the SDC's 0.2 ns limit on clock paths (`set_max_transition -clock_path`); the own
checks `make antenna-strict` and `make electrical` stand in for both (section "Using it"). Each item is named as the
check names it.

- `drx_rx:antenna`: on rx_route_12 the strict deck reads net4422, at the input of the CIC's fanout buffer
  `fanout4377` inside the partition, at 200.7 against the deck's 200 from Metal4 up (Ant.b_Metal4 to
  Ant.b_TopMetal2), with one of the router's diodes on it. No marker is above 220, the bar of `make antenna-strict`.
- `drx_top:electrical`: met on top_route_27, no pin over any limit in func and shift at slow, typical and fast,
  clock paths included. The route stage had left 12 clock pins over 0.2 ns (worst 0.325 ns) at the ends of clock
  wires routed 750 to 1,320 um; `eco_limits` repairs them on the routed database. top_route_26, the last signed-off
  top, predates the diodes and repeaters and was not measured with this check.
- `drx_top:antenna`: on top_route_27 the strict deck reads `psum_re[56]` (`u_rx2`'s output to the partial-sum adder's hold delay cell `hold23613`) at 248.7 from Metal3 up against 200, the only marker above 220; from 200 to 220 it lists two gates inside the R memory `u_r_im` (211.4 and 219.0), two by hold delay cells on partition outputs (201.1 and 202.2) and the partition's net4422 (200.7). No marker stands at a partition input, nor on `coil_data[75]` (330.9 on the route stage). The diodes beside the gates that a partition output drives are now also
  placed after the last routed repair (`eco_limits`), but a diode counts only where the route joins it on the
  metals below the layer in question, and the router's own repair left `psum_re[56]` over the ratio after three
  rounds; sign-off's antenna check fails on that net (244.88 on Metal3), so this is also a sign-off miss.

## Open items

`signoff/pending` lists the own targets that top_route_27 and top_route_26 miss, and no sign-off check. Still open:

- top_route_27, the top that this flow builds, is not signed off: sign-off's antenna check fails on `psum_re[56]`
  (244.88 on Metal3 against 200), which the route of `eco_limits` left over the ratio after three rounds of the
  router's repair, and the stage does not stop on such a net. A repair of that net on the routed database (a new
  route, or a diode joined on the lower metals) has not been written.
- top_route_27's top clock arrivals are later than top_route_26's: insertion of clk_h and clk_q 5.781 and 5.827 ns
  against 5.6, skew within clk_h and clk_q 0.815 and 1.216 ns against 0.8 (flat 1.247 and 1.314 ns), flat
  clk_core insertion 5.163 ns against 5.1. The balance stage found no trim change within its margins. Which change
  of the flow since top_route_26 (the tree stages' repeaters, the diodes, the routed clock wires) moved them has
  not been analysed.
- The grt stage's `repair_design` and the tree stages' repeaters change the partition's clock insertion (rx_route_12:
  1.790, 1.869, 1.767 ns against rx_route_10's 1.691, 1.745, 1.669) and skew within clk_h (0.351 against 0.266 ns),
  within their targets.

- The skew within clk_core (4.455 ns at the top, 4.654 ns flat on top_route_26) and at the clk_core to clk_q
  crossing (4.674 ns) against 0.8 and 0.5 ns. The clock plan puts the sixteen clock root registers (the dividers, the SYNC capture and
  its delay, the release copy, the restart count, `clear`, the core reset request and its stop age) at the clk_core
  root, 0.27 to 0.40 ns after the pin, ahead of the balanced trees at about 4.5 ns, so that every path into the
  dividers starts and ends there (specification, section "Clock plan"). Without them the figures are 0.000 ns
  (0.199 ns flat) and 0.037 ns. Meeting the targets would move the root registers onto the balanced tree, which
  changes the clock plan: the SYNC input would then need a hold delay of about the common latency, and the
  dividers' enables to the root gates would be timed across about 4 ns of skew. No such layout has been tried.
- The top's tree stage repairs hold with both corners loaded (`flow/drx_top/clock.tcl`), where the timer gives
  the divided clocks the slow corner's latency up to their gates at the fast corner too. On top_route_22 that put
  0.6 to 0.9 ns delay cells on the core reset's paths into clk_q registers, which the routed `eco_reset` stage now
  makes buffers again. Moving that hold repair into a session of the fast corner alone would mend the cause; it
  changes the tree stage, so the top would be built again from there, which has not been done.
- The top's DRC runs the kit's main rules only (`decks.extra_rules = false` in `signoff/drx_top.toml`), as
  sign-off's release does for a level of over 10,000 cells, since the extra rules took 5 h 11 min on top_route_19,
  where they passed. The partition's DRC runs them.
- The bench's covariance run times its SYNC from a constant measured on this RTL (coil word 0 of sample j leaves
  the partitions at S + 4108 + 256 j). If the partitions' latency changes, that part of the run no longer puts the
  old sample's words at S + 12 and S + 14 and would pass without testing the mask. The sign-off bench allows no
  hierarchical reference into the design, so the run cannot read that timing from the partitions' ports.
- The sync run's comment says that its last SYNC, 11 clk_core edges after a multiple of 256 from the previous S,
  cuts a sample between coil words 1 and 2. A probe of this RTL found those words untouched at that spacing, so
  that part of the run may not cut a sample; it has not been reworked.
- The top's bench runs `rst_all` with one seed, since sign-off takes twelve runs at most and `scan_return` has the
  place of the second seed. The partition's bench runs both seeds.
- Three top mutants survive. Holding the tracker's `start` at 0 in the logic of its pair counter removes a clear of
  a counter that is already 0 whenever the tracker is outside its product state. Leaving the bank writer's swap
  pulse out of the reset changes only a register that the first clk_q edge after a reset reloads, before any clk_h
  edge can read it. Holding `snap_filling` at 1 where `phase_clear` clears it changes nothing either: the adder now
  masks every coil word from the clk_h edge S + 10 to S + 16, so no word of a cut sample reaches the buffer after
  `phase_clear`, and the next snapshot sample's coil word 0 sets `snap_filling` again before its word 3 can read it.
- The partition's constraints give clk_h and clk_q a 50% duty where the gated clocks are high 3 ns (review case
  G7): setup and hold are unchanged, since the design uses rising edges only, and the partition's pulse width
  checks see the longer phase.
- The skew trims on the routed top time new cells, removed buffers and changed masters on the routed extraction
  without their new wires, and trim into a 0.7 ns window (first routed repair) and a 0.75 ns window (`eco_skew`,
  `eco_balance`), so each stage's detailed route moves the figures a little: `eco_balance`'s route moved the top's
  latest clk_q sink from 5.272 to 5.278 ns, and the flat skew within clk_q came out at 0.750 ns, at the edge of the
  stage's window.
- `eco_balance` judges the hold that its moves cut at fast from the hold step's slack before the change, taking the
  move at fast as half of the move at slow (its trials read 0.24 to 0.55), and checks hold at the partitions' pins
  and the top's registers, not at the clock gates' enables. Flat timing of the routed result reads the worst hold at
  +0.034 ns (`u_tracker/column_file`, at fast in both modes) and removal in shift at fast at +0.046 ns
  (top_route_25: +0.103 ns). The flat skew within clk_h reads 0.547 ns (top_route_25: 0.426, top_route_24: 0.639).
- Both levels are above their planned cell counts (23,713 against 18,000 and 38,893 against 14,500), inside the
  ceiling of 1.5 times the locked size.
- `doc/clock_plan_table.rst`, `doc/clock_pairs.rst`, the known risks and the integration tables come from
  top_route_26 and rx_route_10 (`make clock-plan`, `make clock-pairs`, `make integration-tables`, in the clone of
  b97651c that built top_route_26, with the flow of 203c8d5). The bank swap's setup slack there, +5.913 ns at slow
  to the far partitions, is 1.7 ns below top_route_18's: the path carries the two hold delay cells that
  top_route_24 read at 0.67 and 0.87 ns at slow while its hold at fast reads +1.431 ns or more, an excess of the
  same kind as on the core reset's paths, left in place since setup has 5.9 ns to spare.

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
