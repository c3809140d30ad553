Layout of the repaired RTL
==========================

The four RTL repairs of 484562e (``runs/rtl_freeze.rst``) change the netlists of both levels, so both were laid out
again from synthesis, at eight threads, in one build folder: rx_route_9 and top_route_21 with the flow of 2d0e2e4.
The same flow also took three changes that the previous layouts had called for: the shift clock stage gives the
test inputs of the clk_link and clk_ahb muxes a buffer of their own beside the clock root's driver, the hand-off
step writes standard SDCs, and the top's DRC leaves out the kit's extra rules.

Partition
---------

rx_route_9's full sign-off (four jobs, beside the top's build, with the committed bench):

::

   FAIL  clocks       14 of 16 items passed, 3517 s
           fail slew/func/typ_1p20V_25C: 175.4 ps (at most 150), u_mixer/g_coil[2].product_i[4]$_DFF_P_/CLK; 2 of 2672 pins over
           fail slew/shift/typ_1p20V_25C: 175.4 ps (at most 150), u_mixer/g_coil[2].product_i[4]$_DFF_P_/CLK; 2 of 2672 pins over
   SIGNOFF FAIL drx_rx (not signed off): 28 passed; failed: clocks

Every other check passed: slack 42 of 42 (setup +0.559 ns, hold +0.045 ns), electrical, DRC (main and extra
rules), LVS 11 of 11, gate-level bench 22 of 22, equivalence, mutants, power 25.12 mW. The two registers hang on
``clknet_5_31_0_clk_h_regs``, a clk_h net whose ``sg13g2_buf_16`` at (303, 539) um drives two leaf buffers and a
dummy load and, 0.9 mm away at (468, 1079) and (481, 1260) um, the two mixer registers: 0.15 pF of wire. The tree
builder leaves a few registers on such trunk nets. The partition's tree stage now moves a register that sits more
than 300 um from the driver of a net that also drives clock buffers to the nearest of those buffers with fewer
than 8 loads (commit 100bfee). On the same placement it moved nine registers, and rx_route_10 then gave:

::

   PASS  slack        42 of 42 items passed, 82 s
   PASS  electrical   19 of 19 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 162 s
   figures: period_ns=6 setup_slack_ns=0.5994 hold_slack_ns=0.038909

Its full sign-off in that clone (four jobs, 05:16 to 06:27) then gave ``SIGNOFF PASS drx_rx: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`` (the lock check has nothing to compare with outside this tree):
DRC with the extra rules, LVS 11 of 11, gate-level bench 22 of 22, power 25.13 mW. The own partition scripts read
insertion 1.691, 1.745, 1.669 ns, skew 0.101, 0.266, 0.253 ns, crossing 0.137 ns, hold buffers 1.40% and
utilization 50.8%. Its views differ from rx_route_9's in the last digits of the arcs, so the top must be built
again on it.

Top
---

top_route_21 (rx_route_9) built from synthesis in 2 h 40 min. The own clock script and flat timing, which now count
the clock root's registers in their domain, read:

.. list-table::
   :header-rows: 1

   * - figure
     - all registers
     - without the 16 root registers
     - target
   * - skew within clk_core, top
     - 4.229 ns
     - 0.000 ns (one register, ``core_reset_n``)
     - 0.8 ns
   * - skew within clk_core, flat
     - 4.325 ns
     - 0.191 ns
     - 0.8 ns
   * - skew at the clk_core to clk_q crossing
     - 3.935 ns (``u_clock_gen/clear`` into ``phase_clear``)
     - 0.248 ns
     - 0.5 ns
   * - insertion clk_core, clk_h, clk_q
     - 4.496, 5.001, 4.786 ns
     -
     - 5.1, 5.6, 5.6 ns
   * - skew clk_h, clk_q, clk_link, clk_ahb
     - 0.471, 0.702, 0.116, 0.072 ns
     -
     - 0.8 ns

The root registers arrive 0.267 to 0.395 ns after the clk_core pin. Hold buffers take 6.12% of the cell area and
the widest channel is 20.64 um. Flat timing met setup and hold in func at slow and fast and in shift at slow.

The typical clock slew at the divider registers, which top_route_20 had missed (153.77 ps), passes: sign-off's
clocks check read 13 of 13 on top_route_21.

What went wrong in the run
--------------------------

The top's ``signoff run`` started at 04:25. At 04:27 a ``make`` of the layout pictures in the same tree found the
partition's tree stage changed (commit 100bfee, landed minutes before) and rebuilt the partition as rx_route_10
(final database, netlist, slow and fast views, LEF from 04:34 to 04:36) and then the top's early stages, until it
was stopped. The top's final database and GDS, and the partition's GDS and typical view, stayed. Sign-off's timing
sessions of the top started from 04:33 to 04:42 and read the new views, and flat timing's shift run at fast read the
new partition netlist, so neither is a record of top_route_21. The run still showed one miss of the top's own:

::

   FAIL  electrical   13 of 19 items passed, 1404 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_covariance/u_r_re/u_macro/A_MEN 0.6214 ns (at most 0.5952), u_covariance/u_r_im/u_macro/A_MEN 0.6211 ns (at most 0.5952)

One ``sg13g2_buf_8`` at (2159, 388) um drives 0.31 pF of wire to the two R memories' A_MEN pins and a register. The
last repair stage's input read 0.65 ns there, but that stage repaired only capacitance and clock pins, and the first
routed repair's long-wire step puts a buffer beside the driver, which does nothing where the driver is already the
strongest buffer. The last repair stage now gives SRAM inputs within 5% of their limit a buffer at the centre of
their pins. Run on top_route_21's shift-mode stage, it inserted ``sram_input0`` at (2317.9, 658.5) um for both
pins (0.649 ns before).

Checks of that run that do not read the partition's views passed: LVS 13 of 13, mutants, structure, equivalence,
bench 17 of 17, placement, antenna, routing, IR drop, grid, power.

Next
----

Build the top on rx_route_10 with the new last repair stage, then a full sign-off of both levels in a tree that
nothing else writes to.

Top on rx_route_10
------------------

top_route_22 was built in the clone of rx_route_10 with the flow of 1c932c3 (floorplan 03:46 to views 06:41, eight
threads, beside the other runs). Its last repair stage found no SRAM input near the limit. The own scripts read:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_22
     - top_route_21
     - target
   * - insertion clk_core, clk_h, clk_q
     - 4.723, 5.156, 5.573 ns
     - 4.496, 5.001, 4.786 ns
     - 5.1, 5.6, 5.6 ns
   * - skew clk_core, top and flat
     - 4.457, 4.673 ns
     - 4.229, 4.325 ns
     - 0.8 ns
   * - skew clk_q, top and flat
     - 1.063, 1.161 ns
     - 0.702 ns, not printed flat
     - 0.8 ns
   * - crossing clk_core to clk_q
     - 4.736 ns
     - 3.935 ns
     - 0.5 ns
   * - flat recovery, func at slow
     - -0.232 ns (TNS -1.950 ns)
     - +0.099 ns
     - 0
   * - flat removal, shift at fast
     - -0.019 ns
     - not counted (mixed partition)
     - 0
   * - hold buffers
     - 6.61%
     - 6.12%
     - under 10%

Within clk_q the covariance's R memories' clock pins arrive at 5.570 to 5.573 ns, 0.18 ns after the latest register
(``u_bank_writer/mtx_wr_data`` at 5.393 ns), and ``u_regs/nco_step[9]`` at 4.509 ns, 0.2 ns before the next sink.
Its full ``signoff run`` (twelve jobs, 06:42 to 07:14) gave ``SIGNOFF FAIL drx_top (not signed off): 28 passed;
failed: slack, record``, with DRC (main rules), LVS 13 of 13, electrical 19 of 19, clocks 13 of 13, gate-level bench
24 of 24, mutants and levels passing:

::

   FAIL  slack        41 of 42 items passed, 764 s
           fail recovery/func/slow_1p08V_125C: -0.2324 ns (at least 0), u_reset_ctrl/core_reset_n$_DFF_P_/Q to u_covariance/s1_entry[0]$_DFF_PN0_/RESET_B; 18 of 993 endpoints miss, by 1.95 ns in all

This is the flat run's recovery miss.

Reset paths and clk_q skew on the routed top
--------------------------------------------

The paths behind top_route_22's misses, read on its sign-off parasitics one corner a session:

- Recovery at slow: every short path runs from ``u_reset_ctrl/core_reset_n`` through three or four delay cells of
  0.6 to 0.9 ns each (``hold22889``, ``u_covariance/hold22890``, ``hold23997``, ``hold23163`` to
  ``s1_entry[0]``), which the tree stage's hold repair put there. The same paths read removal at fast 1.30 to
  1.46 ns over. That repair runs with both corners loaded, where the timer gives a divided clock the slow corner's
  latency up to its gate at the fast corner too, so it bought removal slack that one corner at a time does not need.
- Removal in shift at fast: ``rst_link_n`` into the link reset synchronizer read +0.095 ns on the views and
  -0.019 ns flat. The port's delay counts from the register nearest the mean clk_core arrival, which flat timing
  finds inside a partition, 0.114 ns earlier.
- Skew within clk_q: the R memories' clock pins hang on one buffer behind three leaf trim cells (0.60, 0.31 and
  0.29 ns at slow) and arrived 0.18 ns after the latest register; ``u_regs/nco_step[9]`` sits on a trunk net of
  the register tree, 0.2 ns before the next register.

Two routed repair stages follow the last electrical repair, each reading in sessions of one corner and one mode
and then editing at fast in the functional mode (``flow/drx_top/eco_reset.tcl``, ``flow/drx_top/eco_skew.tcl``):

- ``eco_reset`` makes the delay cell nearest each endpoint under 0.1 ns of recovery slack a ``sg13g2_buf_2``,
  where hold and removal through it keep 0.1 ns at fast in both modes, and puts the smallest delay cell that brings
  a shift removal under 0.15 ns to that margin at its pin. On top_route_22's last repair it chose eight delay cells
  (about 0.50 to 0.64 ns gained each at slow, with 1.25 to 1.46 ns of hold slack through them at fast) and one
  ``sg13g2_dlygate4sd2_1`` at each of the two synchronizer stages. The resizer's buffer removal stopped with
  GRT-0703 on routes read back from the routed database, so the cells keep their nets and change their master.
- ``eco_skew`` makes a trim cell above an SRAM clock pin later than the latest register a buffer, and gives a
  register more than 0.75 ns before the latest one a delay cell at its clock pin, where hold and setup slack keep
  0.1 ns. A first window of 0.70 ns took eight covariance registers 0.000 to 0.016 ns outside it, each for a
  0.2 ns delay cell, after the reset stage's new route had moved the latest clk_q register by 0.023 ns; at 0.75 ns
  the stage changed ``u_covariance/leaf_trim104721567`` (``sg13g2_dlygate4sd1_1``, 0.295 ns) to a buffer and
  put one ``sg13g2_dlygate4sd1_1`` at ``nco_step[9]`` (input hold slack 0.259 ns at fast).

top_route_23 is top_route_22 with the reset stage (flow of 47b70aa); its ``signoff run`` (six jobs) read slack 42 of
42 and passed every check that ended (structure, equivalence, placement, antenna, grid, crossings, bench,
electrical, parasitics, corners, coverage, routing, clocks, sdc, exceptions, power) before it was stopped in DRC to
give its cores to the next run. top_route_24 adds the skew stage (flow of 60e8458), built in a clone of that commit
from top_route_23's reset stage. Its own scripts (``make targets``) read:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_24
     - top_route_22
     - target
   * - insertion clk_core, clk_h, clk_q
     - 4.722, 5.175, 5.414 ns
     - 4.723, 5.156, 5.573 ns
     - 5.1, 5.6, 5.6 ns
   * - skew clk_h, clk_q at the top
     - 0.437, 0.733 ns
     - 0.418, 1.063 ns
     - 0.8 ns
   * - skew clk_h, clk_q flat
     - 0.639, 1.004 ns
     - 0.619, 1.161 ns
     - 0.8 ns
   * - skew clk_core, top and flat
     - 4.457, 4.683 ns
     - 4.457, 4.673 ns
     - 0.8 ns
   * - crossing clk_core to clk_q
     - 4.754 ns
     - 4.736 ns
     - 0.5 ns
   * - flat recovery, func at slow
     - +0.169 ns
     - -0.232 ns
     - 0
   * - flat removal, shift at fast
     - +0.042 ns
     - -0.019 ns
     - 0
   * - hold buffers
     - 6.60%
     - 6.61%
     - under 10%

Flat timing now meets setup and hold in every path group, both modes, both corners (worst setup +0.169 ns,
asynchronous at slow; worst hold +0.032 ns, clk_q at fast and clk_core in shift at fast). The flat skew within
clk_q stays over: the partitions' earliest clk_q registers arrive at 4.410 ns and the top's clk_q tree ends at
5.414 ns, so the top alone meets the target and flat timing does not.

Sign-off of rx_route_10 and top_route_24
----------------------------------------

Both levels ran ``signoff run --record`` in the clone of 60e8458 that built top_route_24, with nothing else
writing to it: the top with eight jobs from 09:16 to 09:57, the partition with four jobs from 09:17 to 10:28. The
top's levels check read rx_route_10's earlier PASS report, copied into the clone before the partition's new run
(the same partition files). The figures went to ``runs/signoff.csv``.

::

   SIGNOFF PASS drx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS drx_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare with outside this tree, and a ``--record`` run writes the figures that the
record check compares. Top: setup +0.169 ns (recovery, func at slow), hold +0.032 ns (fast), 121.47 mW, IR drop
0.12%, DRC with the kit's main rules 0 markers, LVS 13 of 13, gate-level bench 24 of 24, clocks 13 of 13,
electrical 19 of 19. Partition: setup +0.599 ns, hold +0.039 ns, 25.12 mW, IR drop 0.056%, DRC with the extra
rules 0 markers, LVS 11 of 11, gate-level bench 22 of 22.

The generated tables of the specification and the integration notes (clock plan, clock pairs, known risks, pin
map and insertion) were written again from these two layouts in the same clone.
