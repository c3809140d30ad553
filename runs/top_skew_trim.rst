Skew within clk_h and clk_q on the routed top: top_route_18
==========================================================

top_route_17 (``runs/main_line_build.rst``) missed the skew within clk_h (1.035 ns) and clk_q (0.939 ns) against
0.8 ns, at the top and flat, and sign-off's ``clocks`` check failed on the clock slew at the typical corner at two
registers on one net. top_route_18 is top_route_17 built again from its first routed repair stage at commit
7134fde, with every earlier stage of both levels unchanged (their inputs' content is that of ee912bd), at eight
threads.

Cause
-----

The tree stage trims its leaves on placement estimates (``flow/drx_top/clock.tcl``, leaf trim). A reading of
top_route_17's routed stage with sign-off's extraction at slow (own probe, every sink with the cells above it)
showed two populations in clk_h: 585 sinks between 4.2 and 4.7 ns and 513 between 4.8 and 5.3 ns, the second
being u_psum_add's snapshot registers behind their gates and up to three trim cells (1.27 ns together), which the
estimates had read as early. In clk_q the late sinks (4.75 to 4.98 ns, 33 of them) hang on untrimmed register
tree leaves behind repeater buffers on long wires (``wire21150``, ``wire21151``, ``wire21152``), and the earliest
(4.04 ns) on trimmed gated leaves and on the two bank writer leaves of the partitions' clk_q branch. No trim on
placement estimates could see either; the routed tree can.

The clock slew miss was a register pair on a trunk net whose buffers all drive 8 pins (``net21141``): the
routed repair moved a register on a trunk net only onto a buffer with room, and left it otherwise.

Fix
---

- ``flow/drx_top/skew_trim.tcl``, called by the first routed repair stage (``flow/lib/eco.tcl``) ahead of its
  repairs: each divided clock, timed at slow with sign-off's extraction, is brought into a window of 0.7 ns that
  holds the partitions' registers (each pin's arrival plus its view's shortest and longest insertion). Trim
  cells above late sinks step down one size at a time, the tree builder's root delay buffers above late
  untrimmed sinks are removed, and leaves whose sinks arrive before the window grow their own trim cell or take
  a delay cell at their input. Each step is timed before the next.
- ``flow/lib/eco_electrical.tcl``: a register left on a trunk net whose buffers all drive 8 pins takes a new
  ``sg13g2_buf_8`` on the net at the registers' centre.
- ``flow/lib/eco_hold.tcl``: the trim moved u_psum_add's snapshot registers 0.47 ns earlier, and the fast hold
  repair then left three direct paths from ``in_coil_data`` to ``snap_words`` at -0.031, -0.020 and -0.015 ns
  (RSZ-0064). Each endpoint that the repair leaves within 0.01 ns of a miss, with more than 1 ns of setup slack,
  now takes the smallest delay cell that covers it.

The tool's own lines (``build/drx_top/eco.log`` and ``eco_hold.log`` of top_route_18):

.. code-block:: text

   skew trim clk_h: 1099 sinks 4.205 to 5.215 ns, partitions 4.133 to 4.467 ns, untrimmed latest 4.745 ns, window 4.045 to 4.745 ns
   skew trim clk_h: 1099 sinks now 4.205 to 4.745 ns, skew 0.540 ns within the top, window 4.045 to 4.745 ns
   skew trim clk_q: 3097 sinks 4.044 to 4.960 ns, partitions 4.166 to 4.566 ns, untrimmed latest 4.960 ns, window 4.166 to 4.866 ns
   skew trim clk_q: root delay buffer delaybuf_112_clk_q removed, latest untrimmed sink now 4.860 ns
   skew trim clk_q: 3097 sinks now 4.167 to 4.860 ns, skew 0.693 ns within the top, window 4.166 to 4.866 ns
   skew trim: 217 steps
   clock leaf net21141: {u_bank_writer/mtx_wr_data\[82\]$_DFF_PN0_} {u_covariance/column\[13\]$_DFFE_PN0P_} to a new buffer eco_clock_tap_0 on the net, every buffer on it driving 8 pins
   hold leftover u_psum_add/snap_words[492]$_DFF_P_/D: -0.031 ns, a sg13g2_dlygate4sd2_1 at its pin
   hold leftover u_psum_add/snap_words[428]$_DFF_P_/D: -0.020 ns, a sg13g2_dlygate4sd1_1 at its pin
   hold leftover u_psum_add/snap_words[460]$_DFF_P_/D: -0.015 ns, a sg13g2_dlygate4sd1_1 at its pin

The 217 steps: in clk_h 165 trim cells stepped down (116 from ``dlygate4sd3`` to ``dlygate4sd2``, 38 from
``sd2`` to ``sd1``, 11 from ``sd1`` to ``buf_2``); in clk_q one root delay buffer went, 31 trim cells grew and
20 leaves took a new ``dlygate4sd1``. The first repair then needed 300 hold buffers where top_route_17's needed
415. Read again after that stage's detailed route, on its own extraction at slow (own probe): clk_h 4.207 to
4.793 ns (0.586 ns within the top), clk_q 4.170 to 4.845 ns (0.676 ns).

Result
------

Own scripts on top_route_18 with rx_route_8, on sign-off's extraction (``make targets``, which runs ``make
flat-timing``; both passed):

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - top_route_17
     - top_route_18
   * - top skew clk_h, clk_q (0.8 ns)
     - **1.035, 0.939 ns**
     - 0.552, 0.599 ns
   * - flat skew clk_core, clk_h, clk_q (0.8 ns)
     - 0.350, **1.079, 0.939 ns**
     - 0.332, 0.575, 0.687 ns
   * - top insertion clk_core, clk_h, clk_q (5.1, 5.6, 5.6 ns)
     - 4.497, 5.281, 4.982 ns
     - 4.497, 4.775, 4.765 ns
   * - flat insertion clk_core, clk_h, clk_q
     - 4.590, 5.281, 4.982 ns
     - 4.570, 4.775, 4.765 ns
   * - crossing skew clk_core to clk_q (0.5 ns)
     - 0.246 ns
     - 0.234 ns
   * - flat setup, functional, slow: clk_core, clk_h, clk_q
     - +0.757, +1.667 ns, not recorded
     - +0.792, +1.667, +1.043 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - +0.086, +0.015, +0.046 ns
     - +0.087, +0.032, +0.052 ns
   * - flat hold, shift, slow and fast
     - +0.058, +0.015 ns
     - +0.100, +0.022 ns
   * - top hold buffers (under 10%)
     - 5.69%
     - 5.58%
   * - first routed repair's hold buffers
     - 415
     - 300

Misses are in bold. ``make scan-sim`` passes (8 chains, 15,170 flops) and ``make xcheck`` passes.

Sign-off of top_route_18
------------------------

``signoff run signoff/drx_top.toml`` on top_route_18 with rx_route_8 (twelve jobs, from 08:26), beside the figure
checks with ``--record`` (``--only design,bench,size,placement,routing,power,corners,parasitics,slack,constrained,
exceptions,sdc,record``, four jobs), which wrote ``runs/signoff.csv``. The clock slew check, which top_route_17
failed, passes (clocks 13 of 13). The routing check fails on one marker:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1077 s
           fail rules/Metal_Spacing/TopMetal1: 1 in .../routing/violations.txt: u_covariance/_05028_ and u_covariance/_05104_ at 2410.570 844.200 um

The last repair stage's detailed route had ended with no violation (an empty DRC report), but
``drt::check_drc`` over the whole die on the same database (own probe, 111 s at four threads) finds the same
single marker. A new stage after the last repair, ``flow/lib/eco_drc.tcl``, now runs that check, takes the wires
of the nets that a marker names, routes them again from their guides with the other nets' wires kept, and checks
again; it stops the build if a marker is left. On top_route_18 it read one marker before and none after, in 9
minutes. top_route_19 is top_route_18 with that stage (commit af6fee1).

Every other check of the full run that had ended by 09:55 passes: lock, design, size, structure, equivalence,
placement, crossings, grid, antenna, bench, parasitics, electrical, gate-level bench, slack, corners, coverage,
power, constrained, exceptions, clocks, sdc, macros, mutants, IR drop, LVS and rtl. Its DRC was still running
at 10:27, with two of its parts (extra0 and extra4) not ended. The parts that had ended hold ten markers:

.. code-block:: text

   back.lyrdb    1  TM1.b  edge pair at 2409.96 to 2411.18, 839.76 to 848.64 um (the routing check's marker)
   extra5.lyrdb  9  M4.d   Min. Metal4 area (um2) = 0.144, e.g. polygon 778.46,399.27 to 778.66,399.84 um

The TM1.b marker is the routing check's spacing marker, which the new stage clears on top_route_19 (its routing
check passes; its DRC has not run). The nine M4.d markers are Metal4 shapes of 0.2 x 0.57 um in the top cell, not in
the partition's GDS (own KLayout reading of the checked GDS), 2.4 um inside the partitions' south edges at the x of
partition pins (for u_rx0 at ``coil_data[28]``, whose top route ends on Metal2 at the partition's edge in the
top's DEF). Merged with the shapes beside them they measure 0.146 um2; top_route_19's GDS holds the same shapes.
top_route_17's DRC had nine M4.d markers in that part too, eight at the same places. Where the shapes come from had not been read, so the item
stood in ``signoff/pending`` as ``drx_top:drc``. Read later (``runs/top_full_signoff.rst``): the shapes are the partition's own
Metal4 stubs, sign-off does not count them, and the row was removed.

Sign-off of top_route_19
------------------------

``signoff run signoff/drx_top.toml --only routing,antenna,parasitics,electrical,slack,corners,clocks,placement,
structure,equiv,crossings,lvs,power,ir`` on top_route_19 (six jobs, from 09:27), the checks that a new route of two
nets can move:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 893 s
           fail pending/*: nothing fails under the pending row drx_top:routing: remove the row
   PASS  lvs          13 of 13 items passed, 1484 s
   SIGNOFF FAIL drx_top (not signed off): 13 passed; failed: routing; not run: lock, design, bench, coverage,
   mutants, gatesim, size, rtl, frozen, macros, grid, drc, sdc, constrained, exceptions, rebuilt, levels, goals,
   faults, record

So the spacing marker is gone and the routing rules pass; the one failing item was the pending row written for
top_route_18's marker, which was then removed. Run again alone with the row removed, the routing check passes (6 of 6 items). Setup +0.136 ns (recovery) and hold
+0.022 ns (shift, fast) as on top_route_18, IR drop 0.10% (VDD) and 0.11% (VSS), LVS 13 of 13. ``make targets``
passes on top_route_19 with the figures above (clk_h insertion 4.776 ns), and ``make correlation`` against this
run reads 30 of 30 rows within the bound. Not run on top_route_19: DRC, the gate-level bench (its netlist is
top_route_18's) and the project checks; ``make signoff`` from a clean checkout of the current commit has not been
run either.
