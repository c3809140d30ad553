Wire estimate, tree buffers and both modes on the routed top
============================================================

This record follows ``runs/top_closure.rst``. It takes the causes that the sign-off run on top_route_6 left
(wire estimates lighter than the extraction, far clock leaves, the shift mode unrepaired after routing) into the
flow, and adds three that the runs of this record found: rebuffer chains, the timer's mix of two loaded corners
in the divided clocks, and the partition pins' wire that the partition's view leaves out. Every stage runs at
eight threads on the partition's routed views (rx_route_6), from the third floorplan.

Causes and fixes
----------------

**Wire estimate.** The top's layer capacitance is now the platform's times 1.4 at slow, 1.25 at typ and 1.1 at
fast, with 20 ohm vias (4 and 2.2 ohm on the top vias), which matched the sign-off extraction on the covariance's
worst path of top_route_5 (``runs/top_closure.rst``). Placement then read setup at -0.260 ns (top_place_18)
where the platform's values had read +0.006 ns (top_place_17). Read at the new values, the old tree stage
top_cts_17 has clk_q setup at -3.246 ns and insertion 7.14 ns.

**Far clock leaves.** The 1,979 ps of clock slew at typ on top_route_6 is at covariance registers whose leaf
buffer stood 600 to 740 um away at the pocket's mouth, with 1.02 pF of wire. Sign-off limits clock slew at typ
only, so slow and fast show nothing there. Listing every clock net of the tree stage with a load more than
250 um from its driver found the same on the clk_q and clk_h trees (up to 1,340 um) and on the gate subtrees in
the pocket. The tree stage now moves each tree buffer to the centre of its loads, the lowest level first, and
leaves only a tree's first buffer below a test mux, the root or a port where it is (1,009 buffers, 91.5 mm in
all). The clk_q test mux drove 484 fF over 1,100 um at 1.53 ns of slew. A buffer beside each test mux now
takes that wire.

**Rebuffer chains.** On top_cts_19 the setup repair left 44 one-drive rebuffer cells in one chain between
``u_clock_gen/sync_delayed`` and ``restart_count[0]``, 5.7 ns of delay and clk_core setup at -3.26 ns. With the
chains of six or more taken out again (59 cells in 2 chains) the path met and no hold miss came back on it
(top_cts_20, clk_core -0.965 ns).

**Long nets into the partitions.** The 84 slew misses at the partitions' antenna diodes on top_route_6 are at
configuration nets that one repair buffer drove over 2.7 mm to all four partitions (0.71 pF, 5.1 ns at the far
partition). The tree stage's design repairs now bound a driver's wire at 1 mm.

**Two corners in one session.** The flow's final report on top_route_6 read clk_q setup at -2.080 ns and hold at
-1.434 ns, where sign-off read -0.575 and +0.058 ns. clk_core, clk_ahb and clk_link agreed within 0.1 ns. A
session with the slow corner alone read clk_q at -0.90 ns on the same SPEF. With slow and fast loaded, the timer
mixes them in the divided clocks' latency. The routed repair now runs one corner a session: design and setup at
slow, then hold at fast, then the shift mode, whose only clock is clk_core. The tree and global route stages
still load both corners.

**Partition pin wire.** Flat timing of top_route_6 missed hold inside ``u_rx0`` by 1.369 ns, from
``frame_core[46]`` (clk_core) to ``frame_data[46]`` (clk_q). The partition's clk_q pin arrived 1.6 ns after
its clk_core pin: the last of the top's delay cells on the clk_q feed, a ``dlygate4sd1``, drove the partition's
internal wire to its first clock buffer, 0.19 pF that the partition's view does not carry, with 1.22 ns of slew
and 1.03 ns of delay. The delay cells of a partition pin now go ahead of its feed's last buffer, which keeps
driving the pin.

**Shift mode after routing.** A stage of its own on the routed top reads the shift constraints with the sign-off
extraction, brings each test mux tree's registers to the mean arrival of the top's registers with delay cells at
the mux's test input, and repairs hold. Tried on top_route_6's routed database, it added 3 delay cells at the
clk_link and clk_ahb taps each (the bus registers from 3.88 to 5.64 ns against a mean of 5.76 ns), 61 hold
buffers, and routed to 0 markers; the flow's shift hold went from -0.905 to +0.022 ns.

**Incremental global route.** The global route stage of top_cts_20 stopped in ``repair_timing`` with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (255, 151) usage=65535 limit=3400

an underflowed edge count under incremental global routing. The top's stage now repairs on the scaled placement
estimate and routes the whole top globally again after the repair, at the stage's 100 congestion rounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - top_place_18
     - wire estimate scaled to the extraction
     - setup -0.260 ns at the estimate
   * - top_cts_19, top_grt_16
     - tree buffers to their loads, test mux buffers
     - clk_q setup -1.406 ns and insertion 6.64 ns at the estimate; clk_core -3.005 ns from a rebuffer chain.
       The global route stage stopped when its script was edited during the run.
   * - top_cts_20, top_grt_17
     - rebuffer chains taken out, 1 mm wire bound
     - clk_core -0.965 ns, clk_h -0.790 ns, clk_q -1.402 ns at the estimate; global route stopped with GRT-0228
   * - top_cts_21
     - partition pins driven by their feed's last buffer
     - clk_h -0.672 ns, clk_q -1.628 ns at the estimate
   * - top_grt_18
     - repair on the scaled estimate, global route again after it
     - no overflow, 4.86 m of wire
   * - top_route_7
     - routed, then the repair one corner a session, each routed again
     - 0 router markers and no antenna violation after each of the three repairs

top_route_7 is built by ``make top-final`` at commit f3f3029 (the tree stage top_cts_21, global route
top_grt_18). Its routed repair changed 10 cells at slow (the setup misses left are the dividers', which sizing
cannot reach), 85 at fast for hold, and in the shift session added 8 delay cells at the clk_h, clk_link and
clk_ahb test taps and 51 hold buffers. The shift session read a mean arrival of 4.85 ns over the top's
registers, against 5.76 ns on top_route_6.

Sign-off and own scripts
------------------------

Sign-off ran every check but the decks on top_route_7. A second run of the slack, crossing, clock, electrical
and record checks with the pending list below found nothing outside it.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
     - top_route_7
   * - setup, functional, slow
     - -1.413 ns, 15 endpoints
     - -0.769 ns, 4 endpoints (paths into the dividers, C4)
   * - hold, functional, slow
     - -0.062 ns, 1 endpoint
     - -0.756 ns, 62 endpoints (ADC inputs into the partitions, one scan step into the tracker)
   * - hold and output hold, shift
     - -1.774 ns and -1.185 ns
     - pass
   * - port skew, shift, clk_core
     - 1.786 ns
     - 0.855 ns (limit 1.2)
   * - clock slew, typ
     - 1,979 ps on 120 pins
     - 383 ps on 25 pins
   * - slew and capacitance misses, slow
     - 84 and 33
     - 27 and 0
   * - crossings
     - pass
     - two chain ends on crossing sources
   * - insertion clk_core, clk_h, clk_q (own script)
     - 5.231, 5.828, 6.718 ns
     - 5.364, 5.171, 5.585 ns
   * - skew clk_h, clk_q (own script)
     - 0.670, 1.454 ns
     - 0.760, 1.249 ns
   * - hold buffers
     - 6.86%
     - 5.22%
   * - flat setup at slow, clk_core and clk_q
     - -1.081, -0.363 ns
     - -0.781, -0.730 ns
   * - flat hold at slow, clk_core and clk_q
     - -0.203, -1.369 ns
     - -0.776, -0.773 ns
   * - flat recovery at slow
     - -0.678 ns
     - +0.063 ns
   * - flat shift hold, slow and fast
     - -1.680, -0.999 ns
     - -0.528, -0.319 ns
   * - power
     - 121.6 mW
     - 121.3 mW

Equivalence, the RTL match, the gate-level bench, LVS, routing, antennas, the grid, IR drop (static) and
placement pass on top_route_7 as on top_route_6. ``make scan-sim`` passes (8 chains, 15,185 flops) and
``make xcheck`` passes.

The own script's crossing skew fell from 6.069 to 0.566 ns mostly because the new placement's chains no longer
step from the covariance into ``divider_h``. The only clk_core to clk_q register paths left at the top start at
``u_clock_gen/reset_delayed``.

The deck run on top_route_6 ended after 3 h 10 min with 862 rules passed and 0 markers outside the partitions
and SRAMs. The 762 well and Metal1 markers of top_route_3 are gone with the row halos. The deck run on
top_route_7 started at the end of the run and had not ended when this was written.

Open
----

- Hold at slow. The routed hold repair ran at fast alone and missed the slow corner's hold on 60 ADC inputs into
  the partitions and a scan step from the link queue into the tracker. The slow session now repairs hold too, but no layout has been built with
  it.
- Crossings. Two chains end on crossing sources (``read_gray[1]`` and ``bus_wdata``), which then drive a scan
  output port. The stitching now keeps such registers off the chain ends, also not yet in a built layout.
- The dividers' setup (C4), and hold between the partition's clocks in flat timing (C1). The new feed ends took
  the worst such path at slow from -1.369 ns (clk_core to clk_q) to -0.573 ns (clk_h to clk_q), and
  clk_core to clk_q to -0.015 ns.
- The flow's last report still loads both corners, so its clk_h and clk_q figures stay about 1 ns off
  sign-off's (``runs/top_correlation.rst``); the tree and global route stages load both corners too.
- Slew on the covariance's high-fanout nets and at the covariance SRAMs' B_MEN pins.

top_route_8
-----------

top_route_8 takes top_route_7's routed database through the routed repair again with hold repaired at slow in
the slow session too (commit 015571a, 76 endpoints, 165 hold buffers). Sign-off on it, every check but the
decks, passes hold in both modes at every corner (+0.046 ns), and reads setup at -0.748 ns at the same 4 divider
endpoints. The clock slew (397 ps at typ on 25 pins), slew (27 pins at slow) and crossing misses stay as on
top_route_7. The own scripts read insertion 5.367, 5.173 and 5.607 ns (clk_q 7 ps over its limit, against
5.585 ns on top_route_7), clk_q skew 1.275 ns, crossing skew 0.556 ns and 5.37% hold buffers. Flat timing reads
hold between a partition's clocks at -0.556 ns at slow and -0.327 ns at fast. The decks have not run on it.
top_route_8 is the layout of record.
