Antenna diodes and clock-path slew
==================================

Two faults of top_route_26 and rx_route_10 that sign-off's checks do not show: nets whose metal, summed over the
layers, stands above the kit's antenna ratio once the metal and gates inside the partitions and SRAMs are counted,
and clock pins over the SDC's 0.2 ns limit on clock paths (``set_max_transition 0.2 -clock_path``). This record
covers the flow's repairs (``flow/lib/antenna_diodes.tcl``, ``flow/lib/clock_slew.tcl``), the own checks that
measure both (``make antenna-strict``, ``make electrical``) and the layouts that the flow now gives, rx_route_12 and
top_route_27.

Causes
------

- Antennas. A partition's abstract carries no antenna areas, and the router's check at each level sees neither the
  metal of the level above on a port nor an SRAM's own wire behind its pins. The top's diode beside each partition
  input counts in the kit's rules only where the metal up to the layer in question joins it to the gate: a diode
  that the top's route joins through a higher metal than the one that reaches the pin does not guard that layer.
- Clock slew. The resizer's repairs and the timer's check report leave clock nets alone, and on the partition
  placed with rx_route_10's flow ``report_check_types -max_slew`` listed no clock pin at all while the clk_q root
  buffer's input read 0.49 ns on the placement estimate against the SDC's 0.2. The tree builder left long clock wires:
  the partition's clock ports drove their root buffers across 0.8 to 1.3 mm, and trunk buffers drove clk_h leaves
  0.5 to 0.65 mm away; the top's trunks ran up to 1.25 mm, and in shift its test clock taps hung on 2.5 mm wires
  from the root.

Repairs
-------

- Diodes (grt stage, ``flow/lib/global_route.tcl``, after the last repair that moves a port's loads): a diode beside
  each gate that an input port drives, so that the router joins the two on the lowest metals, and beside each SRAM
  signal input, just outside the SRAM's halo. Slew is repaired once more with the diodes on their nets: on
  rx_route_11 a hold delay cell drove an SRAM data pin and its diode at 0.61 ns against the SRAM's 0.6 at slow. The
  router's own antenna repair put nine diodes on one rx_route_11 net (three gates in three rounds), twelve loads
  against the fanout limit of 8; on a net over the limit only its diode nearest each gate is now kept.
- Repeaters (tree stages): a clock net with input pins over the limit on the placement estimate takes a buffer
  halfway from its driver to each group of its far pins (the farthest pin and those within 200 um of it); pins
  within 40 um of the driver stay on it, and where all of them are that close a buffer driver takes the next size
  and a port a sg13g2_buf_16 beside it. Rounds go on until no pin is over. The partition aims at 0.2 ns (its
  estimate read the clk_q root at 0.49 ns where the extraction read 0.22); the top, whose estimate is scaled to the
  sign-off extraction, at 0.17 ns, before the tree balance (which then counts the repeaters) and after the trims.
  The top's clk_core port net and root net stay as the clock plan builds them in the tree session: on a trial of
  top_route_27's tree stage a repeater on the port net took the balance's clk_core delay cells onto two partitions'
  feeds (their pins at 13 ns). The shift session repairs the root net once the test muxes' inputs have their own
  buffers, before and after its test clock taps.
- Two faults of the repair were found on rx_route_11's tree stage and mended before rx_route_12: read only after the
  next estimate, a new repeater's loads kept their slews from before it, so that each round placed a repeater that
  no pin needed (21 where 10 sufficed); and the legalizer run between rounds had the same effect.

Own checks
----------

- ``make electrical`` (``scripts/targets/electrical.tcl``): each routed level in both modes at slow, typical and
  fast, with the sign-off extraction; the timer's report for Liberty's slew, capacitance and fanout limits, and the
  SDC's clock-path limit read from the SDC's text and held at every clock pin of a limited clock. Seen to fail on
  the placed partition under a 0.01 ns clock-path limit (``make electrical-faults``, in CI).
- ``make antenna-strict`` (``scripts/antenna/strict.sh``): the kit's antenna deck edited at run time so that a
  diode counts for a layer only where the metal up to that layer joins it, and with the deck's relief for nets with
  a diode off, on each level's GDS with the metal and gates inside its macros. A marker above 220, 10% over the
  deck's ratio of 200, or one without a ratio fails the check; markers from 200 to 220 are listed with their ratios.
  Seen to fail on a gate joined to a 100 um2 Metal1 plate (ratio 502.6) and to pass the same gate with an n+ diode
  on the plate (``make antenna-faults``, in CI).

Partition: rx_route_12
----------------------

rx_route_12 is the partition from its tree stage with the flow of 73b92d3 (eight threads, about 05:18 to the views at
05:30, in the main line's build folder). 11 repeaters in two rounds, 95 port diodes and 459 SRAM diodes. Its full
``signoff run --record`` (four jobs, 05:33 to 06:42): ``SIGNOFF PASS drx_rx: 29 passed``, setup +0.497 ns, hold
+0.042 ns, 25.24 mW, IR 0.054%, DRC with the extra rules, LVS 11 of 11, gate-level bench 24 of 24.

- ``make electrical``: every run passes, no pin over any slew, capacitance or fanout limit, func and shift, at slow,
  typical and fast.
- ``make antenna-strict`` (two threads, 05:33 to 05:40): no marker above 220; one net over the deck's 200, net4422
  at the input of ``fanout4377`` (a sg13g2_buf_1 of the CIC's fanout tree inside the partition), at 200.7 from
  Metal4 up (Ant.b_Metal4 to Ant.b_TopMetal2, two gate shapes each), with one of the router's diodes on it. rx_route_11
  gave no marker at all.
- Own clock and area scripts (``make targets``' partition part): insertion 1.790, 1.869, 1.767 ns, skew 0.151,
  0.351, 0.264 ns, crossing 0.146 ns, hold buffers 1.50%, utilization 51.1%.

Top: top_route_27
-----------------

top_route_27 is the top on rx_route_12 with the flow of this record, built in the main line's build folder from
placement (06:14). Its tree stage placed 72 repeaters before the balance and 5 after the trims, and the shift session
23 before and 2 after its test clock taps (common latency 4.81 ns after the balance). Three of its first four tree
stages stopped in the leaf trim (repaired: the lift re-estimates). Its global route stage placed 132 port and 1,228
SRAM diodes and took 2 of the router's diodes off nets over the fanout limit; three runs of its route stage then
stopped in the router's antenna repair, whose new diode name already stood after that pruning (repaired: the
router's diodes are numbered again on reading, ``flow/drx_top/route.tcl``). The fourth routed to 0 markers
(08:05 to 08:38) and inserted 5 diodes.

Probes of the route stage's database, with the sign-off extraction at slow that the first routed repair stage wrote
before changing anything:

- ``scripts/targets/electrical.tcl``, func and shift at slow: 12 clock pins over 0.2 ns in each mode:
  ``u_covariance/u_r_re/delaybuf_28_clk_q/A`` 0.325, ``clkbuf_leaf_2_clk_q/A`` 0.307, ``delaybuf_7_clk_h/A`` 0.284,
  ``clock_repeater6620662/A`` 0.282, ``clkbuf_leaf_74_clk_q_regs/A`` 0.252, ``delaybuf_88_clk_q/A`` 0.252, the R
  memory ``u_r_im``'s A_CLK and B_CLK 0.236 and 0.237, ``u_covariance/u_r_im/delaybuf_15_clk_q/A`` 0.234,
  ``u_covariance/u_r_re/delaybuf_20_clk_q/A`` 0.224, ``clock_trim_repeater221154/A`` 0.209, ``delaybuf_89_clk_q/A``
  0.207 ns; the clock gate leaf ``clkbuf_0_u_psum_add/g_snap[2].gated_clk`` at 10 loads against 8; and 28 data slew,
  11 capacitance and 7 fanout misses, which the routed repair stages exist to mend.
- The strict antenna deck on a GDS streamed from the same database (three threads, about 30 minutes): no marker at
  any partition input, where top_route_26 had its faults; the partition's net4422 at 200.7, as on rx_route_12; and
  one top net above 220: ``coil_data[75]``, from ``u_rx2``'s output to a hold delay cell of the partial-sum adder,
  at 330.9 from Metal4 up, with the tree stage's diode (``partition_antenna415``) on the net, beside the gate that
  the hold repair had put behind the delay cell.

The routed repair stages (``eco`` to ``eco_balance``) ran from 08:30 to 15:34, with a stop between ``eco_last`` and
``eco_reset`` (the session ended; ``make`` took it up again at ``eco_reset``). Probe of ``eco_last``'s database
(sign-off extraction at slow, ``scripts/targets/electrical.tcl`` and a script that names each pin's driver and
routed wire): the data slew and capacitance misses were gone, and the same 12 clock pins were over 0.2 ns in both modes, each at the end
of a buf_8 or buf_16 whose routed wire ran 750 to 1,320 um, up to seven times the distance between its pins
(``u_covariance/u_r_re/delaynet_27_clk_q``: 182 um apart, 1,321 um of wire, 1.18 kOhm and 0.22 pF). Five nets
were over the fanout limit, two of them clock nets with eight gates each: one had two of the router's diodes beside
each of two gates, the other one beside each of two.

Routed limits stage
-------------------

``flow/drx_top/eco_limits.tcl`` runs after ``eco_balance``: the clock pins over 0.18 ns (the SDC's 0.2 less 0.02 ns
for the new route) are read in shift at slow, then in func at slow, where the stage

- takes off a router diode that stands within 5 um of another diode beside the same gate on a net over the fanout
  limit, and numbers the router's diodes again;
- gives the far half of the loads of a net still over the limit to a copy of its driver on the same input nets (a
  clock buffer and its copy at half its size), or, where an input net is full, a data net's far half to a buffer;
- puts a sg13g2_buf_8 halfway along the routed wire (read from the database's wire, shortest path from the driver
  to the farthest pin over the limit) in front of each group of pins over the limit;
- puts a diode beside each gate that a partition output drives and that has none within 5 um;
- routes the changed nets again (``eco_close``), writes its database, and reads the clock pins over 0.2 ns again.

On top_route_27: 17 clock pins over 0.18 ns in shift, the same in func (three ``u_psum_add/snap_words`` registers
behind ``eco_skew``'s delay cells at up to 0.310 ns besides the twelve above); 4 router diodes taken off; 9 nets
split (7 copies, one of them the clock gate leaf, and 2 buffers; the ``clk_core`` port net at 9 loads is left, since
a port has no fanout limit in the timer); 15 repeaters; 203 diodes, each beside a hold delay cell of the partial-sum
adder on a partition output. After its route: no clock pin over 0.2 ns in func at slow. Setup at slow before and
after: clk_core +0.731 and +0.712 ns, clk_q +1.537 and +1.678 ns.

Three runs of the stage did not give the layout, and each fault is mended in the stage: the first stopped in the
router's antenna repair on a diode name that already stood after the removal (the diodes are now numbered again);
the second wrote its database after the closing extraction, which takes the router's patches off (the routing check
then read about 30,000 markers), and its copy of the clock gate leaf's buf_16 doubled the gate's load (0.442 ns at
the gate's output buffer); the third named a copy's new net like the cell, and sign-off's netlist reading refused
it.

Results on top_route_27
-----------------------

The fourth run of ``eco_limits`` (18:07 to 18:36), then ``eco_drc`` (one marker, on ``u_tracker/row[3]``, routed
again to none) and the finish. The finish's session was started with the repair step's ``CORNERS=slow`` left in its
environment and stopped at its report after writing the database, DEF, netlist and the typical and slow SPEF; its
fast SPEF was written again from the typical one with the extraction's 0.88 scale, as ``flow/lib/extract.tcl``
writes it, and the views and GDS were made from those outputs (19:11 to 19:13).

- ``make electrical`` (top, both modes, slow, typical and fast): every run passes, no pin over any slew,
  capacitance or fanout limit, clock paths included.
- Sign-off, ``signoff run --record`` (eight jobs): the antenna check fails on one net,
  ``psum_re[56]`` (``u_rx2``'s output into the partial-sum adder's hold delay cell ``hold23613``) at 244.88 on
  Metal3 against 200. ``eco_limits`` put a diode beside that cell (``partition_antenna_eco121``), and its route's
  antenna repair left the net over the ratio after three rounds (11, 2 and 1 diodes inserted; 1 net left); the stage
  does not stop on such a net. The run ended ``SIGNOFF FAIL drx_top (not signed off): 29 passed; failed: antenna`` (19:15 to about 19:56): setup +0.712 ns, hold +0.006 ns, 122.12 mW, DRC with the main rules, LVS 13 of 13, IR drop, electrical 19 of 19, clocks 13 of 13 and gate-level bench 24 of 24 passed. Its figures are the drx_top rows of ``runs/signoff.csv``.
- ``make antenna-strict`` (top, four threads): one marker above 220 and the check fails: ``psum_re[56]`` at ``hold23613`` (248.7 from Metal3 up, Ant.b_Metal3 to Ant.b_TopMetal2, two gate shapes), the net that sign-off fails. Listed from 200 to 220: two gates inside the R memory ``u_r_im`` (211.4 and 219.0 from Metal3 up), gates at (2940.62, 320.29) and (2959.34, 354.10) um among the partial-sum adder's hold delay cells on partition outputs (202.2 and 201.1 from Metal4 up), and the partition's net4422 (200.7), as on rx_route_12. ``coil_data[75]`` (330.9 on the route stage) has no marker. The same run on the GDS of ``eco_limits``' third run, whose route is the same, gave the same markers.
- ``make targets`` and ``make flat-timing`` (top_route_27 with rx_route_12, sign-off extraction): flat setup and hold
  met in every path group, both modes, both corners (worst setup +0.712 ns, clk_core in func at slow; worst hold
  +0.006 ns, clk_q in func and clk_core in shift, at fast); hold buffers 6.15%, channels 20.64 um. The clock targets
  are worse than top_route_26's: insertion at the top 4.755, 5.781 and 5.827 ns for clk_core, clk_h and clk_q
  (limits 5.1 and 5.6; top_route_26: 4.722, 5.175, 5.278), skew within clk_h 0.815 ns and within clk_q 1.216 ns at
  the top (flat 1.247 and 1.314 ns) against 0.8, flat insertion of clk_core 5.163 ns against 5.1; skew within
  clk_core 4.547 ns at the top and 4.956 flat, and at the crossing 4.947 ns, from the clock root registers as on
  top_route_26 (without them 0.000, 0.494 and 0.332 ns). Before ``eco_limits`` the balance stage read the top's clk_q
  sinks from 4.634 to 5.719 ns (the R memory ``u_r_re``'s clock pins the latest) and found no trim change within its
  margins. Which of the flow's changes moved the arrivals has not been analysed.

What is open: the antenna repair of ``psum_re[56]`` and sign-off of the top; the clock insertion and skew that the
top lost against top_route_26.
