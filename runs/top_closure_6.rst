Top closure, sixth round: the link queue fix and the partition's new report
===========================================================================

This round changes the RTL once, in the link queue, and rebuilds the top from synthesis at eight threads. The
partition contains none of the changed files, so its layout stands (rx_route_7), but its sign-off report names
every RTL file and was run again on the new RTL for the top's levels check.

Causes and fixes
----------------

**Link reset inside a vector.** A link reset of the minimum length (16 clk_link cycles) that starts during a
vector's writes let the flush end before that vector's header, and the header then committed the vector over the
cleared base with its first words missing. The link queue's unit bench sweeps the reset over a vector's writes
(case ``link_reset_in_vector``) and failed with 26 errors. The queue now sets ``vector_drop`` when the pointers
clear under an active vector, so that vector is dropped and counted, and queueing resumes with the next whole
vector, as the DRX interface, Resets, asks. The case passes at every offset, and the unit benches now run in CI
as ``make unit``. Entry in ``runs/rtl_freeze.rst``.

**The partition's report.** ``signoff run signoff/drx_rx.toml`` on the new RTL::

    SIGNOFF PASS drx_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the recorded figures unchanged (setup +0.558 ns, hold +0.066 ns, 25.25 mW). A run on the old RTL gave the
same verdict and served the full run of top_route_12 below.

**A capacitance miss made by the last repair.** top_route_13a, the first routing, passed slack, clocks and
crossings at sign-off but failed one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_covariance/s1_entry[1]$_DFF_PN0_/Q 305.1 fF (at most 300)

The last electrical stage (``flow/drx_top/eco_last.tcl``) had sized up one buffer nearby, and its incremental
route then lengthened this register's output wire from 0.257 to 0.268 pF nominal (SPEF of the stage's input
against the final one), which took it from 293 to 305 fF at slow. A first change that repeated the sizing pass
until nothing was over did not catch it, since the sizing alone changes no wire; that run was stopped before
its final stage. The stage now sizes up every driver within 5% of its limit, judged on the slow extraction with 5%
added. On top_route_13 it sized three cells (two buffers and ``s1_entry[1]``), and sign-off's electrical
check passes.

**Flow against sign-off.** ``make correlation`` now times the routed top one corner a session with the flow's
extraction, and compares setup and hold per clock at slow, typical and fast with sign-off's reports. The old
comparison read the flow's last report, which loads both corners, and was up to 1 ns off on clk_h and clk_q.
Every row lies within 2% of its period on top_route_12 and top_route_13 (``runs/top_correlation.rst``). The
flow reads a little worse everywhere: it reads the kit's cell views, whose pin capacitances are ranges, where
sign-off reads the flow platform's copy with one value a pin; with that copy swapped in, the flow matched
sign-off within 1 ps on top_route_12.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - top_place_22, top_cts_28, top_grt_22
     - the link queue fix (commit a921cfa), the rest as top_route_12
     - 39,142 logic cells after synthesis; setup -0.044 ns after the tree stage; no overflow at global route
   * - top_route_13a
     - routed and repaired through the last stage
     - sign-off ``--only``: setup +0.839 ns, hold +0.044 ns; one register output at 305.1 fF against 300
   * - top_route_13
     - top_route_13a's routed repair with the 5% capacitance margin in the last stage (commit 8c48d60)
     - sign-off ``--only`` placement, crossings, antenna, electrical, parasitics, slack, routing, clocks: all
       pass, setup +0.841 ns, hold +0.044 ns; the full run below

Sign-off and own scripts
------------------------

The full run on top_route_13 (``signoff run signoff/drx_top.toml -j 10 --record`` at commit 8c48d60) passed every
check but levels in 2 h 58 min, the decks (0 markers), LVS, equivalence, the gate-level bench, power (122.6 mW)
and IR drop among them::

    SIGNOFF FAIL drx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    fail pending/drx_rx: nothing fails under the pending row drx_top:levels:drx_rx: remove the row

It started with that row still in the pending list (below), which is now removed; the run must be repeated for
the verdict. The full run on top_route_12
with the partition's new report (``-j 4 --record`` at commit b4ec569, the RTL before the link queue fix, 2 h 44
min) passed every check but one::

    SIGNOFF FAIL drx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    fail pending/drx_rx: nothing fails under the pending row drx_top:levels:drx_rx: remove the row

The partition's new report passed the levels check itself, and sign-off fails a pending row that nothing fails
under. The row was removed, but sign-off reads the pending list as a run starts, and the full run on top_route_13
had started with it, so that run will fail levels the same way. A second full run on top_route_13 with the
row removed was started in its own folder and stopped after ten minutes, since its decks could not end within
this round.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_12
     - top_route_13
   * - setup, worst of both modes and corners
     - +0.738 ns
     - +0.841 ns
   * - hold, worst of both modes and corners
     - +0.048 ns (shift, fast)
     - +0.044 ns
   * - insertion clk_core, clk_h, clk_q (own script)
     - 5.688, 5.598, 5.831 ns
     - 5.374, 5.498, 5.372 ns
   * - skew clk_h, clk_q (own script)
     - 0.563, 1.348 ns
     - 0.772, 1.058 ns
   * - crossing skew clk_core to clk_q (own script)
     - 0.956 ns
     - 0.913 ns (the scan step from ``core_reset_n``)
   * - hold buffers
     - 5.33%
     - 5.94%
   * - flat timing
     - hold -0.745 ns at slow, -0.375 ns at fast
     - hold -0.861 ns at slow, -0.380 ns at fast (C1)
   * - scan shift, X check
     - pass
     - pass (15,170 flops on 8 chains)

The common latency fell from 5.69 to 5.37 ns with this build, so clk_q insertion now meets its target.

Flat hold inside the partitions (C1)
------------------------------------

Flat timing of top_route_13 misses hold at 705 endpoints at slow in the functional mode, and all but three lie
inside the partitions: scan inputs of chain steps between the partition's clocks (down to -0.86 ns) and 206
functional inputs, most of them the FIR's memory write data (down to -0.59 ns). The partition's own run times
its three clock ports as ideal and simultaneous. At the top, each pin has its own feed of about 4 ns at slow, and
two effects add up:

.. list-table::
   :header-rows: 1

   * - partition
     - clk_core late / early (ns)
     - clk_h late / early (ns)
     - clk_q late / early (ns)
   * - u_rx0
     - 4.013 / 3.592
     - 4.253 / 3.767
     - 3.824 / 3.373
   * - u_rx1
     - 4.116 / 3.689
     - 4.323 / 3.832
     - 3.907 / 3.451
   * - u_rx2
     - 4.289 / 3.845
     - 4.649 / 4.126
     - 3.988 / 3.523
   * - u_rx3
     - 4.024 / 3.603
     - 4.125 / 3.652
     - 3.624 / 3.194

The late arrivals at one partition's pins differ by up to 0.66 ns, and each early arrival lies 0.42 to 0.52 ns
below the late one (the 5% derate on the unshared feed). A step from clk_q to clk_h inside u_rx2 therefore sees
1.13 ns at slow (0.43 ns at fast) that the partition's run does not. The fix needs both levels: the top must meet
each partition's pins within a window, and the partition's constraints must hold its crossings against that
window plus the early-late spread, after which the partition is hardened again. Arrivals are from an sta
session on the final netlists and SPEF of both levels, in the functional mode, at the first cell behind each pin.

Open
----

- Insertion of clk_core (5.374 ns against 5.1), clk_q skew and crossing skew (own targets), which follow the
  common latency and the gated branches.
- Flat timing hold (C1), above.
