Main line from a clean checkout: rx_route_8 and top_route_17
============================================================

We ran ``make signoff`` on a clean clone of commit ee912bd, at the pinned eight threads, on an otherwise empty
machine. It rebuilt both levels from the RTL to GDS and their hand-off views, ran ``signoff run`` on each, and ran
the own scripts beside the top's sign-off. The commit carries three changes against top_route_16's flow: the flow
reads the cells' Liberty that sign-off reads (``runs/targets_liberty.rst``), the routed views are written on
sign-off's extraction (``runs/views_extraction.rst``), and the last repair's ADC hold margin is 0.1 ns in place of
0.35 ns. Unlike top_route_16, whose top was restarted from top_route_15's first routed repair stage, every stage
of both levels ran in order here.

Times: the partition's build 18 min (23:00 to 23:18), the top's build 3 h 02 min beside the partition's sign-off
(1 h 14 min at four jobs), the top's sign-off from 02:20 at eight jobs (DRC, IR drop, the gate-level bench and the macro views had not ended at 04:50, when this record was written), the own scripts 16 min beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drx_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   drx_top: FAIL  clocks  11 of 13 items passed
       fail slew/func/typ_1p20V_25C: 313.85 ps (at most 150), u_covariance/column[13]$_DFFE_PN0P_/CLK; 2 of 4498 pins over
       fail slew/shift/typ_1p20V_25C: 313.85 ps (at most 150), u_covariance/column[13]$_DFFE_PN0P_/CLK; 2 of 4498 pins over
   SCAN PASS: drx_top, 8 chains, 15170 flops
   make targets: CLOCK TARGETS FAILED: 2 (drx_top_skew_clk_h, drx_top_skew_clk_q); flat-timing failed
   make xcheck: passed

So the top is not signed off on this build. The slow and fast corners pass the clock slew. The two registers
(``u_covariance/column[13]`` and ``u_bank_writer/mtx_wr_data[82]``) hang on one clock net, ``net21141``, which the
last repair stage read as a slow leaf and left as it was:

.. code-block:: text

   clock leaf net21141: u_bank_writer/mtx_wr_data\[82\]$_DFF_PN0_ left as it is, every buffer on the net drives 8 pins
   clock leaf net21141: u_covariance/column\[13\]$_DFFE_PN0P_ left as it is, every buffer on the net drives 8 pins

The stage splits a slow leaf only onto a buffer with room under the fanout limit of 8; a new buffer for such a
pin is the fix, in that stage, followed by the top's rebuild from it and its full sign-off. top_route_16 passed
this check. Every other check that had ended passed: design, size, structure, equivalence, antenna, grid,
bench, placement, crossings, coverage, parasitics, electrical, slack, corners, power, exceptions, sdc, LVS,
mutants and rtl.

The lock check is not applicable in a clean clone, which holds no locked copy to compare; CI compares it on the
project's own checkout. The partition's record check passes (18 of 18 figures within 2%), so its figures moved
less than 2% with the Liberty change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - top_route_16 with rx_route_7
     - top_route_17 with rx_route_8
   * - partition setup, hold (sign-off)
     - +0.558, +0.066 ns
     - +0.560, +0.077 ns
   * - partition cell area, utilization, power
     - 452,243 um2, 51.6%, 25.45 mW
     - 448,897 um2, 51.3%, 25.38 mW
   * - partition insertion clk_core, clk_h, clk_q
     - 1.628, 1.596, 1.684 ns
     - 1.615, 1.612, 1.616 ns
   * - partition skew clk_core, clk_h, clk_q; crossing skew
     - 0.157, 0.203, 0.273; 0.147 ns
     - 0.162, 0.207, 0.257; 0.130 ns
   * - top setup, hold (sign-off)
     - +0.278, +0.030 ns
     - +0.757, +0.015 ns (worst register setup at slow, clk_core; worst hold at fast, clk_h; sign-off's reports)
   * - top cell area, power
     - 892,494 um2, 123.7 mW
     - not read yet (the power check passes)
   * - top insertion clk_core, clk_h, clk_q (5.1, 5.6, 5.6 ns)
     - **5.389, 5.715, 5.616 ns**
     - 4.497, 5.281, 4.982 ns
   * - top skew clk_h, clk_q (0.8 ns)
     - 0.540, 0.794 ns
     - **1.035, 0.939 ns**
   * - top crossing skew clk_core to clk_q (0.5 ns)
     - 0.335 ns
     - 0.246 ns
   * - top hold buffers (under 10%)
     - 7.81%
     - 5.69%
   * - flat insertion clk_core, clk_h, clk_q
     - **5.756, 5.733, 5.750 ns**
     - 4.590, 5.281, 4.982 ns
   * - flat skew clk_core, clk_h, clk_q
     - not recorded, not recorded, **0.927 ns**
     - 0.350, **1.079, 0.939 ns**
   * - flat hold, functional, slow: clk_core, clk_h, clk_q
     - +0.063, +0.026, +0.162 ns
     - +0.149, +0.058, +0.171 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - +0.053, +0.030, +0.020 ns
     - +0.086, +0.015, +0.046 ns
   * - flat hold, shift, slow and fast
     - +0.026, **-0.013 ns**
     - +0.058, +0.015 ns
   * - flat setup, functional, slow: clk_core, clk_h
     - +0.222 ns, not recorded
     - +0.757, +1.667 ns

Misses are in bold. The top_route_16 column was read with the kit's Liberty revision (``runs/targets_extraction.rst``);
the top_route_17 column with sign-off's.

The insertion misses are gone. The trees now balance at a common latency of about 4.5 ns in place of 5.4 ns,
with the partitions' pins timed through views that carry sign-off's extraction. Each hold and setup passes flat
in both modes at both corners.

Skew within clk_h and clk_q
---------------------------

Two skews now miss. Both spreads lie inside one unit each (own reading of top_route_17 at slow, sign-off's
extraction, late arrival from the port):

.. code-block:: text

   == clk_h
   u_bank_writer        5    4.506   4.604   4.605   (sinks, earliest, median, latest)
   u_link_queue       116    4.319   4.340   4.787
   u_psum_add         978    4.246   4.868   5.281
   == clk_q
   u_bank_writer      210    4.044   4.576   4.982
   u_covariance       452    4.128   4.365   4.916
   u_regs             190    4.426   4.481   4.507
   u_tracker         2244    4.126   4.389   4.642

In clk_h the earliest sinks are u_psum_add's ``in_coil_data`` registers (4.246 ns) and the latest its
``snap_words`` registers (5.281 ns), which sit behind the snapshot clock gates and three leaf trim delay cells
(``leaf_trim50021702``, ``leaf_trim76521967``, ``leaf_trim87522077``, 1.27 ns together). 367 of 1,099 sinks lie
more than 0.8 ns before the latest. In clk_q the earliest are u_bank_writer's ``mtx_wr_data`` registers on
``clkbuf_leaf_68_clk_q_regs``, which hangs off the partitions' clk_q branch (``clkbuf_leaf_7_clk_q``), and the
latest are the same bus's registers on the register tree (``clkbuf_leaf_70_clk_q_regs``); 26 of 3,097 sinks lie
more than 0.8 ns after the earliest. The tree stage's leaf trim (``flow/drx_top/clock.tcl``, three passes on placement estimates) ended with
the latest registers at clk_h 6.017 ns and clk_q 5.397 ns on those estimates (``cts.log``: 631, 149 and 86 leaf
drivers delayed, 2 lifted). On the routed and extracted top the trimmed and untrimmed leaves of one unit stand up
to 1.0 ns apart; which trims overshoot, and why a bank writer leaf hangs off the partitions' branch, has not
been read yet. A fix needs the tree stage again, then a rebuild of the top and its full sign-off, and was not
attempted on this build.

Flow against sign-off
---------------------

``make correlation`` on top_route_17 read all 30 rows (setup and hold per clock at slow, typical and fast) within
0.001 ns of sign-off (``runs/top_correlation.rst``); on top_route_16, with the flow on the kit's Liberty revision,
the largest difference was 0.127 ns (clk_link setup at slow).

Not run on this build
---------------------

``make clock-plan`` was not run on top_route_17: ``doc/clock_plan_table.rst`` stays that of top_route_16.
``make integration-tables`` and ``make clock-pairs`` were run on it, in the clean clone after its build.
