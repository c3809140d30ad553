Review case C1: a hold margin between the partition's clocks, and the pins aligned
===================================================================================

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

Second reading: the pins aligned at the top
-------------------------------------------

A second reading, in the timer only, asks how much of the miss the top's mismatch between pins explains. In a
flat session of top_route_13 with rx_route_7, the last top buffer ahead of each early pin was slowed by an
instance derate until the pin's late arrival met the latest of its partition's three (up to +0.661 ns at slow,
on u_rx2's clk_q). Each pin's early arrival then still lies 0.42 to 0.55 ns below its late one at slow, and 0.19
to 0.24 ns at fast:

.. list-table::
   :header-rows: 1

   * - flat hold, functional
     - top_route_13
     - pins aligned
   * - slow: clk_core, clk_h, clk_q
     - -0.647, -0.861, +0.211 ns (705 endpoints)
     - -0.472, -0.281, -0.352 ns (541 endpoints, all inside the partitions)
   * - fast: clk_core, clk_h, clk_q
     - -0.358, -0.380, -0.012 ns
     - -0.201, -0.184, -0.109 ns (778 endpoints)

Aligning the pins takes off about a third of the worst miss at slow and half at fast, but leaves hundreds of
endpoints, now including functional inputs of the mixer and the FIR. The early-late spread of each pin's own
4 ns feed is the larger part. The clk_q misses that appear are top paths into the delayed pins, which a rebuilt
top would repair.

What follows from it
--------------------

The margin must shrink before the partition can carry it, and aligning the pins is not enough to shrink it:
the early-late spread of each pin's own feed (about 0.45 ns at slow and 0.2 ns at fast) stays, and it grows with
the length of the feed that the three pins do not share. The next attempt should shorten that unshared part, for
example by dividing clk_h and clk_q for each partition next to it, from the partition's own clk_core feed with
clock gates whose enables come from the central dividers, so that only the gate and the last buffers are
unshared. That changes the clock plan and the clock generator's RTL. Any margin left in the partition's
constraints must apply between its register clocks only, not on ``rst_n`` or the scan ports, and the shift mode
needs a form that sign-off accepts, which was not found.

What was not run
----------------

- The top was not rebuilt against the partition's new views; the flat figures read the new partition in
  top_route_13's netlist and SPEF.
- Neither the partition's decks nor its full sign-off were run.
