Top closure, fourth round: chain ends by clock domain, the leaf's load count, and the clk_q latency
===================================================================================================

This round takes the two open sign-off items of top_route_9 that have a local cause, the chain end on a clk_ahb
register and the fanout of the leaf that took a far register, and measures where the common latency comes from,
which the dividers' setup (review case C4) follows. Every stage runs at eight threads on the partition's routed
views. The partition was rebuilt from its floorplan, since the scan stitching script is one of its inputs too;
its ``final.odb`` came out identical to the signed-off one (sha256 5bac9ad0bc82...), and its signed-off GDS
stands.

Causes and fixes
----------------

**Chain ends by clock domain.** top_route_9 ended scan chain 1 on ``u_ahb_slave/phase_offset[3]``, a clk_ahb
register that no crossing names, and sign-off's crossing check read it as a crossing into ``scan_out[1]``, which is
timed on clk_core. The stitching now also keeps off a chain's end every register of a clock that the level names
in ``scan_end_barred_clocks`` (clk_ahb and clk_link at the top), taken from the SDC's clocks by
``all_registers -clock`` in the placement session: 97 clk_ahb and 196 clk_link registers.

**The leaf's load count.** The routed repair moved a bank writer register that hung on a clk_q trunk net 1.15 mm
from its driver onto the nearest leaf buffer, which already drove eight pins: sign-off's fanout check then read 9
against 8. The move now takes the nearest buffer on that net whose output drives fewer than eight pins, and leaves
the register where it is if there is none.

**Where the common latency comes from (C4).** The tree stage balances every group of sinks to the latest group's
mean arrival at the slow corner. Before that balance, on top_cts_22 and again on top_cts_23:

.. list-table::
   :header-rows: 1

   * - group
     - mean arrival at slow, ns
   * - top's clk_q registers
     - 5.356
   * - top's clk_h registers
     - 4.475
   * - partitions' clk_h registers (pin plus view), u_rx0 to u_rx3
     - 4.58, 4.07, 4.10, 4.63
   * - partitions' clk_q registers
     - 4.54, 4.03, 4.06, 4.60
   * - partitions' clk_core registers
     - 2.63, 2.13, 2.14, 2.67

So the top's clk_q registers set the common latency, 0.73 ns after the next group. Timed with the slow extraction
of top_route_9 (one corner loaded), their clock path runs from the test mux's output (1.52 ns) through the mux's
drive buffer and then nine ``delaybuf`` cells of the tree builder (``sg13g2_buf_16``, 1.41 ns together) before the
tree's first level at 3.34 ns. The tree builder inserts such cells to bring a clock's register tree to the
latency of its macro tree, whose 82 sinks on clk_q are the clock gates with their clones and the SRAMs' clock
pins: the gates' clock pins
arrive at 3.10 to 4.08 ns (covariance), 3.63 to 3.83 ns (partial-sum snapshots) and 3.61 to 4.57 ns (tracker),
and their registers at 4.78 to 5.19 ns (mean 4.93), the free registers at 4.53 to 5.70 ns (mean 4.99). The
gated branches, spread with the tracker and the covariance over about 3 mm of the band, are the latest, and the
free tree is delayed to meet them.

We tried two tree stages on top_place_20 and stopped each after the balance:

- With the macro tree's clusters bounded to 300 um (``-macro_clustering_size 4 -macro_clustering_max_diameter
  300``, top_cts_24), the top's clk_q registers came to 5.322 ns before the balance, against 5.356 ns.
- With the tree builder's delay buffers turned off (``-delay_buffer_derate 0``, top_cts_25), nothing changed:
  5.356 ns, and 77 ``delaybuf`` cells as before. At that stage, on placement estimates, the gates' clock pins
  arrive at 3.93 to 4.86 ns (covariance), 3.52 to 3.71 ns (partial-sum snapshots) and 4.42 to 5.37 ns (tracker).

So the delay cells are, as far as these two runs show, the tree builder's answer to the gated branches, which come late
because the tracker's and the covariance's gate clones are spread over the band and reached by one macro tree.
Lowering the common latency needs those gates nearer their root, by a designed trunk to the gate clones or by
gates placed closer together. Neither was tried in this round.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - top_place_20, top_cts_23, top_grt_20
     - chain ends off every clk_ahb and clk_link register (commit 2f06d2f)
     - the same placement and tree figures as top_place_19 and top_cts_22 (54,472 cells after the tree stage)
   * - top_cts_24
     - top_place_20's tree stage with the macro tree's clusters bounded to 300 um (not committed)
     - common latency 5.322 ns before the balance, against 5.356; stopped after the balance
   * - top_cts_25
     - top_place_20's tree stage with ``-delay_buffer_derate 0`` (not committed)
     - common latency 5.356 ns before the balance and 77 delay buffers, as without it; stopped after the balance
   * - top_route_10
     - routed, then the routed repair with the leaf's load count (commit 2f06d2f, built in 1 h 55 min from
       the partition's floorplan)
     - the far register went to a leaf 991 um away; 24 long wires repaired; 0 router markers
   * - top_route_11
     - top_route_10's routed database repaired again with a copy of the nearest full leaf beside the far
       register, and hold at fast with 0.05 ns of margin (branch commit 5763bc3, not merged)
     - clk_q insertion 5.595 ns, but sign-off hold -0.014 ns and setup -0.828 ns, both worse than top_route_10
   * - signoff_top_route_10
     - ``signoff run signoff/drx_top.toml`` at nine jobs, every check
     - see below
   * - signoff_top_route_11
     - every check but the decks, the bench, coverage and mutants (``--only``)
     - slack fails (the hold below and C4), 23 other checks pass

Sign-off and own scripts
------------------------

The full sign-off run on top_route_10 (2 h 58 min, most of it the decks) fails on slack and on the pending
rows that it made stale, since crossings, electrical and the decks (0 markers) now pass::

    SIGNOFF FAIL drx_top (not signed off): 26 passed; failed: crossings, drc, slack, electrical; open: record

With those rows removed, ``--only slack,crossings,electrical,clocks`` gives 3 passed and slack open. Its lines
for the two slack misses::

    fail hold/func/fast_1p32V_m40C: -0.002194 ns (at least 0), u_link_queue/entry_data[88]$_DFF_PN0_/Q
      to u_tracker/column_file[63]$_DFF_P_/SCD; 1 of 9589 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.80454 ns (at least 0), u_reset_ctrl/core_reset_n$_DFF_P_/Q
      to u_clock_gen/divider_h$_SDFFE_PP0N_/D; 4 of 9683 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_9
     - top_route_10
     - top_route_11
   * - setup, functional, slow
     - -0.776 ns, 4 endpoints
     - -0.805 ns, the same 4 (C4)
     - -0.828 ns, the same 4
   * - hold, both modes, all corners
     - +0.042 ns
     - -0.002 ns at 1 endpoint (fast, functional)
     - -0.014 ns at the same endpoint
   * - crossings
     - chain 1 ends on a clk_ahb register
     - pass
     - pass
   * - fanout, slew, capacitance
     - 1 leaf at 9 against 8
     - pass
     - pass
   * - clocks, equivalence, placement, antennas, routing, grid, LVS, levels, gate-level bench, power, IR drop
     - pass where run
     - pass
     - pass
   * - insertion clk_core, clk_h, clk_q (own script)
     - 5.369, 4.964, 5.548 ns
     - 5.371, 5.119, 5.616 ns
     - 5.371, 5.140, 5.595 ns
   * - skew clk_h, clk_q (own script)
     - 0.697, 1.173 ns
     - 0.771, 1.197 ns
     - 0.790, 1.175 ns
   * - crossing skew clk_core to clk_q (own script)
     - 0.631 ns
     - 0.537 ns
     - 0.551 ns
   * - hold buffers
     - 5.34%
     - 5.33%
     - 5.36%
   * - scan shift, X check
     - pass
     - pass
     - scan shift pass

We keep top_route_10 as the layout of record, since its full sign-off run ran every check, and its hold miss
and setup are the smaller ones. The copy of a full leaf works (clk_q insertion back under its limit) and should
return in the next routed repair, but without the larger hold margin.

**The scan hop's hold.** The one hold miss is a scan path in the functional mode, from a clk_link register of
the link queue into a tracker register's scan input on clk_q. The routed hold repair put six delay cells on it
and read +0.034 ns, sign-off -0.002 ns. With a margin of 0.05 ns the flow read +0.051 ns and sign-off
-0.014 ns, so the gap is not in the hold buffers' estimated wires but in how the two timers treat this
cross-clock hop. Keeping every chain segment inside one clock group (the core's clocks apart from clk_link
and clk_ahb) removes such hops; it changes placement and was not done in this round.

Open
----

- The dividers' setup (C4), clk_core insertion, clk_q skew and the crossing skew, which follow the common
  latency. The gated branches are the cause, as measured above.
- The scan hop's hold at fast, -0.002 ns.
- clk_q insertion 0.016 ns over its limit on top_route_10, which the copy of the leaf cures.
- Flat timing (C1), unchanged in kind.
