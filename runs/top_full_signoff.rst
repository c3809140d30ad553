Full sign-off of top_route_19, the Metal4 minimum-area markers, and a repeatable tree stage
===========================================================================================

top_route_19 (``runs/top_skew_trim.rst``) is the top that the flow built at commit af6fee1, with rx_route_8. It had
a ``signoff run --only`` of the checks that its last stage could move; this record holds its full sign-off run, the
reading of the nine Metal4 minimum-area markers (M4.d) that top_route_18's DRC had shown, and a clean-checkout
rebuild that found the top's tree stage not repeating from one placement.

Full sign-off run on top_route_19
---------------------------------

``signoff run signoff/drx_top.toml --out build/signoff/drx_top_full19 -j 7`` (commit 9d9090b, the same flow as
af6fee1, from 11:06), with rx_route_8's sign-off report (``SIGNOFF PASS drx_rx: 30 passed``) beside it:

- Passed: lock, design, size, equivalence (6 of 6), structure, crossings (10 of 10), placement, grid, bench (16 of
  16), antenna, parasitics, electrical (19 of 19), slack (42 of 42), corners (12 of 12), constrained, clocks (13
  of 13), exceptions, sdc, coverage, power, routing (6 of 6), macros, IR drop, gate-level bench (22 of 22), LVS
  (13 of 13), mutants, rtl (7 of 7).
- DRC (18,653 s, its latch-up part LU.c the longest): ``FAIL drc 3 of 4 items passed``, and the one failed item is
  ``pending/*: nothing fails under the pending row drx_top:drc: remove the row``. The decks' reports hold nine
  markers, all M4.d, at top_route_18's nine places (below); sign-off places them inside the signed-off partition's
  black box and does not count them, and no other rule has a marker.
- Verdict line: ``SIGNOFF FAIL drx_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt,
  faults``. Figures: setup +0.13602 ns, hold +0.022006 ns, power 122.37 mW, cell area 864,940 um2, wire 4.0601e6 um.

The row was removed, so ``signoff/pending`` is empty; no run has read the empty list on this layout.

Metal4 minimum-area markers (M4.d)
----------------------------------

What the deck reported. top_route_18's DRC, and top_route_19's (above), hold nine M4.d markers (the kit's 0.144
um2), each on a Metal4 rectangle of 0.2 x 0.57 um, 2.4 um inside a partition's south edge at the x of a partition
pin, for example (778.46, 399.27) to (778.66, 399.84) in u_rx0 at coil_data[28]. top_route_17 had nine as well,
eight at the same places.

Where the shapes are. Read with KLayout from the top's streamed GDS (``build/drx_top/final.gds``), the rectangle is
drx_rx's own: a Metal4 stub of the partition's routing from local (777.5, 2.37) to (777.7, 2.94) um, which ends
under a Via3 and a Via4 at (777.6, 2.94), both in the partition's cell. The Metal4 of those vias (0.21 x 0.29 um)
overlaps the stub by 0.145 um; merged, the shape measures 0.1459 um2, above the limit. The same holds at all nine
places. drx_rx's own sign-off, whose DRC reads the whole partition, passes M4.d (its extra rules: 0 markers).

What the deck read, and what sign-off counts. Sign-off's DRC of the top reads a layout of its own
(``build/signoff/drx_top*/drc/checked.gds``), in which each signed-off drx_rx is a black box: its outline and,
near its edge, the metal that the top's shapes come close to. In that file the stub stands without the Metal4 of
the via at its end, so the deck measures 0.114 um2 and reports it; sign-off then places the marker inside the
partition's black box, where only the partition's own run judges, and does not count it. top_route_18's record had
listed these markers as a miss of the top from the decks' reports alone, before its DRC had ended; the full run on
top_route_19 shows that they do not count, and the pending row is removed.

While the run was going, this reading had been taken for a fault of the check, and a stand-in script for the kit's
M4.d rule on the whole streamed top was written (it found none of the nine shapes below 0.144 um2 on top_route_19
or top_route_20). Since sign-off does not count those markers, there is no fault to stand in for, and a copy of a
sign-off rule is not kept: the script was removed before landing.

Clean-checkout rebuild and the tree stage
-----------------------------------------

``make handoff-drx_rx``, the partition's sign-off and ``make handoff-drx_top`` on a clean clone of 9d9090b, from
11:06, at eight threads:

- drx_rx came out the same as rx_route_8: final database, DEF, netlist and views byte for byte, and the GDS equal
  under KLayout's layout comparison (its header holds the date). Its sign-off on the clean clone: ``SIGNOFF PASS drx_rx: 29 passed`` (four jobs beside the top's build; the lock check is not applicable
  outside this tree, and passes in it).
- The top's floorplan and placement databases were byte for byte those of top_route_17 (from which top_route_18
  and top_route_19 were made), but its tree stage's first database (``cts_built.odb``) was not. The tree stage's
  log reads the same but for the last digits of the mean arrivals ('latency before balance', clk_h
  3.504330197452227 against 3.5043301974522296) and the legalized HPWL (3,526,419.7 against 3,526,426.0 um).

Cause. ``clock_sinks`` (``flow/lib/clock_report.tcl``) returned the clock pins sorted as strings of their handles,
which are addresses and change from run to run. The tree stage walks that list to group leaves by driver and to
place trim and balance cells, so their order, names and legalization followed the addresses. The routed repair
(``flow/lib/eco_route.tcl``) sorted its changed cells and nets the same way before destroying their wires.

Fix (commit b4355ee). Both lists are now in name order. Two runs of the top's tree stage and global route from the
same placement and partition views at b4355ee (the clean clone and a copy of its build) wrote the same databases
byte for byte: ``cts_built.odb``, ``clock.odb``, ``cts.odb`` and ``grt.odb``. The partition's tree stage reads the
same list only for its mean arrivals; rebuilt at b4355ee it gave the same global-route database, so its routing was
not run again, and its final database is byte for byte rx_route_8's.

top_route_20
------------

top_route_20 is the top built at b4355ee on the clean clone, from its tree stage (``make handoff-drx_top``, 12:04
to 15:35, eight threads), with the partition above. The routing check stage found and rerouted one Metal2 minimum
width marker that the last repair's detailed route had left (``u_tracker/u_low_3/net11157``).

===============================================  ===========================  ===========================
figure                                           top_route_19                 top_route_20
===============================================  ===========================  ===========================
skew within clk_h, clk_q (top / flat), ns        0.552, 0.599 / 0.575, 0.687  0.575, 0.640 / 0.608, 0.744
insertion clk_core, clk_h, clk_q (slow), ns      4.497, 4.776, 4.765          4.470, 4.811, 4.826
crossing skew clk_core to clk_q, ns              0.234                        0.285
hold buffers                                     5.58%                        5.53%
sign-off setup / hold slack, ns                  +0.136 / +0.022              +0.097 / +0.006
sign-off clocks                                  13 of 13                     11 of 13
===============================================  ===========================  ===========================

``make targets`` (flat timing included), ``make scan-sim`` and ``make xcheck`` pass on top_route_20. ``signoff run --only`` of
routing, antenna, parasitics, electrical, slack, corners, clocks, crossings, placement, structure and equivalence
(eight jobs): 10 passed, clocks failed::

    fail slew/func/typ_1p20V_25C: 153.77 ps (at most 150), u_clock_gen/divider_q$_SDFFE_PP0N_/CLK; 2 of 4498 pins over
    fail slew/shift/typ_1p20V_25C: 153.77 ps (at most 150), u_clock_gen/divider_q$_SDFFE_PP0N_/CLK; 2 of 4498 pins over

Cause, as read from both databases: the clock root buffer's net (``clk_core_root``, a sg13g2_buf_16) drives the
two divider registers, the clk_h and clk_q gates and the two clk_core leaf buffers beside it, and also the shift
mode's test clock delay cells at the clk_ahb and clk_link muxes' inputs, at (947, 141) and (4005, 244) um, 1.4 and
1.8 mm from the root. Both tops have that net; top_route_19's slew there passed, top_route_20's is 3.8 ps over.
Next step: give the far test clock taps a buffer of their own at the root in the shift clock stage
(``flow/drx_top/clock_shift.tcl``), so that the root's net stays local, then rebuild the top from its tree stage.
