Chain ends, clock leaves and long wires on the routed top
=========================================================

This record follows ``runs/top_closure_2.rst``. It builds the top again from placement with the scan chains
kept off the crossing sources, repairs the clock leaves and long wires that top_route_8 left, and measures why
the dividers' setup (review case C4) stays. Every stage runs at eight threads on the partition's routed views.
The partition's layout is the one that signs off: its rebuilt ``final.odb`` and GDS are identical in content to
those of its recorded sign-off run; only the order of some arcs in its slow and fast views changed, which made
the top start again from its floorplan.

Causes and fixes
----------------

**Chain ends.** top_route_8 ended scan chains 1 and 4 on ``bus_wdata`` and ``read_gray[1]``, which then drive
scan output ports, and sign-off's crossing check failed on both. The stitching now keeps the registers that a
level names in ``scan_end_barred`` (the crossings' sources) off a chain's end. On top_route_9 chain 4 ends on
``u_link_queue/write_data[23]`` and chain 1 on ``u_ahb_slave/phase_offset[3]``. The crossing check passes the
first and fails the second: ``phase_offset`` is a clk_ahb register that no crossing names, and ``scan_out[1]``
is timed on clk_core. Keeping every clk_ahb and clk_link register off the chain ends is the next step; it
changes placement.

**Routed repair on wire load models.** The routed repair's ``repair_design`` on top_route_8 printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_clock_gen/_54_/Y

and then reported every slew miss repaired, while sign-off still read 27 pins over at slow. It judges the routed
nets on wire load models, not on the extraction that the stage has read, and its buffering moves fail. The
misses are at gates with one or two loads across a covariance SRAM: ``u_covariance/_12404_`` (an
``xor2_1``) drives 0.244 pF through a detour around the SRAM between loads 204 um apart, 3.1 ns of slew.
The routed repair now reads the extracted slews itself before any repair (``flow/lib/eco_electrical.tcl``):
a net of 150 um or more of wire with a load over 2.0 ns at slow (0.45 ns at an SRAM pin, whose limit is tighter
at typ) gets a ``buf_8`` beside its driver, or its buffer is resized to ``buf_8``. On top_route_9 that is 13
buffers and 10 resized buffers, among them the B_MEN driver (``buf_2``, 1.21 ns).

**Clock leaves.** Sign-off's clock slew miss on top_route_8 (397 ps at typ against 150) was one bank writer
register on a clk_q trunk net 1.15 mm from its driver, and 24 covariance registers on three leaves of eight whose
wire detours round the same SRAMs (155 to 233 ps). The routed repair now moves a register on a trunk net that
lies more than 300 um from the driver onto the nearest buffer on that net, and splits a leaf with a pin over
0.17 ns at slow: the farther half of its sinks takes a copy of the leaf buffer, driven from the same input net
and placed at their centroid. The dividers, on the clock root's net with the partitions' feeds, stay.

**The dividers (C4).** Every one of the top's clk_core registers other than the two dividers hangs behind a
chain of eleven balance cells at 5.37 ns, to meet the partitions at the common latency; the dividers sit at the
root at 0.38 ns. Timed with the slow extraction of top_route_8 in a flow session, every one of those registers
misses into the dividers:

.. list-table::
   :header-rows: 1

   * - launch
     - slack into ``divider_h/D`` at slow
   * - ``u_clock_gen/restart_count[1]``
     - -0.803 ns
   * - ``u_reset_ctrl/core_reset_n``
     - -0.801 ns
   * - ``u_clock_gen/reset_delayed``, ``sync_delayed``
     - -0.778, -0.776 ns
   * - ``u_reset_ctrl/u_core_request/stage2``
     - -0.766 ns
   * - ``u_clock_gen/sync_retimed``
     - -0.649 ns
   * - ``u_reset_ctrl/stop_age[2]``
     - -0.546 ns

Even with no logic between them, a register at 5.37 ns launches into a divider at 6.38 ns with 0.45 ns of
clock-to-output and 0.3 ns of setup. Tapping the balance chain two stages earlier (about 1.2 ns at slow) would
meet them, but ``core_reset_n`` is among them: its removal margin at the partitions' and the top's registers
(about 1.36 ns in that session) and the clk_core to clk_q crossing skew (0.556 ns against 0.5) would lose as much.
So the fix stays a lower common latency, which the clk_q trunk to the partitions sets; it was not tried here.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - top_place_19, top_cts_22, top_grt_19
     - chain ends kept off the named crossing sources (commit 97febb1)
     - the same placement figures and trees as top_route_8's; no overflow, 4.87 m of wire
   * - top_route_9
     - routed (17 min, 0 markers), then the routed repair with clock leaves and long wires (commit 47db02e)
     - 0 router markers and no antenna violation after each of the three repairs
   * - drc_top_route_7, drc_top_route_8
     - the decks alone, at four and five cores
     - 862 rules, 0 markers, in 2 h 53 min and 3 h 01 min

Sign-off and own scripts
------------------------

Sign-off ran the slack, clock, electrical, crossing, record, equivalence, placement, antenna, routing and LVS
checks on top_route_9 (``--only``); the rest (the decks, power, IR drop, the bench and mutants, the gate-level
bench) did not run on it. Own scripts: ``make targets``, ``make flat-timing``, ``make scan-sim`` and
``make xcheck``.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8
     - top_route_9
   * - setup, functional, slow
     - -0.748 ns, 4 endpoints
     - -0.776 ns, the same 4 endpoints (C4)
   * - hold, both modes, all corners
     - +0.046 ns
     - +0.042 ns
   * - clock slew, typ
     - 397 ps on 25 pins
     - pass
   * - slew misses, slow / typ / fast
     - 27 / 4 / 2
     - 0 / 0 / 0
   * - fanout misses
     - 0
     - 1 (the leaf that took the far register, 9 against 8)
   * - crossings
     - chains 1 and 4 end on crossing sources
     - chain 1 ends on ``phase_offset[3]`` (clk_ahb)
   * - equivalence, placement, antennas, routing, LVS, levels
     - pass
     - pass
   * - insertion clk_core, clk_h, clk_q (own script)
     - 5.367, 5.173, 5.607 ns
     - 5.369, 4.964, 5.548 ns
   * - skew clk_h, clk_q (own script)
     - 0.76, 1.275 ns
     - 0.697, 1.173 ns
   * - crossing skew clk_core to clk_q (own script)
     - 0.556 ns
     - 0.631 ns
   * - hold buffers
     - 5.37%
     - 5.34%
   * - scan shift, X check
     - pass
     - pass

**The partition's GDS written again.** The top's GDS rule depends on the partition's GDS, which is older than
the partition's rebuilt (and identical) database, so ``make top-final`` streamed the partition again. The new
file differs from the signed-off one only in its stream's date, but sign-off's levels and LVS checks then found
no run of the partition on it (``inside/drx_rx: nothing shows that this macro is clean``). The signed-off GDS was
put back and the top's GDS merged again from it before the LVS and levels run.

Open
----

- The fanout miss: the register move does not yet look at the chosen leaf's load count.
- Chain 1's end on a clk_ahb register.
- The dividers' setup (C4), clk_core insertion, clk_q skew and the crossing skew, all of which follow the common
  latency that the clk_q trunk sets.
- The decks, power and IR drop have not run on top_route_9.
- A partition GDS streamed again from an identical database gets new bytes; the build does not yet keep the
  signed-off file.
