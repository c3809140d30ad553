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

Top: top_route_27, unfinished
-----------------------------

top_route_27 is the top on rx_route_12 with the flow of this record, built in the main line's build folder from
placement (06:14). Its tree stage placed 72 repeaters before the balance and 5 after the trims, and the shift session
23 before and 2 after its test clock taps (common latency 4.81 ns after the balance). Three of its first four tree
stages stopped in the leaf trim (repaired: the lift re-estimates). Its global route stage placed 132 port and 1,228
SRAM diodes and took 2 of the router's diodes off nets over the fanout limit; three runs of its route stage then
stopped in the router's antenna repair, whose new diode name already stood after that pruning (repaired: the
router's diodes are numbered again on reading, ``flow/drx_top/route.tcl``). The fourth routed to 0 markers
(08:05 to 08:38) and inserted 5 diodes. The routed repair stages were running when the record was written.

Probes of the route stage's database, with the sign-off extraction at slow that the first routed repair stage wrote
before changing anything:

- ``scripts/targets/electrical.tcl``, func and shift at slow: 12 clock pins over 0.2 ns in each mode:
  ``u_covariance/u_r_re/delaybuf_28_clk_q/A`` 0.325, ``clkbuf_leaf_2_clk_q/A`` 0.307, ``delaybuf_7_clk_h/A`` 0.284,
  ``clock_repeater6620662/A`` 0.282, ``clkbuf_leaf_74_clk_q_regs/A`` 0.252, ``delaybuf_88_clk_q/A`` 0.252, the R
  memory ``u_r_im``'s A_CLK and B_CLK 0.236 and 0.237, ``u_covariance/u_r_im/delaybuf_15_clk_q/A`` 0.234,
  ``u_covariance/u_r_re/delaybuf_20_clk_q/A`` 0.224, ``clock_trim_repeater221154/A`` 0.209, ``delaybuf_89_clk_q/A``
  0.207 ns; the clock gate leaf ``clkbuf_0_u_psum_add/g_snap[2].gated_clk`` at 10 loads against 8; and 28 data slew,
  11 capacitance and 7 fanout misses, which the routed repair stages exist to mend. A first reading of the script
  stopped on the fanout report's line without a slack, and the script now reads it.
- The strict antenna deck on a GDS streamed from the same database (three threads, about 30 minutes): no marker at
  any partition input, where top_route_26 had its faults; the partition's net4422 at 200.7, as on rx_route_12; and
  one top net above 220: ``coil_data[75]``, from ``u_rx2``'s output to a hold delay cell of the partial-sum adder,
  at 330.9 from Metal4 up, with the tree stage's diode (``partition_antenna415``) on the net. The diodes beside the
  gates that a partition output drives are placed in the tree stage, ahead of the global route stage's repairs, and
  the deck counts the partition's output driver only where the partition's own metal joins it to the pin below the
  layer in question.

What is open: the top's routed repair stages, its finish and sign-off; a repair for clock pins that the route stage
leaves over 0.2 ns (none of the routed stages checks the SDC's clock-path limit); the partition-output diodes after
the global route stage's repairs.
