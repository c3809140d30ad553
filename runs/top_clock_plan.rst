Third floorplan and the clock plan
==================================

This record follows ``runs/top_route.rst``. Every run is at eight threads on the partition's routed views
(rx_route_7, the partition rebuilt at eight threads, whose sign-off figures equal rx_route_6's), and each row is
in ``runs/runs.csv``.

Floorplan
---------

On top_route_3 the tracker's two vector SRAMs stood 2.4 mm apart in the band, and the tracker's registers
spread from x = 300 to 3,488 um. Its column file gate alone clocked 1,024 registers over 3.4 mm, and most of
the top's clock misses traced back to gated trees of that size. The third floorplan puts both vector SRAMs
side by side in the band right under the pocket, between the inner partitions' port columns, and keeps rows
4.8 um from every macro's side and one row from its top and bottom (the specification's floorplan table
derives both from the kit's well rules and the partitions' edges).

A region over the band centre, 2,300 um wide, was tried to hold the tracker together (top_place_12). Global
placement reported ``GPL-0302 Target density 0.6200 is too low for the available free area``, fell back to a
uniform density of -0.1 in the region, and stopped in timing-driven repair with ``RSZ-2008 buffering pin
u_tracker/_11963_/Y: wire step options empty``. The region was dropped. Without it the tracker stays in the
band centre for the middle 80% of its registers, but its outliers still reach both ends:

.. list-table:: Register boxes at placement, um (x1 y1 x2 y2)
   :header-rows: 1

   * - unit
     - registers
     - all registers
     - middle 80%
   * - ``u_tracker``
     - 2,248
     - 341 4 3,422 382
     - 788 30 3,238 268
   * - ``u_covariance``
     - 449
     - 424 272 3,231 994
     - 592 318 2,726 926
   * - ``u_psum_add``
     - 982
     - 804 219 3,974 427
     - 2,773 242 3,709 378
   * - ``u_bank_writer``
     - 215
     - 350 129 3,775 389
     - 518 174 3,647 378
   * - ``u_link_queue``
     - 308
     - 805 72 4,260 344
     - 3,743 140 4,190 318
   * - ``u_regs``
     - 190
     - 326 98 739 336
     - 382 117 658 291
   * - ``u_ahb_slave``
     - 93
     - 405 4 577 98
     - 417 15 554 91

(top_place_11, ``scripts/unit_boxes.tcl``). Placed setup is +0.037 ns at clk_q, +0.751 ns at clk_core and
+1.625 ns at clk_h with ideal clocks. ``runs/drx_top_place.png`` shows the placement of top_place_15, the
last floorplan below.

Clock plan
----------

The specification's clock plan replaces the stage-by-stage patches of the earlier clock stage. Four tree
stage runs led to it, each stopped once its arrivals were read.

- top_cts_7: the dividers and test mux inputs held back from the tree, the partitions left on it as sinks
  with their insertion from the view. The tree builder balanced the partitions' insertion against the top's
  registers by 123 delay buffers and put the register tree about 2 ns after the partitions' registers:
  clk_q registers up to 5.98 ns against partition pins at 2.67 to 2.73 ns plus 1.26 ns of insertion. The run
  also stopped in the shift SDC's second reading: ``link_ready already has an input delay with a reference
  pin, which OpenSTA can't replace or unset``. The shift mode now has a session of its own.
- top_cts_8: partition pins on feeds of their own and ``-no_insertion_delay``. The tree builder then
  balanced nothing across gated branches: clk_q spread 2.31 ns, from free registers at 3.28 ns to the
  column file gate's tree at 5.59 ns, and clk_h 1.27 ns.
- top_cts_9: each widely spread gate copied per cluster of registers (94 copies), and the tree builder's own
  latency balancing left on. Common latency 4.73 ns; clk_q spread 1.29 ns and clk_h 0.86 ns, the latest
  registers on two leaves of the free register trees.
- top_cts_10: a first leaf trim put delay cells in front of whole leaf nets. Cells chosen by the gap alone
  overshot (clk_q latest 6.10 ns after the second pass) and would have driven eight registers each. The trim
  now puts a cell no longer than the gap at the leaf driver's input.
- top_cts_11: that trim in three passes, and the latest 1% of leaves lifted one level. The trim brought the
  middle of clk_q to 4.87 to 5.11 ns (1% to 95%), but lifting a leaf to its grandparent loaded that net, and
  the latest clk_q registers moved from 5.68 to 6.02 ns. The slow path was a level-4 buffer at
  (970, 155) um driving leaves at x = 2,965 and 3,201 um, 1.50 ns for the last leaf alone. Its hold repair
  then left 2,042 endpoints, since the setup misses on the paths into the dividers (-1.58 ns at clk_core)
  stopped repair that keeps setup.
- top_grt_7, on that tree: 306 edges of overflow, Metal5 236, all around the tracker's SRAMs (x = 1,800 to
  2,200 um, y = 0 to 500 um), where their pins, the tracker's logic and the west partitions' signals meet.
  The SRAMs' keep-out went from 10 to 30 um (top_place_13).
- top_cts_12: a strong buffer beside each test mux, since the mux alone drove the 700 um wire to the tree
  builder's root in 0.95 ns. The tree builder then built deeper divided trees (registers at 5.2 ns before
  balance against 4.7) with a tail 2.3 ns behind, so the buffer went again.
- top_cts_13: a late leaf now takes its input from the nearest tree buffer of its clock that arrives early
  enough and has room under the fanout limit, and the partition pins follow the registers' median after the
  trim.

Congestion
----------

top_grt_8, on top_cts_13's tree over top_place_13: 586 edges of overflow (Metal5 287, TopMetal1 124,
Metal4 110). The 30 um keep-out did not clear the column west of the tracker's SRAMs (x = 1,800 um, y = 0 to
300 um, about 150 edges), and a new hot spot took the pocket's floor under the low covariance SRAM
(x = 2,000 to 2,600 um, y = 400 to 500 um, about 220 edges). That SRAM stood 13 um above the partitions'
south edges, so every signal between the band and the pocket had to pass one of the pocket's two side
channels of 129 um. Its row of the ``congestion.rpt`` summary:

::

   Metal5          637098        214747           33.71%             3 /  0 / 287

The covariance SRAMs now stand 60 um higher, 73 um above the partitions' south edges, and the tracker's
SRAM keep-out is 20 um (top_place_14).

top_grt_9, on top_place_14 and its tree top_cts_14: 299 edges (Metal5 164, Metal3 87). The pocket's floor is
clear, and what is left lies in one column, x = 1,600 to 2,000 um and y = 0 to 500 um, where the west pair's
signals come down beside ``u_rx1``'s ports and pass west of the tracker's low SRAM on their way east. The two
SRAMs moved 40 um east of the pocket's centre line (top_place_15). That tree came out with a common latency
of 4.81 ns, clk_q spread 0.85 ns and clk_h 1.22 ns, and its repair kept clk_core at -1.68 ns of setup on the
paths into the dividers (review case C4) and clk_q at -2.08 ns of hold.

A fault in the partitions' latency
----------------------------------

The first clock plan table, made by ``scripts/targets/clock_plan.tcl`` from top_cts_14's database with
placement estimates, showed the partitions' registers only 0.233 ns after their pins. The pattern that read
each pin's ``max_clock_tree_path`` from the partition's view began with an optional quote, which made the
whole Tcl pattern greedy, so it took the last value in the file (0.23328) for every clock instead of 1.25142,
1.25662 and 1.25905 ns. The flow's balance used the same pattern, so top_cts_7 to top_cts_14 put the
partitions' registers about 1.02 ns after the top's. Both patterns now name the pin with its quotes, and
top_place_15 is the first run with the right insertion. The common latencies above are right, since the top's
registers were the latest group before balance in both runs, but the balance then brought the partitions'
pins up to them, so the partitions' registers of those runs ended about 1.02 ns late.

top_grt_10, on top_place_15 and top_cts_15: 107 edges (Metal5 76, Metal3 31), still in the column beside the
tracker's low SRAM (x = 1,800 to 2,200 um, y = 100 to 400 um), down from 299. Its tree, the first with the
partitions' insertion read right, balanced at 4.99 ns, with the latest clk_q registers at 5.85 ns after the
re-parenting and setup into the dividers at -1.48 ns. No detailed route has started on the third floorplan.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - top_route_3 (second floorplan, own clock script on the routed top)
     - top_cts_13 (tree stage report)
     - top_cts_15 (tree stage report)
   * - clk_q insertion
     - 6.21 ns
     - 5.16 ns
     - 5.85 ns
   * - clk_q spread
     - 2.46 ns
     - 0.75 ns
     - 1.70 ns, partition pins included
   * - clk_h spread
     - 0.94 ns
     - 1.13 ns
     - 2.19 ns, partition pins included
   * - global route overflow
     - 0
     - 586 (top_grt_8)
     - 107 (top_grt_10)

The tree stage reports count the partitions' clock pins as sinks. In top_cts_15 those pins sit a partition's
insertion (1.26 ns) ahead of the registers, as the plan wants, so its spreads are not the registers' own.

Not run on the third floorplan: detailed routing, the repair on the routed database, sign-off, DRC, the own
clock scripts and flat timing.
