RTL freeze
==========

The RTL is frozen at commit 527feca. From here on a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message and in a run record here.

The freeze follows the first full pass of both levels to GDS and sign-off. The last changes before it, and
what called for them:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - called for by
   * - 7c3888e
     - in test mode the core, link and bus resets follow their ports
     - the scan shift run: shifting through the reset registers cleared 987 top flops and all four
       partitions
   * - 527feca
     - the partition's two timing assertions wait for the first reset
     - the top's gate-level runs in sign-off: from random register states, seed 3 fired the compression's
       phase check at 9 ns in all eleven runs, before any reset

Coverage at the freeze, from ``signoff run --only coverage`` on both levels (also in CI): the top 98.9% of
lines and 98.5% of branches, the partition 100% and 100%, against 90%.

The freeze covers the function. The top's remaining sign-off misses (``signoff/pending``) lie in the layout,
its trees and its constraints, and the next runs work there. The synthesis netlists of both levels were the
same before and after 527feca, which touches simulation-only code.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - the clock generator's restart takes the sequenced core reset (``core_release_n``), not the one that
       follows ``rst_core_n`` in test mode
     - the top's sign-off on top_route_3, clocks check, item ``port_skew/shift/slow_1p08V_125C/clk_core``:
       3.4665 ns against 1.2, ``u_clock_gen/restart_count[2]`` at 0.081 ns against a mean of 3.547 ns. In
       shift the reset port reached the clock generator's registers at the clk_core root, which the clock
       plan keeps ahead of every tree; the dividers are deselected in test mode, so their state does not
       matter there. The functional mode is unchanged, since ``core_rst_n`` equals the sequenced reset while
       ``test_mode`` is 0.
   * - the clock generator registers the core reset release itself (``release_n``, from the reset
       controller's ``release_next``), on the same edge as the reset controller's ``core_reset_n``; the
       divider stop takes that register, and ``stop_request`` keeps only the request
     - the top's sign-off on top_route_10, slack check, item ``setup/func/slow_1p08V_125C``: -0.805 ns from
       ``u_reset_ctrl/core_reset_n`` at the common latency (5.373 ns) to ``u_clock_gen/divider_h`` at the
       clock root (0.331 ns), with ``restart_count[3]`` to ``divider_q`` at -0.040 ns (review case C4). The
       clock generator's registers and the core reset request now run at the root with the dividers, while
       ``core_reset_n``, which clears the core, stays on the balanced tree. A second register of the same
       release in the reset controller would have been merged with ``core_reset_n`` by synthesis, so the
       copy lives in the clock generator. The dividers see the same cycles as before: ``release_n`` equals
       ``core_reset_n`` at every edge, and the stop is ``stop_request | ~release_n | restart | ...`` as it
       was ``~request_n | ~core_reset_n | restart | ...``.
   * - the link queue drops a vector that is being written when the pointers clear (``vector_drop`` is set
       when ``clear_pointers`` meets ``vector_active``), so it is counted as dropped and never queued
     - the link queue's unit bench, case ``link_reset_in_vector`` (``make unit``): a link reset of the minimum
       length (16 clk_link cycles) started 0 to 48 clk_h cycles after a vector's first word let the flush end
       before that vector's header, which then committed the vector over the cleared base with its first words
       missing (``BENCH FAIL 26 errors`` on the RTL before the change). The DRX interface, Resets, asks that
       vectors produced during the flush be dropped and counted, and that queueing resume with the next whole
       vector; the bench now passes every offset.
   * - the divided clocks leave the clock generator as clock gates on clk_core (``u_clk_h_gate``,
       ``u_clk_q_gate``) in place of the test muxes after the dividers, with the enables ``en_h`` and ``en_q``
       driven out through a ``sg13g2_buf_16`` each; the top drives each partition's three clock pins from
       three like gates on one clk_core feed (``u_rx<k>_core_gate``, ``u_rx<k>_h_gate``, ``u_rx<k>_q_gate``);
       the partition's assertions ``phase_on_slow_edge`` and ``frame_off_slow_edge`` read a clk_q toggle in
       place of clk_q's level, and the second is off in the test mode (new ``test_mode`` input of
       ``drx_adc_capture``, read by the assertion only)
     - flat timing of the release build (top_route_14, ``make flat-timing``, review case C1): hold inside the
       partitions -0.633 ns on clk_core and -0.867 ns on clk_h at slow, -0.342 and -0.382 ns at fast, -0.819
       ns in shift at slow, on steps between a partition's clocks whose three pins each had a feed of its own.
       With one feed and three gates (``runs/c1_local_gates.rst``) those misses clear at both corners in both
       modes. A gated clock is high for one clk_core high phase, so the two assertions, which read clk_q's
       level to find its edges, read a toggle instead; the partition's synthesized netlist is unchanged.
   * - ``drx_fir`` takes the clear in the first clk_h cycle of every clk_q cycle in which it is high, not only
       on its rising edge (commit 484562e)
     - the top's bench, run ``+test=sync`` (its last part): a second SYNC, or a SYNC after the release of ``rst_core_n``,
       8 to 11 clk_core edges after the first restart keeps ``phase_clear`` high for two clk_q cycles, since
       the dividers stop again before S + 12 and the next clk_q edge takes the later restart's clear. The NCO
       and CIC counted from the last cycle and the FIR from the first, so every sample after the restart was
       wrong (on the RTL before the change, 32 data mismatches in vectors 0 to 3 at each of the eight cases,
       the first word 0xfcdc0140 where the model gives 0x00cc02ce). The FIR now restarts in each
       cycle, so all three count from the later S.
   * - ``drx_psum_add`` masks ``coil_valid`` and ``psum_valid`` while ``phase_clear`` is high and for two clk_h
       cycles after it (commit 484562e)
     - the top's bench, run ``+test=covariance``: a partition takes ``phase_clear`` into clk_q and its FIR
       restarts a clk_q cycle later, so coil words of the old sample still leave in the clk_h cycles that
       begin at S + 12 and S + 14. They passed the adder's mask, which covered only the captures at S + 10
       and S + 12, and were written into the snapshot buffer while the covariance update read it or while a
       held snapshot waited (before the change, 92 or 93 of 272 R entries wrong at each divider phase, such as
       R_RE[63] at 0x00000c72 where the model gives 0x00000cd1, and 191 of 272 with the update held behind
       W = RV).
   * - ``drx_covariance`` sets ``pending`` on a snapshot only while the covariance is enabled or the update is
       held (commit 484562e)
     - the top's bench, run ``+test=covariance``: with the covariance disabled, ``pending`` was high for one clk_q
       cycle after each snapshot, so an R read in that cycle was answered ERROR and STATUS[2] read 1 (before the
       change, R_RE[51] asked 1444 ns after the last frame of sample 368 answered ERROR, and STATUS read
       0x00000016 44 ns later), where
       the interface note refuses R only while an update runs or the tracker reads R.
   * - ``drx_compress`` gains a ``test_mode`` input, read by ``phase_on_slow_edge`` only, which is off in the
       test mode (commit 484562e)
     - the partition's unit bench, case ``shift`` (``make rx-unit``): in scan shift every gate is open, so clk_h and clk_q are
       clk_core and the assertion failed at once in every partition. The synthesized netlist is not changed by
       this part.
   * - the partition's assertions ``phase_on_slow_edge`` and ``frame_off_slow_edge`` wait for the reset that
       follows the test mode as well as for the first reset: ``reset_seen`` falls when ``test_mode`` rises and is
       set again when ``rst_n`` next falls in the functional mode, or when ``test_mode`` falls while ``rst_n`` is
       low
     - the top's bench, run ``+test=scan_return``: after output sample 21, 2,000 clk_core cycles of scan shift
       and the return to the functional mode, ``phase_on_slow_edge`` failed in ``u_rx0`` at the first clk_h edge
       after ``test_mode`` fell, 2 ns later and well before the core reset could reach the partitions
       (``rst_core_n`` fell 74.1 ns after ``test_mode``). The check compared the phase registers as the shift had
       left them. With only the compression's check changed, ``frame_off_slow_edge`` failed in the same run one
       clk_core cycle later. The synthesized netlists of both levels are the same before and after the change.
