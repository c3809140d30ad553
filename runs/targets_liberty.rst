The cells' Liberty: the kit's revision against sign-off's
========================================================

The flow (``flow/lib/kit.tcl``, ``flow/lib/synth.tcl``) and the own scripts (``scripts/targets/common.tcl``) read
the standard cells' Liberty from the kit's ``libs.ref`` folder, revision 0.1.4. Sign-off reads the cells' Liberty
in the flow's platform folder, revision 0.1.3. The newer revision gives input pins a range of capacitance (a
minimum and a maximum) where the older gives one value, so the two time the same netlist a little apart, most at
hold. The SRAMs' views are the kit's in both.

How it was found
----------------

The one miss of flat timing that lay on a path with no partition in it (``runs/targets_extraction.rst``: shift
hold at fast, -0.013 ns on top_route_16) was read again with both extractions compared first: the flow's
``final_fast.spef`` and sign-off's fast parasitics of the same layout are equal (capacitance unit 0.88 pF in
both). The remaining difference was the Liberty. The path named in that record was also stale: on top_route_16
``u_link_queue/read_gray[6]`` to ``u_link_queue/u_read_sync/stage1[6]`` reads +0.046 ns, and the worst shift hold
at fast lies on ``u_regs/bus_rdata[3]`` to ``u_ahb_slave/ahb_hrdata[3]``.

Figures
-------

Own flat timing (``make flat-timing``) on top_route_16 with rx_route_7 (the build of commit ae8f6eb), sign-off's
extraction in both columns:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - kit's Liberty 0.1.4
     - sign-off's Liberty 0.1.3
   * - flat hold, shift, fast (worst path ``u_regs/bus_rdata[3]`` to ``u_ahb_slave/ahb_hrdata[3]``)
     - **-0.013 ns**
     - +0.030 ns (sign-off on the same path: +0.0299 ns)
   * - flat hold, shift, slow
     - +0.026 ns
     - +0.076 ns
   * - flat hold, functional, slow: clk_core, clk_h, clk_q
     - +0.063, +0.026, +0.162 ns
     - +0.117, +0.076, +0.228 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - +0.053, +0.030, +0.020 ns
     - +0.056, +0.064, +0.054 ns
   * - flat insertion clk_core, clk_h, clk_q (5.1, 5.6, 5.6 ns)
     - **5.756, 5.733, 5.750 ns**
     - **5.708, 5.690, 5.707 ns**
   * - flat skew clk_q (0.8 ns)
     - **0.927 ns**
     - **0.935 ns**
   * - flat skew clk_core, clk_h; crossing skew
     - not recorded
     - 0.332, 0.553; 0.367 ns

Misses are in bold. With sign-off's Liberty the shift hold miss is gone and the flat figure equals sign-off's to
0.1 ps; flat timing then fails only on flat insertion and on the clk_q skew across both levels.

Fix
---

The own scripts and the flow now read the cells' Liberty from the platform folder, as sign-off does. The flow's
change rebuilds both levels from synthesis; its figures are those of the build that ``make signoff`` makes from
the commit that carries it (``runs/runs.csv``).
