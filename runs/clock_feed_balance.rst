Balance of the partitions' clock feeds
======================================

top_route_24 met the skew within clk_q at the top alone (0.733 ns) and missed it in flat timing, 1.004 ns against
the specification's 0.8 ns. top_route_19, the layout before the RTL repair, read 0.687 ns on the same measurement.
This record covers the routed stage that mends it (``flow/drx_top/eco_balance.tcl``), top_route_25, the layout that
its first form gave, and top_route_26, which its second form gives (section "The flat skew within clk_core"). The
first form stays outside the build as ``flow/retired/eco_balance_feeds.tcl``; it runs as the stage at c40f898.

Cause
-----

Flat timing of top_route_24 with rx_route_10 (func at slow, the sign-off extraction of both levels) read the clk_q
sinks as follows:

.. list-table::
   :header-rows: 1

   * - sinks
     - clk_q pin
     - earliest
     - latest
   * - top
     -
     - 4.682 ns
     - 5.414 ns
   * - u_rx0
     - 3.189 ns
     - 4.470 ns
     - 4.723 ns
   * - u_rx1
     - 3.123 ns
     - 4.410 ns
     - 4.663 ns
   * - u_rx2
     - 3.234 ns
     - 4.528 ns
     - 4.781 ns
   * - u_rx3
     - 3.318 ns
     - 4.599 ns
     - 4.852 ns

The top's tree reaches the four partitions about 0.2 ns apart, u_rx1 first and u_rx3 last, and the same holds for
clk_core and clk_h. The top's latest sinks are nine bank writer registers beside u_rx3 (5.409 to 5.414 ns, behind
1 mm of clock wire) and the R memories' clock pins (5.400 to 5.403 ns). In the top, each partition's clk_core,
clk_h and clk_q gates hang on one clk_core feed, which the tree stage's balance chain of delay cells and buffers
serves alone. A change in that chain moves the partition's three clocks alike and leaves its crossings as they are.

The stage
---------

``eco_balance`` runs after ``eco_skew``, one corner and one mode a session. It extracts the trimmed top and
writes its netlist at slow, reads the flat clock arrivals with the routed partition in ``sta``, reads the hold
slack at each partition's inputs at fast in both modes, and then changes masters in each partition's feed chain
at slow: a ``sg13g2_dlygate4sd1_1`` may become a ``sg13g2_dlygate4sd2_1``, a ``sg13g2_buf_2`` a ``sg13g2_buf_1`` or
a ``sg13g2_dlygate4sd1_1``. Of all combinations it takes the one nearest the middle of the range that brings the
partition's earliest clk_q register within 0.75 ns of the top's latest clk_q sink while its latest registers keep
0.03 ns under the insertion limits (clk_core 5.1 ns). The changed cells' nets are routed again.

Two earlier forms were tried on the same database and dropped:

- A new cell ahead of each clock pin's driver. With the extraction read before the change, the three clocks of one
  partition read up to 0.09 ns apart for one master, since the timer left the gates' delays as they were; with the
  placement estimate made again after each change, a ``sg13g2_dlygate4sd1_1`` read 0.200 to 0.206 ns. Once
  legalized, up to 80 um from the drivers, and routed, it delayed u_rx0's clk_core, clk_h and clk_q by 0.45, 0.51
  and 0.39 ns. Flat timing then read clk_core insertion at 5.262 ns, hold within clk_core at -0.190 ns at slow and
  hold from clk_q to clk_h at -0.002 ns at fast.
- Reading the trial at all three pins. The timer keeps the latency of the generated clocks clk_h and clk_q at the
  partition gates when a cell upstream changes, so only the clk_core pin, whose gate defines no clock, moved. The
  stage reads the change there.

On top_route_24's trimmed database the stage changed:

.. list-table::
   :header-rows: 1

   * - partition
     - earliest clk_q needed
     - changes
     - delay at slow
   * - u_rx0
     - +0.194 to +0.261 ns
     - ``clock_balance1320533`` to ``dlygate4sd2_1``, ``clock_balance1520535`` to ``buf_1``,
       ``clock_balance1420534`` to ``dlygate4sd1_1``
     - +0.237 ns
   * - u_rx1
     - +0.254 to +0.331 ns
     - ``clock_balance2220542`` and ``clock_balance2020540`` to ``dlygate4sd1_1``
     - +0.282 ns
   * - u_rx2
     - +0.136 to +0.236 ns
     - ``clock_balance2620546`` to ``dlygate4sd2_1``, ``clock_balance2920549`` and ``clock_balance2820548``
       to ``buf_1``
     - +0.186 ns
   * - u_rx3
     - +0.065 to +0.122 ns
     - ``clock_balance3520555`` and ``clock_balance3420554`` to ``buf_1``
     - +0.095 ns

top_route_25
------------

top_route_25 is top_route_24's skew stage with the balance, built with the flow of c40f898 at eight threads: the
stage's extraction, flat and hold steps 11:40 to 11:47, its repair and route 13:14 to 13:37, the router's check,
the final stage and the views to 13:49. Its own scripts (``make targets``, with flat timing) read:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_25
     - top_route_24
     - target
   * - insertion clk_core, clk_h, clk_q at the top
     - 4.723, 5.169, 5.421 ns
     - 4.722, 5.175, 5.414 ns
     - 5.1, 5.6, 5.6 ns
   * - insertion clk_core, flat
     - 5.051 ns
     - 4.948 ns
     - 5.1 ns
   * - skew clk_h, clk_q at the top
     - 0.426, 0.694 ns
     - 0.437, 0.733 ns
     - 0.8 ns
   * - skew clk_h, clk_q flat
     - 0.426, 0.735 ns
     - 0.639, 1.004 ns
     - 0.8 ns
   * - skew clk_core, top and flat
     - 4.457, 4.785 ns (flat without the root registers 0.328 ns)
     - 4.457, 4.683 ns (0.310 ns)
     - 0.8 ns
   * - crossing clk_core to clk_q
     - 4.749 ns (flat without the root registers 0.212 ns)
     - 4.754 ns (0.212 ns)
     - 0.5 ns
   * - flat setup, worst
     - +0.142 ns (recovery in func at slow)
     - +0.169 ns
     - 0
   * - flat hold, worst
     - +0.017 ns (clk_core in func at slow)
     - +0.032 ns
     - 0
   * - flat removal, shift at fast
     - +0.103 ns
     - +0.042 ns
     - 0
   * - hold buffers
     - 6.60%
     - 6.60%
     - under 10%

The flat skew within clk_q now runs from the partitions' earliest clk_q register (4.686 ns) to the top's latest
sink (5.421 ns). The clock root registers' miss within clk_core grows by the delay added ahead of u_rx0 and u_rx3,
whose clk_core registers are now the latest. The partitions' input hold at fast, which the stage checks, kept
0.1 ns; the hold slack that the added delay cuts elsewhere reads, in flat timing, +0.017 ns at u_rx0's ADC inputs
at slow and +0.019 ns at the enable of u_rx2's clk_q gate at fast, the worst of each corner. The stage does not
check the gates' enables.

Sign-off
--------

Both levels ran ``signoff run --record`` in the clone that built top_route_25, brought to e9b9ebe (the assertion
repair and the bench run ``scan_return``, whose synthesis netlists are the same as before). The partition
(rx_route_10, four jobs, 14:15 to 15:09) gave ``SIGNOFF PASS drx_rx: 28 passed``, with gate-level bench 24 of 24.
The top's first run, beside it (eight jobs, 14:15 to 14:50), passed 28 checks and failed levels, which read
rx_route_10's report from before the assertion repair. Run again on the new report (eight jobs, 15:11 to 15:46):

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  levels       1 of 1 items passed
   figures: power_mw=121.47 period_ns=6 setup_slack_ns=0.14227 hold_slack_ns=0.019127
   SIGNOFF PASS drx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The flat skew within clk_core
-----------------------------

top_route_25 moved a listed miss the wrong way. The flat skew within clk_core, which the clock root registers at
0.266 ns set, read 4.785 ns against top_route_24's 4.683 ns (0.328 ns without the root registers, against 0.310),
since the feed delays took u_rx0's and u_rx3's clk_core registers to 5.051 ns, past the latest flat clk_core sink
before the stage (u_rx3's, 4.948 ns). The first form bounded each delay by the insertion limit only.

Read on top_route_24's trimmed database (flat, func at slow): each partition's clk_core registers end 0.31 to
0.35 ns after its earliest clk_q register (u_rx3: 4.599 and 4.948 ns). With u_rx3's clk_core registers held where
they were, the top's latest clk_q sink had to come to 5.399 ns or earlier for the flat skew within clk_q to meet
0.8 ns, and to 5.349 ns within the stage's window of 0.75 ns. The top's clk_q sinks ended at 5.192 ns but
for 21:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at slow
     - clock path
   * - nine bank writer registers (``mtx_wr_data``) on two leaves beside u_rx3
     - 5.409 to 5.414 ns
     - three trim buffers of the tree stage (``leaf_trim9020610``, ``leaf_trim70021220``, ``leaf_trim99421514``,
       0.39 ns together), which 34 sinks share, then 1 mm of clock wire from ``wire20472``
   * - the R memories' clock pins
     - 5.400 to 5.403 ns
     - trim delay cells of 0.6 and 0.3 ns and a trim buffer
   * - ``u_tracker/u_vectors_high``'s clock pin
     - 5.309 ns
     - trim delay cells of 0.6, 0.3 and 0.3 ns
   * - eight bank writer registers and ``u_covariance/diagonal`` on a nearer leaf
     - 5.269 to 5.271 ns
     - the same trim buffers and ``wire20472``

The trim buffers are ``sg13g2_buf_2`` already: ``buf_4`` and ``buf_8`` in their place gained 0.015 ns together.
Taking one out of the path gained 0.137 ns at slow and 0.050 ns at fast for all 34 sinks below it, and the sinks
that did not need it could not take that: recovery from ``core_reset_n`` into the nearer leaf's registers had
0.198 ns, and hold at fast from ``b_addr``, ``s1_entry`` and ``max_diag[3]`` into registers outside the subtree
0.095 to 0.107 ns.

The stage's second form
-----------------------

The repair step now runs in two parts (the script's header gives the rules):

- Late sinks. The goal for the top's latest clk_q sink is the window over the earliest clk_q register that the
  partitions can reach with their clk_core registers at the latest flat clk_core sink before the stage less
  0.02 ns (4.928 ns): 5.329 ns, so top sinks later than 5.299 ns are taken earlier. Nearest the sink first, a trim
  delay cell on the path takes a faster master, or a trim buffer leaves the path; below a trim buffer that leaves,
  each branch without a late sink keeps its sinks at or before their arrival: its first cell's master, a slower
  one, or a new cell after it that drives its loads. Each change keeps setup at slow, hold at fast in both modes
  (the hold step now writes every top register's) and the output slew of what it slows or adds.
- Feeds. Each partition's feed chain may now speed the partition up as well (a balance delay cell to
  ``sg13g2_buf_2``); the range is bounded by the same clk_core bound, and hold is checked on the side that the move
  cuts, at fast and at slow.

On top_route_24's trimmed database the stage changed:

.. list-table::
   :header-rows: 1

   * - sinks
     - change
     - at slow, before and after (unrouted)
   * - bank writer, two far leaves
     - ``leaf_trim99421514`` out of the path; a new ``sg13g2_buf_2`` (``late_trim0``) after ``leaf_trim13520655``;
       ``leaf_trim4020560`` to ``sg13g2_buf_1``; ``clkbuf_leaf_93_clk_q_regs`` to ``sg13g2_buf_4``
     - 5.414 to 5.272 ns; the other branches at or before their arrival
   * - R memories
     - ``u_covariance/leaf_trim74721267`` ``sg13g2_dlygate4sd2_1`` to ``sg13g2_buf_2``
     - 5.403 to 5.208 ns
   * - ``u_vectors_high``
     - ``leaf_trim143921959`` ``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_2``
     - 5.309 to 5.147 ns
   * - u_rx0, u_rx1, u_rx3 feeds
     - master changes in each balance chain
     - +0.083, +0.151, -0.053 ns (u_rx2 within the window and the bound, unchanged)

Two trial routes of this form were dropped. The first named the new cell's net like the cell (``late_trim0``), so
that a SPEF node ``late_trim0:25`` reads as a pin of the cell: the views' extraction warned on it. The second let a
branch come 0.037 ns later (``leaf_trim4020560`` to ``sg13g2_dlygate4sd1_1``): after the route ``phase_clear``
arrived 0.076 ns later and the crossing skew from ``u_clock_gen/clear`` read 4.829 ns against 4.749, so the branches
now keep their sinks at or before their arrival.

top_route_26
------------

top_route_26 is top_route_24's skew stage with the second form, built in a clone of b97651c with the flow of
203c8d5 at eight threads: hold steps and repair with its route 18:50 to 19:04, the router's check, the final stage
and the views to 19:08. Its own scripts (``make targets`` and ``make flat-timing``, on rx_route_10) read:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_26
     - top_route_25
     - top_route_24
     - target
   * - insertion clk_core, clk_h, clk_q at the top
     - 4.722, 5.175, 5.278 ns
     - 4.723, 5.169, 5.421 ns
     - 4.722, 5.175, 5.414 ns
     - 5.1, 5.6, 5.6 ns
   * - insertion clk_core, flat
     - 4.920 ns
     - 5.051 ns
     - 4.948 ns
     - 5.1 ns
   * - skew clk_h, clk_q at the top
     - 0.441, 0.557 ns
     - 0.426, 0.694 ns
     - 0.437, 0.733 ns
     - 0.8 ns
   * - skew clk_h, clk_q flat
     - 0.547, 0.750 ns
     - 0.426, 0.735 ns
     - 0.639, 1.004 ns
     - 0.8 ns
   * - skew clk_core, top and flat
     - 4.455, 4.654 ns (flat without the root registers 0.199 ns)
     - 4.457, 4.785 ns (0.328 ns)
     - 4.457, 4.683 ns (0.310 ns)
     - 0.8 ns
   * - crossing clk_core to clk_q, top and flat
     - 4.674 ns (top without the root registers 0.037 ns, flat 0.208 ns)
     - 4.749 ns (flat 0.212 ns)
     - 4.754 ns (flat 0.212 ns)
     - 0.5 ns
   * - flat setup, worst
     - +0.134 ns (recovery in func at slow)
     - +0.142 ns
     - +0.169 ns
     - 0
   * - flat hold, worst
     - +0.034 ns (``u_tracker/column_file`` at fast, both modes)
     - +0.017 ns
     - +0.032 ns
     - 0
   * - flat removal, shift at fast
     - +0.046 ns
     - +0.103 ns
     - +0.042 ns
     - 0
   * - hold buffers
     - 6.60%
     - 6.60%
     - 6.60%
     - under 10%

The route moved the bank writer's far leaves from 5.272 to 5.278 ns, so the flat skew within clk_q runs from
u_rx2's earliest clk_q register (4.528 ns, its feed unchanged) to them, 0.750 ns. The flat skew within clk_h, 0.547 ns
(top_route_25: 0.426), runs from u_rx2's earliest clk_h register at 4.628 ns, whose feed top_route_25 delayed by
0.186 ns and top_route_26 leaves as it was, to the top's latest clk_h sink at 5.175 ns. The flat
clk_core skew without the root registers, 0.199 ns, is the lowest of the three layouts, and the clk_core bound kept
every partition's clk_core registers at or before 4.920 ns.

Sign-off of top_route_26
------------------------

Both levels ran ``signoff run --record`` in the clone that built top_route_26. The partition (rx_route_10, four
jobs, 16:52 to 17:42, the clone at b97651c) gave ``SIGNOFF PASS drx_rx: 28 passed``, with gate-level bench 24 of 24.
The top (eight jobs, 19:16 to 19:46, with the flow of 203c8d5), after the partition's run:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  levels       1 of 1 items passed
   figures: ... cell_area_um2=8.684e+05 wire_length_um=4.0232e+06 power_mw=121.46 period_ns=6 setup_slack_ns=0.13412 hold_slack_ns=0.024278 ...
   SIGNOFF PASS drx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
