Third floorplan routed and signed off
====================================

This record follows ``runs/top_clock_plan.rst``. It takes the third floorplan and the clock plan through
global and detailed routing, the repair on the routed database and the first sign-off runs. Every stage runs at
eight threads on the partition's routed views. The partition was rebuilt from an empty build folder at the
start. Its full sign-off run again gave SIGNOFF PASS with the figures of rx_route_6 and rx_route_7 (setup
+0.558 ns, hold +0.066 ns, 25.2 mW), so runs/signoff.csv is unchanged. Each run has its row in
``runs/runs.csv``.

Global route overflow
---------------------

The tree stage of top_cts_16 routed globally with congestion allowed left 139 edges of overflow (top_grt_11).
They all lay in one column beside and over the tracker's low vector SRAM::

   Metal3          354759        184542           52.02%             2 /  0 / 32
   Metal5          637078        219166           34.40%             3 /  0 / 107

Most of the nets on those edges are the tracker's own (1,171 of the edges' net entries), then the partial-sum
adder's and the covariance's. The SRAM blocks Metal1 to Metal4, so only Metal5 runs across the band over it,
and the SRAM grid's Metal5 straps take a sixth of that. The kit's global-route adjustment of 0.15 on Metal5
reserved another 15% of the little that is left, while Metal5 over the whole top is only 34% used. The top now
reserves 0.05 of Metal5. A second trial that also lowered Metal3 to 0.45 was not needed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - wire (m)
   * - top_grt_11
     - top_cts_16, Metal5 adjustment 0.15
     - 139
     - 5.41
   * - top_grt_12
     - same tree stage, Metal5 0.05
     - 0
     - 5.03
   * - top_grt_13
     - placed again with Metal5 0.05 (top_place_17, top_cts_17), 30 congestion rounds
     - 3
     - 5.07
   * - top_grt_14
     - same, 100 congestion rounds
     - 0
     - 5.12

Placement with the new adjustment met setup at the slow corner (+0.006 ns, top_place_17).

Repair on the routed database
-----------------------------

``make top-eco`` ran for the first time on the scratch route of top_grt_12. Before repair, the sign-off
extraction read clk_q setup at -1.151 ns and hold at -1.207 ns. Its detailed route then stopped with::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4561.68, 223.44) end=(4561.92, 225.54), layer Metal2 on net net13012

The net is a tie-low at the link queue SRAM's BIST data pin, which the repair never touched, and its stored
path is orthogonal. The router stops on reading back its own wire next to an off-grid SRAM pin. The repair
stage now clears every signal and clock wire after the incremental global route and routes the whole top
again from the guides. On both runs the router then converged to 0 markers before the antenna round.

The repair buffers no net on the routed database. ``repair_timing`` reports ``RSZ-0075 makeBufferedNet
failed`` on every rebuffering move and only resizes. On top_route_5 it took the covariance from -4.058 ns to
-1.781 ns on the old wires. After every wire was routed again the flow read -3.843 ns, and sign-off read
-2.323 ns.

Sign-off on top_route_5
-----------------------

top_route_5 is the layout of record of this floorplan, built by ``make top-final`` at commit 3c6a41e. It has 0
router markers and no antenna violation. The sign-off run left out only the deck checks, which were started in a run
of their own (``--only drc``, own ``--out``).

.. list-table::
   :header-rows: 1

   * - check
     - top_route_3
     - top_route_5
   * - routing
     - 8 supply rail shorts at the partitions' edges
     - passes; the pending shorts row is stale
   * - equiv, rtl
     - pass
     - 11 bank writer registers differ (cause below)
   * - gatesim
     - pass
     - every test fails on the final netlist (matrix word 1 wrong)
   * - setup, functional, slow
     - -0.837 ns, 31 endpoints
     - -2.323 ns, 25 endpoints (partial-sum snapshot into the covariance's ``xr_column``)
   * - hold, functional
     - -1.519 ns at fast
     - -0.107 ns at slow (``scan_in[2]`` to ``u_rx1/scan_in[0]``), -0.051 ns at fast
   * - hold, shift, slow
     - -3.695 ns
     - -2.049 ns, 185 endpoints (bus registers to the covariance SRAM's address)
   * - output hold, shift
     - not listed
     - -1.294 ns at slow on 67 of 75 bus read data ports
   * - removal and recovery
     - -0.550 ns and -1.701 ns
     - pass; the pending removal row is stale
   * - clock slew
     - 584 ps
     - 1,971 ps at typ on 126 pins (cause below)
   * - port skew, shift, clk_core
     - 3.47 ns
     - 1.895 ns (bus registers at 3.64 ns against a mean of 5.53 ns)
   * - electrical, slow
     - 55 slew, 47 capacitance, 22 fanout
     - 89 slew (partition antenna diodes, up to 4.08 ns), 38 capacitance (repair's wire buffers, up to 625 fF), no fanout
   * - power, ir
     - 120.4 mW, 0.42% and 1.08%
     - not run: the workload fails on the final netlist
   * - lvs, grid, placement, antenna, macros, sdc, constrained, exceptions
     - pass
     - pass

The own scripts (``make targets``) on the same layout give clk_core insertion 5.195 ns, clk_h 5.925 ns and
clk_q 6.813 ns at slow, against a common latency of 4.99 ns at the tree stage. Skew is 0.856 ns within clk_h
and 1.414 ns within clk_q, and 6.249 ns at the clk_core to clk_q crossing. Hold buffers take 7.22% of cell area
and the widest channel is 20.64 um.

Causes
------

**Lift across clock gates.** The leaf trim takes a late leaf's input from an earlier tree buffer of the same
clock. It matched buffers by the clock that the timer propagates, and that clock passes through clock gates.
Two leaves of the bank writer were lifted onto the tree under a copy of the tracker's column-file gate. Their 11
registers then loaded only when the tracker's file clock ran, which is what the equivalence check, the RTL
check and every gate-level test found. The same move put a leaf of one covariance gate copy under another copy
of that gate, far from its registers. The lift now takes only a buffer that hangs below the same clock gate as
the leaf, or below none. The gate is found by walking up through buffers and delay cells. The 1,971 ps clock
slew at typ was first put down to the same move, but top_route_6 still has it (see below).

**Estimated against extracted wires.** The placement estimate reads the covariance's worst path far more
optimistically than the sign-off extraction does. On the routed top_route_5, the path from
``u_covariance/product_1[0]`` to ``max_diag[7]`` arrives as follows:

.. list-table::
   :header-rows: 1

   * - parasitics
     - arrival (ns)
   * - placement estimate, kit layer RC
     - 27.79
   * - same, capacitance x 1.12, vias 20 ohm
     - 29.32
   * - same, capacitance x 1.4, vias 20 ohm
     - 32.87
   * - sign-off extraction, slow
     - 33.06

The path has about 30 stages of one- and two-drive cells over the pocket. Repair before routing sees 5 ns of
slack that the routed wires take back, and the repair after routing can only resize. The stages before routing
need wire estimates correlated with the sign-off extraction.

**Core reset.** On the scratch layout (top_route_4), recovery missed by 0.664 ns at 153 covariance and bank
writer registers. Hold repair had put delay cells into the core reset's buffer tree to meet removal at fast,
and each then drove up to 171 fF (1.38 ns at slow). Removal at fast comes from the clock balance itself. It
brings clk_core to the common latency with seven ``dlygate4sd3`` cells (4.77 ns at slow, 1.82 ns at fast),
while the divided trees are buffers and wire. At fast the clk_core registers therefore run about 0.6 ns ahead
of the divided ones. top_route_5 passes recovery and removal, but the structure is the same.

**Shift mode.** The repair on the routed database times the functional mode only. In shift, the bus
registers take clk_core through the clk_ahb test mux at 3.64 ns, against a mean of 5.53 ns. The test clock taps
were sized on estimated wires, where the clk_q test mux's output load was lower. Routed, that mux drives 0.39
to 0.54 pF with 1.2 to 1.7 ns of slew.

**Electrical.** The partitions' antenna diodes sit at the far ends of nets into the partitions, which the flow
places before global route. The repair's wire buffers on long routed nets drive up to 625 fF.

Sign-off on top_route_6
-----------------------

top_route_6 is built by ``make top-final`` at commit a5743e0, with the corrected lift from the tree stage on
(top_cts_18, top_grt_15, top_eco_4). Global route had no overflow, the router 0 markers and the antenna
check nothing. The sign-off run again left out the deck checks.

.. list-table::
   :header-rows: 1

   * - check
     - top_route_5
     - top_route_6
   * - equiv, gatesim
     - 11 registers differ, every test fails
     - pass
   * - power, ir
     - not run (workload failed)
     - pass, 121.6 mW, static drop 0.12% on VDD and VSS
   * - setup, functional, slow
     - -2.323 ns, 25 endpoints
     - -1.413 ns, 15 endpoints (the clk_h divider's scan data input from the covariance, and the dividers)
   * - hold, functional
     - -0.107 ns at slow, -0.051 ns at fast
     - -0.062 ns at slow (``scan_in[2]`` to ``u_rx1/scan_in[0]``), fast passes
   * - hold, shift, slow
     - -2.049 ns, 185 endpoints
     - -1.774 ns, 178 endpoints (bus registers to the register file)
   * - output hold, shift, slow
     - -1.294 ns
     - -1.185 ns on 67 of 75 bus read data ports
   * - clock slew, typ
     - 1,971 ps on 126 pins
     - 1,979 ps on 120 pins
   * - port skew, shift, clk_core
     - 1.895 ns
     - 1.786 ns
   * - electrical, slow
     - 89 slew, 38 capacitance
     - 84 slew, 33 capacitance
   * - routing, antenna, grid, placement, macros, lvs, sdc, constrained, exceptions, crossings, bench, coverage,
       mutants, levels, goals
     - pass (routing and the other listed checks)
     - pass

The own scripts on top_route_6 give clk_core insertion 5.231 ns, clk_h 5.828 ns and clk_q 6.718 ns at slow,
skew 0.670 ns within clk_h (now inside 0.8 ns) and 1.454 ns within clk_q, and 6.069 ns at the clk_core to clk_q
crossing. Hold buffers take 6.86% of cell area.

The clock slew at typ stays on covariance registers whose leaf buffer takes one of the leaf trim's delay
cells at its input. The slow and fast corners pass the same pins, and we have not traced why typ alone reads
about 2 ns there.

Open
----

- A deck run on top_route_5, whose floorplan and rows top_route_6 shares, had not ended after 2 h 43 min when
  this record was written. The decks have not run on top_route_6.
- Correlated wire estimates before routing, a timed core reset distribution, the clock balance's corner
  spread, shift repair on the routed database and the partition antenna diodes are not done.
- The flow's timing is not yet tabled against sign-off per clock and corner. The flow reports with the scan
  enable free, and sign-off holds it at 0.
