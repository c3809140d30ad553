The routed views' extraction
============================

Each level's routed timing views (``drx_rx_final_<corner>.lib``, handed off and read by the top's flow) are
written by ``flow/lib/views.tcl``, one corner a session. That script extracted the routed database once with the
kit's rules at nominal, without the kit's via resistances and without the corner's capacitance scaling, and wrote
every corner's view from it. Sign-off, the flow's final stage and the own scripts extract with the via resistances
and scale capacitance by 1.12 at slow and 0.88 at fast (``flow/lib/extract.tcl``). So the views read wires lighter
than sign-off does, most at slow.

How it was found
----------------

The README listed a gap of 0.24 ns between the top's timing on the views and flat timing at the ADC inputs' slow
hold, with its cause not isolated, and the last repair stage of the top took 0.35 ns of margin there
(``flow/drx_top/eco_last.tcl``). A probe wrote the partition's views of rx_route_7 (the build of commit ae8f6eb)
both ways and compared them arc by arc.

Figures
-------

New view (sign-off's extraction) minus old view (nominal), rx_route_7:

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - ``adc*_data`` hold constraint
     - +0.218 to +0.270 ns (setup -0.22 to -0.27 ns)
     - +0.11 to +0.13 ns
   * - ``adc*_frame`` hold constraint
     - +0.202 ns
     - not recorded
   * - ``coil_data`` clock to output
     - +0.43 to +0.86 ns
     - +0.2 to +0.48 ns (outputs)
   * - ``coil_index`` clock to output
     - +0.66 to +1.31 ns
     - as above
   * - ``psum_*`` clock to output
     - +0.42 to +0.69 ns
     - as above
   * - ``scan_out`` clock to output
     - +1.10 to +1.22 ns
     - as above
   * - ``cfg_nco_step`` hold constraint
     - +0.07 to +0.37 ns
     - not recorded
   * - ``mtx_wr_*`` hold constraint
     - -0.58 to +0.24 ns
     - not recorded

Flat timing of the partition alone reads ``coil_index[1]`` at 2.49 ns at slow with a 0.02 pF load; the old view
gave about 1.63 ns and the new one about 2.31 ns. The old views were optimistic for the partition's outputs by up
to about 0.9 ns at slow, and for the ADC inputs' hold by up to 0.27 ns.

The top's timing on the views, top_route_16 with the cells' Liberty that sign-off reads (``runs/targets_liberty.rst``),
old views against new:

.. list-table::
   :header-rows: 1

   * - figure
     - old views
     - new views
     - flat timing
   * - slow hold clk_core (worst: ``u_rx2/adc_data[11]`` with the new views)
     - +0.285 ns
     - +0.133 ns
     - +0.117 ns
   * - slow setup clk_h
     - +1.498 ns
     - +1.067 ns
     - 
   * - slow asynchronous setup
     - +0.278 ns
     - +0.274 ns
     - 
   * - fast setup clk_h, clk_q
     - +3.765, +3.575 ns
     - +3.651, +3.500 ns
     - 
   * - fast hold, every clock
     - equal
     - equal
     - 

The gap at the ADC hold falls from 0.168 ns to 0.016 ns. Every figure still passes with the corrected views: the
top of top_route_16 was signed off flat, which the views' error could not reach, but its flow repaired against
views that read the partitions' outputs early.

Fix
---

``flow/lib/views.tcl`` now extracts with ``extract_corners`` (``flow/lib/extract.tcl``), as sign-off does, and the
view rules of the Makefile depend on that file. The last repair's ADC margin falls from 0.35 ns to 0.1 ns: the
corrected views leave 0.016 ns to flat timing, and 0.1 ns keeps about the hold delay that top_route_16 signed off
with. The build of the commit that carries the change is in ``runs/runs.csv``.
