Review case C1, second attempt: a partition's three clocks from gates on one feed
==================================================================================

The first attempt (``runs/c1_partition_margin.rst``) put the top's skew between a partition's clock pins into the
partition's constraints and broke setup and recovery. Its second reading found the larger cause: each of a
partition's three pins had a feed of its own, about 4 ns long at slow, so the early-late spread of three unshared
feeds (about 0.45 ns at slow) came on top of the pins' mismatch. This attempt removes the unshared part. It was
first judged in the timer on top_route_13, then built as top_route_15 in a scratch checkout on branch
``local-gates`` (commit 7123d1e, from the release commit 179dad1); nothing of it is on the main line.

What changed
------------

- **RTL, clock generator and top.** clk_h and clk_q leave the clock root as latch clock gates on clk_core
  (``drx_clock_gate``, the kit's ``sg13g2_slgcp_1``), where the test muxes were. The divider state is kept and
  gives two enables: the gate passes the clk_core edge at which the divider would have risen. Each partition's
  three pins are driven by three like gates (``u_rx<k>_core_gate``, ``u_rx<k>_h_gate``, ``u_rx<k>_q_gate``)
  whose clock inputs share one clk_core feed; the clk_core gate is always open, and all gates open in the test
  mode. The enables for the partitions' gates leave the root through a ``sg13g2_buf_16`` each, so that their
  hold delay (the gates' clock is about 4 ns later than the root's) stays off the root's own gates.
- **Waveform.** A gated clock is high for one clk_core high phase: clk_h is high 3 ns of 12 and clk_q 3 ns of
  24. The SDC defines each divided clock once, on its five gate outputs, with ``-edges {1 2 5}`` and
  ``-edges {1 2 9}``. The design uses rising edges only, and the SRAMs' minimum pulse width is 0.4 ns.
- **Assertions.** Two assertions of the partition read clk_q's level to find a clk_q edge, which depends on
  the duty. ``phase_on_slow_edge`` (compress) and ``frame_off_slow_edge`` (ADC capture) now read a clk_q
  toggle instead. The second is disabled in the test mode, where every clock is clk_core: with the level it
  passed there only because the level never read as a rise, and with the toggle it failed there on the bench's
  test-mode run until the mode was excluded. The partition's synthesized netlist and its layout are unchanged
  (rx_route_7, the same DEF). The unit bench of the clock generator checks one clk_core pulse a period
  instead of half-period phases.
- **Flow.** The tree stage holds back the twelve partition gates, stands them in the channel under their
  partition's pins, and gives each partition one feed to its three gates, then a ``sg13g2_buf_16`` from each
  gate to its pin. A partition's pins move together when balanced. The gate clones of the tree stage leave
  the clock sources alone, and a tree's first buffer under a root gate stays a trunk.

Timer reading first
-------------------

In a flat session of top_route_13 with rx_route_7, each partition's three pins were put behind three like gates
hung on the net of the partition's clk_core pin (the new nets without wire), with no other change. Hold misses
(endpoints below 0 ns), by where the path starts and ends:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - top_route_13, inside a partition
     - with the gates, inside a partition
     - with the gates, into a partition from the top
   * - functional, slow
     - 702 (-0.861 ns)
     - 0
     - 81 (-0.610 ns)
   * - functional, fast
     - 762 (-0.380 ns)
     - 0
     - 33 (-0.306 ns)
   * - shift, slow
     - misses, -0.812 ns (``make flat-timing``)
     - 0
     - 27 (-0.589 ns)

The misses into a partition are top paths whose capture clock the gates had made 0.35 ns later, with nothing
rebalanced. A rebuilt top balances and repairs them, which the build below confirms.

The build
---------

Two tree-stage runs went before the routed one:

- With one enable net for all five gates of a clock, the hold repair put 3 ns of delay cells on the enable
  logic for the partitions' gates, and the root's own gate then missed its setup by 1.34 ns. The root's gates
  now take the enable before the partitions' drive buffer.
- A root gate is a clock gate, so the stage that moves tree buffers to their loads had taken the first buffer
  under it for a branch and moved it to its loads, and the common latency rose from 5.39 to 5.58 ns. Those
  buffers stay as trunks now.
- Before both, the first placement failed its padding check: repair had sized up two packed root cells that
  drove the enables across the die. The enables now leave the root through buffers of the largest size, which
  repair cannot size further.

top_route_15 then ran through the whole flow (``make top-final``, eight threads). Sign-off ran on it with
``--only placement,crossings,antenna,electrical,parasitics,slack,corners,routing,constrained,clocks,exceptions,sdc``;
the own scripts with ``make targets``. top_route_14 is the release build of the unchanged design (commit 179dad1,
``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_14
     - top_route_15 (the gates)
   * - flat hold, functional, slow: clk_core, clk_h, clk_q
     - -0.633, -0.867, passes
     - -0.050, +0.032, +0.098 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - -0.342, -0.382, passes
     - +0.056, +0.035, 0.000 ns
   * - flat hold, shift, slow and fast
     - -0.819, -0.376 ns
     - +0.032, 0.000 ns
   * - flat setup, both modes and corners
     - passes
     - passes (clk_core +0.352 ns at slow)
   * - top insertion, slow: clk_core, clk_h, clk_q (limits 5.1, 5.6, 5.6)
     - 5.374, 5.498, 5.372 ns (top_route_13)
     - 5.363, 5.562, 5.394 ns
   * - top skew clk_h, clk_q (limit 0.8)
     - 0.772, 1.058 ns (top_route_13)
     - 0.531, 0.732 ns
   * - crossing skew clk_core to clk_q (limit 0.5)
     - 0.913 ns (top_route_13)
     - 0.457 ns
   * - sign-off setup and hold, worst of both modes and corners
     - +0.841, +0.044 ns (top_route_13)
     - +0.130, +0.040 ns
   * - sign-off electrical and clocks
     - pass
     - fail: one tree buffer (``wire22069``) drives 9 pins against 8, and one covariance register's clock
       slew is 151.19 ps at typ against 150
   * - hold buffers, own script
     - 5.94% (top_route_13)
     - 7.72%
   * - cell area
     - 865,812 um2 (top_route_13)
     - 891,530 um2
   * - widest channel
     - 20.64 um
     - 20.64 um

The only flat miss left is at the ADC inputs: ``adc0_data[11]`` into ``u_rx0/u_adc_capture/sample[11]`` holds by
-0.050 ns at slow, with four more ADC bits of u_rx0 and u_rx1 down to -0.01 ns. The top's repair sees these
paths through the partition's view, where they pass. On the new RTL, ``signoff run --only
lock,design,bench,mutants,coverage`` passes at both levels (the bench's 16 runs with the workload's figures
unchanged: 139 and 3,240 clk_q cycles, 651.04 kS/s, no lost vector), as does ``make unit``.

What follows from it
--------------------

The gates take the partition's clock pins onto one feed, and with it flat hold inside the partitions clears at
both corners in both modes, where the first attempt broke setup. The divided clocks' skew and the crossing skew
also pass. Before it can replace the release's design, it needs: the ADC ports' hold with a margin at the top
for the partition's own tree (about 0.1 ns), the fanout and clock slew of the two pins above fixed in the last
repair stage, the top's setup margin (0.130 ns against 0.841 ns) read path by path, a full sign-off of both
levels (the partition's RTL has changed, its layout has not), and the insertion of clk_core, which still
misses (5.363 ns against 5.1).

What was not run on top_route_15
--------------------------------

- The top's decks, LVS, equivalence, the gate-level bench, power and IR drop on top_route_15, and the partition's
  full sign-off on the new RTL.
- ``make scan-sim`` and ``make xcheck`` on top_route_15.

top_route_16: the last repairs
------------------------------

top_route_16 is top_route_15 built again from the first routed repair stage (``make top-final``, eight threads),
since only the routed repair scripts changed; the RTL, the partition (rx_route_7) and every stage up to the
detailed route are top_route_15's. The changes, each at the cause that sign-off and flat timing showed:

- **Fanout.** The routed repair splits a clock leaf over the slew limit by hanging a copy of its buffer on the
  buffer's input net. Two leaves under one parent were split and the parent, ``wire22069``, drove 9 pins. A
  split now keeps the input net within 8 pins.
- **Clock slew.** A leaf that drove one of the tree builder's dummy loads (an inverter with its output open) was
  never split, and one covariance register kept 151.19 ps. Dummy loads no longer stop a split. With the fanout
  rule above, one covariance leaf (``clknet_leaf_65_clk_q_regs``) could not be split and read 221 ps at typical
  on the first pass; its buffer stood 480 um from its eight registers. In the last repair stage such a leaf's
  buffer now moves to the centre of its registers (496 um).
- **ADC hold.** The top's timing on the partition's views read the slow hold from ``adc0_data[11]`` at
  +0.186 ns where flat timing read -0.050 ns. The last repair stage now lowers the ADC inputs' minimum input
  delay by a margin, for one hold repair at slow, and sets it back. At 0.2 ns it took that input only, and four
  more missed flat; at 0.35 ns it put 31 hold buffers on the ADC inputs (31 endpoints, -0.164 ns against the
  margin before the repair). The gap between the views and flat timing is 0.24 ns at slow on this input. Its
  cause was not isolated; the partition's views are written from the typical extraction with a sharp 0.05 ns
  clock edge at the pins, where sign-off scales capacitance at slow and the top drives each pin through a
  ``sg13g2_buf_16``, and those are the first candidates.

Figures on top_route_16 (own scripts: ``make targets``, eight threads for the build and three for the scripts),
read like top_route_15's on the nominal extraction; ``runs/targets_extraction.rst`` gives both on sign-off's
extraction, which the own scripts use from now on and on which clk_h and clk_q insertion miss as well:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_15
     - top_route_16
   * - sign-off electrical and clocks (``--only``)
     - fail: fanout 9 against 8, clock slew 151.19 ps
     - pass
   * - flat hold, functional, slow: clk_core, clk_h, clk_q
     - -0.050, +0.032, +0.098 ns
     - +0.077, +0.009, +0.097 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - +0.056, +0.035, 0.000 ns
     - +0.052, +0.037, +0.020 ns
   * - flat hold, shift, slow and fast
     - +0.032, 0.000 ns
     - +0.009, -0.014 ns
   * - top insertion, slow: clk_core, clk_h, clk_q (limits 5.1, 5.6, 5.6)
     - 5.363, 5.562, 5.394 ns
     - 5.365, 5.566, 5.418 ns
   * - top skew clk_h, clk_q (limit 0.8)
     - 0.531, 0.732 ns
     - 0.523, 0.740 ns
   * - crossing skew clk_core to clk_q (limit 0.5)
     - 0.457 ns
     - 0.464 ns
   * - flat insertion clk_core, clk_h, clk_q; flat skew clk_q
     - 5.671, 5.637, 5.668; 1.005 ns
     - 5.673, 5.641, 5.674; 0.996 ns
   * - hold buffers, own script
     - 7.72%
     - 7.81%

The shift miss at fast is a top path, ``u_link_queue/read_gray[6]`` to the first stage of its synchronizer,
which in shift is a clk_core step with 0.494 ns of skew; sign-off's shift hold at fast reads it as met. It is
listed in ``signoff/pending``. The flat insertion and the flat clk_q skew count each partition's own tree, about
1.3 ns, on top of the top's arrival at its pins.

Sign-off of top_route_16
------------------------

- Partition: ``signoff run signoff/drx_rx.toml`` on rx_route_7 with the new RTL (commit 8d81e83, four jobs beside
  the top's routed repair, 36 min): ``SIGNOFF PASS drx_rx: 30 passed``; setup +0.558 ns, hold +0.066 ns,
  25.45 mW (25.25 mW on the release, the bench's activity with the gated clocks), IR drop 0.05%, DRC 0 markers,
  LVS 11 of 11.
- Top: ``signoff run signoff/drx_top.toml`` on top_route_16 (eight jobs, the kit's full deck): ``SIGNOFF PASS drx_top: 31 passed`` (2 h 17 min). Setup
  +0.299 ns at slow on the enable of ``u_rx0_q_gate`` (recovery +0.278 ns), hold +0.030 ns (shift, fast), power
  123.7 mW, IR drop 0.17% (VDD) and 0.11% (VSS), LVS 13 of 13, DRC 0 markers with the kit's 862 rules (2 h 18 min), equivalence and the gate-level bench pass. Its main figures were written to
  ``runs/signoff.csv`` by a run of the figure checks with ``--record`` (``--only
  design,bench,size,placement,routing,power,corners,parasitics,slack,constrained,exceptions,sdc,record``), beside
  the full run.
- ``make correlation``: flow against sign-off within 2% of the period on 30 of 30 rows.
- ``make scan-sim``: 8 chains, 15,170 flops, zeros, ones and a random pattern; ``make xcheck`` passes.

The setup margin of the top fell from +0.835 ns (release) to +0.299 ns. The worst path is the enable of a
partition's clk_q gate from ``u_reset_ctrl/stop_age[2]`` at the clock root: the gate takes its clock about 4 ns
after the root, so the enable carries a hold delay of about that much, sized at fast, which takes 2.3 times as long
at slow (review case G3). Launching the enables closer to the gates' clock would return the margin; it was not tried.

With these runs the gates are on the main line. ``make signoff`` on a clean checkout of it has not run.
