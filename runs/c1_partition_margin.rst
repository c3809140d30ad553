Review case C1, first attempt: a hold margin between the partition's clocks
=============================================================================

Flat timing of top_route_13 misses hold inside the partitions between their three clocks (``runs/top_closure_6.rst``).
This attempt puts the top's skew between the pins into the partition's constraints, hardens the partition again
(rx_route_8, not kept) and times it flat in the unchanged top. It was run in a scratch checkout and nothing of it
was committed but this record.

What was tried
--------------

The functional SDC got a hold uncertainty for each ordered pair of the partition's clocks, the worst need of the
four instances at slow (capture pin's late arrival less the launch pin's early one) plus the 50 ps that every
clock has:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - hold uncertainty (ns)
   * - clk_q to clk_h
     - 1.175
   * - clk_q to clk_core
     - 0.880
   * - clk_core to clk_h
     - 0.854
   * - clk_h to clk_core
     - 0.422
   * - clk_core to clk_q
     - 0.281
   * - clk_h to clk_q
     - 0.125

The shift SDC defines one clock on all three ports, so the ports' spread was given there as a source latency on
each port with early and late values. The timer honours it, but sign-off's sdc check refuses it::

    set a source latency on the clock, not on a pin or port

A source latency on the clock lands on every crossing and every port path (shift hold -0.868 to -1.022 ns), so no
shift form was found that both models the spread and passes sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rx_route_7
     - rx_route_8 (the margins)
   * - standard cells, area
     - 30,623, 452,243 um2
     - 32,168, 476,331 um2
   * - hold buffers
     - 790, 2.85%
     - 2,080, 7.09%
   * - utilization
     - 51.6%
     - 53.7%
   * - partition sign-off, functional, slow
     - setup +0.558 ns (recovery)
     - recovery -2.029 ns on all 74 ``rst_n`` endpoints, register setup -0.841 ns, ``scan_out[0]`` -0.735 ns
   * - partition sign-off, functional hold, fast
     - +0.066 ns
     - -0.100 ns (``u_nco`` to ``u_mixer``), -0.123 ns at an output
   * - flat hold, functional, slow (clk_core, clk_h)
     - -0.647, -0.861 ns
     - -0.151, -0.005 ns (both at top paths)
   * - flat hold, functional, fast (clk_core, clk_h)
     - -0.358, -0.380 ns
     - +0.086, +0.017 ns
   * - flat hold, shift, slow and fast
     - -0.812, -0.373 ns
     - -0.005, -0.012 ns
   * - flat setup, functional, slow (clk_h, clk_q, recovery)
     - +1.781, +0.274, +0.623 ns
     - -0.818, -2.054, -1.994 ns

Flat hold no longer misses inside the partitions, but setup and recovery now fail in the partition and flat.

Causes
------

- One SDC serves every corner, so the fast corner, which needs 0.433 ns between clk_q and clk_h, got the slow
  corner's 1.175 ns. The tree stage's hold repair inserted 2,097 buffers at 1,142 endpoints, against 750.
- The crossing from ``u_nco`` (clk_q) into the mixer's products (clk_h) runs through a multiplier cone that
  short and long paths share. About ten delay cells ended up in series there, about 6.5 ns at slow, and setup
  and hold repair then fought in that cone.
- The inter-clock value also lands on port paths: ``rst_n`` (clocked by clk_core) into clk_h and clk_q
  registers, whose delay cells on the reset tree broke recovery, and ``scan_out``, launched by clk_q registers
  against a clk_core output delay.
- The inter-clock value replaces the repair's own 0.25 ns on the SRAM clock pins, which takes margin away from
  the clk_h to clk_q paths into the SRAMs.

What follows from it
--------------------

The margin must shrink before the partition can carry it. Most of the slow-corner need is the top's mismatch
between pins (up to 0.66 ns of the 1.13 ns between clk_q and clk_h), which the top can remove by meeting each
partition's pins within a window. The rest, the early-late spread of each pin's own feed, is about 0.45 ns at
slow and 0.2 ns at fast, and a margin of that size applies only between register clocks, not on ``rst_n`` or the
scan ports. The shift mode needs a form that sign-off accepts, which was not found.

What was not run
----------------

- The top was not rebuilt against the partition's new views; the flat figures read the new partition in
  top_route_13's netlist and SPEF.
- Neither the partition's decks nor its full sign-off were run.
