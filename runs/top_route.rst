Top floorplan, trees and routing
================================

This record follows ``runs/top_clock_tree.rst``. Every run is ``make top-grt`` (or further) at eight threads,
on the routed partition's views, and each row is in ``runs/runs.csv``.

Second floorplan
----------------

The first global route (top_grt_1) overflowed 30,722 edges. Of that, 20,379 lay in gcells of no capacity over
the partitions, so most of it was detours of nets that found the band full, and the rest sat in one column,
x = 1,400 to 1,800 um of the band. There the west pair's signals met the ports of ``u_rx1`` and the tracker's
low vector SRAM under them. The floorplan changed in three ways:

- the band grew from 300 to 360 um and the channel under the partitions from 20 to 30 um,
- the tracker SRAMs moved out of the inner partitions' port columns, to x = 900 um and 1,330 um in from the
  east edge,
- the partitions moved eight rows down from the north edge. The ADC ports arrive 0.6 ns after clk_core at
  the port, while the partitions' clock pins are balanced at about 3.4 ns, so their hold repair needs rows
  between port and partition. Four rows were tried first (top_grt_2 and top_grt_3) and overflowed there.

The link pins also moved from under the link queue SRAM, flush with the south edge, to the gap between it and
the tracker's east SRAM, after 12 edges overflowed where they escaped under the SRAM.

Clock gate clones
-----------------

The gated branches spread clk_q over 2.94 ns in top_cts_2. Eleven gates each clocked registers spread over
much of the band (the tracker's column file gate, 1,024 registers from x = 397 to 3,794 um). The clock stage
now copies each gate once for every cluster of its registers (k-means on their places, clusters up to 200 um
in radius where the count allows) and puts each copy beside the register nearest its cluster's centre. Sign-off
proves clock gates as enables, and the equivalence check takes cloned gates.

Reset controller
----------------

With the reset controller on the clk_core port's net beside the clock generator, the core reset register
launched 3.3 to 4.9 ns ahead of the registers that it clears, and hold repair, allowed to break setup, put
nine delay cells on the branch back into the clock generator as well (top_cts_3)::

   u_reset_ctrl/core_reset_n$_DFF_P_/Q (sg13g2_sdfrbpq_2)      0.82
   u_reset_ctrl/hold17943/X (sg13g2_dlygate4sd3_1)          1.90
   ...
   u_clock_gen/restart_count[0]$_SDFFE_PP0P_/D              9.42   -3.89 (VIOLATED)

Hold repair now keeps setup. The reset registers stay packed at the root, but clocked from the clk_core trunk
through delay cells of their own, to 1.6 ns before the earliest partition clock pin. At 0.6 ns before it the stop
request into the clock generator missed setup by 0.78 ns, since it passes the core reset's buffer tree.

SRAM clock pins
---------------

The tree builder hung the tracker's low vector SRAM on an upper tree net whose driver stood 900 um away (clock
slew 0.508 ns at the pin, against 0.2). A pin far from its driver now gets a buffer chain of its own.

Global route and routing
------------------------

With the eight rows above the partitions and the link pins moved, global routing has no overflow
(top_grt_4)::

   Metal2          188818         84626           44.82%             0 /  0 /  0
   Metal3          354709        171746           48.42%             0 /  0 /  0
   Metal5          637876        209828           32.89%             0 /  0 /  0
   Total          1733990        548315           31.62%             0 /  0 /  0

Detailed routing then took 13 minutes at eight threads and ended with no marker, after one round of antenna
repair (top_route_1).

The global route stage repairs hold again with routed wires and two corners loaded. There it found the core
reset's removal short at the registers of the divided clocks, and, allowed to break setup, it added 551 hold
buffers that took the reset's recovery to -5.0 ns and the stop request to -4.4 ns. A run without that repair
from the same tree stage (top_grt_5, top_route_2) kept setup, at the cost of the flow's hold figures:

.. list-table::
   :header-rows: 1

   * - flow extraction, after routing (ns)
     - top_route_1
     - top_route_2
   * - setup clk_core, clk_h, clk_q
     - -1.933, -1.664, -3.016
     - +2.049, +2.271, +2.308
   * - hold clk_core, clk_h, clk_q
     - +0.165, -0.271, -0.461
     - -0.098, -0.534, -0.626
   * - hold buffers
     - 2,901 (5.8%)
     - 2,350 (4.7%)

With two corners loaded, a divided clock gets the slow corner's latency up to its divider at the fast one too,
so the flow's hold figures for clk_core to divided-clock paths are pessimistic. Sign-off, one corner at a time,
is the judge. The flow now repairs hold at the clock stage only.

Grid beside the notch
---------------------

The first full sign-off run of the top (on top_route_1) found the rows above ``u_rx0`` and ``u_rx1`` cut off
from VDD and those above ``u_rx2`` and ``u_rx3`` from VSS (2,000 pins each, and an open in LVS)::

   fail connected/VDD: 2000 pins and shapes are cut off: FILLER_296_0/VDD, FILLER_297_0/VDD, ...
   fail opens: 1 opens: VDD is in 2 pieces, the smallest with input16934/VDD (761.76, 1714.23) ...

Those rows have TopMetal1 segments and a TopMetal2 strap of each net, but the TopMetal1 straps over the
partitions are removed, so they reach the rest of the grid only through the straps in the channels beside
the notch, and the regular pitch puts only VSS in the west channel and only VDD in the east one. The grid
script now adds a strap of the missing net in each of those channels, joined to every TopMetal2 strap of its
net that crosses it. The grid check then passed (7 of 7).

The same run found the partitions' timing assertions firing at 9 ns in every gate-level run from seed 3,
before any reset, and the crossing and structure checks without entries for the top; those are in the RTL
freeze record and in the sign-off configuration.

Sign-off run
------------

The full run on top_route_3 (``signoff run signoff/drx_top.toml --record``) gives the figures in the README
and ``signoff/pending``. The own scripts on the same layout (``make targets``, ``make scan-sim``, ``make
xcheck``)::

   FAIL drx_top_skew_clk_h 0.941 ns (limit 0.8 ns)
   FAIL drx_top_insertion_clk_q 6.210 ns (limit 5.6 ns)
   FAIL drx_top_skew_clk_q 2.457 ns (limit 0.8 ns)
   FAIL drx_top_crossing_skew_clk_q 5.672 ns (limit 0.5 ns)
   PASS drx_top_hold_buffers 4.75% (limit under 10%)
   PASS drx_top_channels 20.64 um widest (limit 30 um)
   SCAN PASS: drx_top, 8 chains, 15185 flops

What went unchecked or failed
-----------------------------

- The stricter antenna deck for the partitions' edges was not run. The top places a diode beside each
  partition input and beside each gate that a partition output drives (719 diodes), and sign-off's antenna
  check passes.
- Flat timing runs at both corners and modes but fails on its constraints (the partitions' scan inputs are
  hierarchical pins there) besides the hold and skew misses above. ``doc/clock_pairs.rst`` is generated from
  its functional runs.
- No ECO stage has run on the routed top.
