Top closure, fifth round: the clock root, chain segments by clock, and the last electrical repair
==============================================================================================

This round takes the two slack misses of top_route_10 at their causes: the setup into the dividers (review case
C4) and the hold of a clk_link to clk_q scan step. Every stage runs at eight threads on the partition's routed
views. The partition was rebuilt from its floorplan, since the scan stitching script is one of its inputs, and
its ``final.odb`` came out identical to the signed-off one (sha256 5bac9ad0bc82...), so its signed-off GDS
stands.

Causes and fixes
----------------

**The dividers' inputs (C4).** On top_route_10 sign-off read::

    fail setup/func/slow_1p08V_125C: -0.80454 ns (at least 0), u_reset_ctrl/core_reset_n$_DFF_P_/Q
      to u_clock_gen/divider_h$_SDFFE_PP0N_/D; 4 of 9683 endpoints miss

The launching registers sat at the common latency L (5.37 ns there) and the dividers at the root (0.33 ns), so
the path had one clk_core period less L. Three tree-stage attempts had not lowered L (fourth round). The fix
takes L out of these paths instead. The clock generator's registers (SYNC capture, restart count, ``clear``)
and the core reset request (its synchronizer and stop age) now run on the root with the dividers, clocked by two
buffers beside the root buffer. They are plain flops off the scan chains, since a chain step between the root and
the trees would need a hold delay of about L in both modes. The register that clears the core, ``core_reset_n``,
stays on the balanced tree, so its release is still timed against balanced clocks. The dividers need the same
release, and a second register of it in the reset controller was merged into ``core_reset_n`` by synthesis, so
the clock generator now registers the release itself (``release_n``, RTL change in ``runs/rtl_freeze.rst``).
Two paths leave the root, each into one register, and hold repair delays each by about L. A first version that
also put ``core_reset_n`` on the root was stopped at the tree stage: a common delay chain at the reset net's root
could not meet removal at fast (-3.47 ns with no chain, -2.15 ns with four cells) before recovery at slow fell to
0.78 ns, since the reset tree spreads its arrivals over several nanoseconds.

**The scan step's hold.** The step from ``u_link_queue/entry_data[88]`` (clk_link, about 0.4 ns at fast) into a
tracker register's scan input (clk_q, about 2.1 ns) needed 1.6 ns of hold delay in the functional mode, where
the two timers differ by a few tens of picoseconds. The stitching now keeps the clk_link flops (195) in one
segment between two clk_h flops and the clk_ahb flops (97) in one between two clk_q flops. Those are the pairs
whose crossings the SDC bounds with ``set_max_delay`` and no hold, so no step into or out of the link and bus
clocks needs a hold delay. The floorplan check now judges every chain step against this, and on top_route_10's
placement it fails, naming the step above among six.

**The scan inputs in the functional mode.** With the clk_core registers at the root, the mean arrival that the
scan ports count from moved to the root, and the functional mode timed the scan inputs into the partitions'
chains with a hold delay of about L and a setup window of about 2 ns. In that mode ``scan_en`` is 0, so the
SDC now cuts the scan inputs, with the reason written beside the exception, and the shift mode times them.
Sign-off's crossing check lists them as scheme ``other``, not verified. The SYNC capture and the request's first
stage are listed as ``[[timing.offset]]`` registers, since in shift every input counts from the mean over all
registers, about L after the root.

**The last electrical misses.** The first full routing of this round (top_route_12a) passed slack but left three
register outputs at up to 309.1 fF against 300 fF at slow, and a ``u_psum_add`` register behind an 850 um clock
wire at 180.82 ps of clock slew at typical against 150. Both came from the hold repairs after the electrical
repair. A last scripted stage on the routed database (``flow/drx_top/eco_last.tcl``) now sizes every driver over
its capacitance limit up one step and puts a buffer beside a register that is alone at the end of a clock wire
over the limit. It sized up three drivers and buffered one clock pin. The shift repair also renames a net that shares an
instance's name (the root's two leaf nets), since SPEF reads such a net back as that instance's pins and the
net went unannotated.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - top_cts_26
     - the clock root with ``core_reset_n`` on it and a delay chain at the core reset net's root
     - stopped at the tree stage: removal and recovery cannot both be met by a common chain (figures above)
   * - top_place_21, top_cts_27, top_grt_21
     - the clock root without ``core_reset_n``, ``release_n`` in the clock generator, chain segments by clock
     - clk_core setup +0.83 ns after the tree stage (L = 5.69 ns before the balance, set by the top's clk_q
       registers as before)
   * - top_route_12a
     - routed and repaired through the shift mode (commit f0e5dad)
     - sign-off ``--only``: setup +0.767 ns, hold +0.046 ns; fails capacitance (3 pins), clock slew (1 pin), the
       shift port skew of two root registers and the scan inputs as unlisted crossings
   * - top_route_12
     - top_route_12a with the last electrical stage, the offset and crossing entries
     - layout of record; sign-off below

Sign-off and own scripts
------------------------

The full sign-off run on top_route_12 (``signoff run signoff/drx_top.toml -j 10 --record``, 3 h 19 min, most of
it the decks) passes every check but levels::

    SIGNOFF FAIL drx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    fail drx_rx: build/signoff/drx_rx/report.json says PASS, but changed since: rtl/drx_clock_gen.sv,
      rtl/drx_reset_ctrl.sv, rtl/drx_top.sv

The partition contains none of those files and rebuilt to the same database, but its report is older than them,
so its full run must be repeated; that was not done in this round for time, and the item is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_10
     - top_route_12
   * - setup, worst of both modes and corners
     - -0.805 ns, 4 endpoints (C4)
     - +0.738 ns
   * - hold, worst of both modes and corners
     - -0.002 ns, 1 endpoint (scan step)
     - +0.048 ns (shift, fast)
   * - crossings, clocks, electrical, decks, LVS, gate-level bench
     - pass
     - pass (decks 0 markers)
   * - power, IR drop VDD / VSS
     - 121.5 mW, 0.11% / 0.10%
     - 121.6 mW, 0.09% / 0.13%
   * - insertion clk_core, clk_h, clk_q (own script)
     - 5.371, 5.119, 5.616 ns
     - 5.688, 5.598, 5.831 ns
   * - skew clk_h, clk_q (own script)
     - 0.771, 1.197 ns
     - 0.563, 1.348 ns
   * - crossing skew clk_core to clk_q (own script)
     - 0.537 ns
     - 0.956 ns (a scan step from ``core_reset_n``)
   * - hold buffers
     - 5.33%
     - 5.33%
   * - flat timing
     - setup -0.822 ns, hold -0.588 ns at slow
     - setup passes, hold -0.745 ns at slow (C1)
   * - scan shift, X check
     - pass
     - pass (15,170 flops on 8 chains)

The common latency rose from 5.36 to 5.69 ns with this placement, so the own insertion and skew targets read
worse; they no longer touch sign-off's slack.

Open
----

- The partition's full sign-off run on the new RTL, for the levels check.
- Insertion, clk_q skew and crossing skew (own targets), which follow the common latency.
- Flat timing hold (C1).
- A link reset of the minimum length inside a vector's writes can deliver that vector with stale words; the
  link queue's unit bench holds the case as a known miss, and the RTL fix is not made.
