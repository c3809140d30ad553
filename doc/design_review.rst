Design review
=============

The design plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show. A second reading of the plan and the requirements gave six more cases
(R1 to R6), found by reasoning alone, with nothing run. Each fault below is
fixed in the specification unless its row says it is open, and is covered by
a testbench run, an assertion or a flow run. Testbench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Coil words leave a partition on clk_h for one clk_h cycle, so a clk_q
       register sees each word or misses it depending on the FIR schedule,
       and every snapshot can be stale. A one-cycle clk_core pulse of
       ``phase_clear`` is seen by clk_q in one phase of four.
     - serious
     - A snapshot buffer on clk_h in the pocket is handed to clk_q by a
       toggle held for 1,024 clk_q cycles. Rules are given for every
       fast-to-slow and slow-to-fast transfer. ``phase_clear`` is launched
       from a balanced clk_q register.
     - ``workload`` (R against the model over every snapshot), ``sync`` (SYNC
       at each divider phase), RTL assertion that fast-to-slow strobes hold
       a whole slow period
   * - DR2
     - After reset R is zero, W = RV = 0 and a zero matrix is swapped in for
       good. With one snapshot, R has rank 1 and most columns collapse.
     - serious
     - V starts as the default matrix, the first step waits for at least 16
       folded snapshots, and a column under the norm floor restarts from a
       unit vector (see R1).
     - ``workload`` (V against the model after each step), ``deadcoil``
   * - DR3
     - The FIR delay line is an SRAM that reset cannot clear, so sample 0
       reads unwritten words and an unknown value reaches R for good.
     - serious
     - A write sweep clears the delay line after reset, and settling lasts
       until the filters hold only new data. No sample is valid and no
       snapshot is taken while settling, and a sweep also clears R.
     - gate simulation from random memory contents and all ones, the
       four-state simulation, ``rst_core`` (first vector after reset against
       the model)
   * - DR4
     - ``rst_core_n`` did not reach clk_link or clk_ahb. A cleared write
       pointer made the link side send 1,015 stale words, and an AHB access
       in flight got OKAY after reset.
     - serious
     - ``rst_core_n`` is synchronized into clk_link and clk_ahb, the queue
       is flushed by a handshake on a vector boundary (see R5), and accesses
       are answered ERROR while the core is in reset.
     - ``rst_core`` (mid-traffic, minimum length, link word outstanding,
       AHB access in flight, access in the first cycle after)
   * - DR5
     - ``rst_ahb_n`` cleared the address and data of a write already handed
       to clk_q, so the register took 0 or a mix of bits.
     - serious
     - Four-phase handshake. The address, write-data and read-data
       registers have no reset and change only while no request is
       outstanding.
     - ``rst_ahb`` (reset in each cycle of a write and a read handshake)
   * - DR6
     - With the SYNC flop and dividers at the clk_core root, no placement of
       ``phase_clear`` and the reset release met the skew limits of 0.8 ns
       within a domain and 0.5 ns at crossings.
     - serious
     - The clock generator is the root-clocked part and sends a single
       clear into a balanced clk_q register. Reset registers are balanced.
       Skew is reported per domain over every register, the generator's
       included, and per clock pair.
     - skew script on the routed top, flat timing, ``sync``
   * - DR7
     - The tracker cycle count ignored single-port write-backs and operand
       reads. Counted in port cycles, it was 2,900 to 3,900 of 4,096.
     - minor
     - The column being reduced is held in a register file, and the budget
       is restated.
     - ``bench_max_tracker_step_cycles`` at most 4,096 (``workload``)
   * - DR8
     - A step read R across a covariance update, so W mixed two estimates at
       a point set by the start time.
     - minor
     - The update that falls due while W = RV reads R waits until it ends,
       so a step reads exactly one R.
     - ``workload`` (V bit-exact against the model)
   * - DR9
     - A 32-bit R with the product's LSB rounds small steps to zero and
       saturates early.
     - minor
     - Product shift s and weight exponent k are set by register. The
       saturation and the usable range are given in the specification.
     - ``workload`` and ``deadcoil`` at their levels, and a covariance unit
       test over several s and k
   * - DR10
     - A write pointer published once per vector changes three Gray bits at
       once.
     - minor
     - The pointer is published one word per clk_h cycle after the vector
       is written.
     - ``overflow`` with random link stall
   * - DR11
     - The default matrix could not be in both banks before the first
       vector.
     - minor
     - No vector is queued until both banks of every partition hold it.
     - ``rst_core``, ``workload`` (first vector)
   * - DR12
     - SRAM address hold is 1.0 ns only at 0.2 ns clock slew. The PDK's
       fast SRAM views are at -55 C.
     - minor
     - Clock slew at the macro clock pins is held to 0.2 ns in the SDC, and
       the temperature is stated.
     - sign-off timing at both corners
   * - DR13
     - The rule "SRAMs keep R0 or MX" contradicts the mirrored partitions.
     - minor
     - The rule is stated in each level's own coordinates.
     - CI floorplan check on both levels

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A dead coil among coils 0 to 7 gives a zero column of W for good. The
       column kept e5, every swap was suppressed and coils 8 to 15 never
       reached the link.
     - serious
     - A weak column restarts from the next unit vector, is written as zero,
       and the swap goes on.
     - ``deadcoil``
   * - R2
     - ``rst_core_n`` during a vector that the link had started left it
       short, or filled with stale words.
     - serious
     - The writer publishes a vector only when all nine words are written,
       and the link side starts only whole vectors.
     - ``rst_core``
   * - R3
     - SYNC in mid-stream left about three arbitrary CIC outputs and mixed
       NCO phases in samples sent as valid and folded into R.
     - serious
     - Settling restarts at ``phase_clear``, and CIC state is cleared with
       it. A vector cut short is dropped.
     - ``sync``
   * - R4
     - An AHB address phase in the cycles after ``rst_ahb_n`` is released
       could be lost and answered OKAY.
     - serious
     - The address phase is recorded in a register that this reset does not
       clear, and the slave waits until the release and then answers ERROR.
     - ``early``
   * - R5
     - Queue pointers cleared asynchronously reach the other side through
       separate synchronizers, so the link side can start a stale vector.
     - serious
     - The pointers are not cleared asynchronously. A flush handshake
       stops both sides and clears them together.
     - ``rst_core``, ``rst_link``
   * - R6
     - An asynchronous ``rst_core_n`` 0.3 ns after a clk_h edge cleared the
       queue's write address inside the macro's hold time and cut a clk_h
       pulse short.
     - serious
     - The assertion is synchronized to clk_core, the divided clocks stop
       low, and only then is the core cleared.
     - ``rst_core``; static timing of the reset register

Changes after the review
------------------------

Two changes to the plan were made after the review to fix DR8 without a
schedule-dependent model. The covariance update that falls due while the
tracker reads R waits, and a step runs after every fourth snapshot, so that
steps come exactly 4,096 clk_q cycles apart. Neither change has been
reviewed independently yet.

Clock plan and third floorplan
------------------------------

The clock plan and the floorplan with the tracker's SRAMs under the pocket
were reviewed as given in the specification, by a reviewer who read only
the requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Each partition's three clock pins are fed by chains of their own, so
       that only the root buffer is common to them. With 5% OCV on about
       2.4 ns of unshared path, flat hold on the partition's internal
       clk_core to clk_q and clk_q to clk_h crossings loses about 0.24 ns
       at slow and 0.13 ns at fast, against the partition's own hold margin
       of 0.066 ns.
     - serious
     - Fixed by the second attempt at the end of this entry (top_route_16).
       The first reading was that the partition's constraints need a hold
       margin between its three clocks, or a latency window per pin that
       the top meets, and the partition must then be hardened again. On top_route_6, flat hold
       inside partition 0 read -1.369 ns at slow and -0.585 ns at fast,
       partly because a delay cell drove the partition's internal clock
       wire, which its view leaves out. With each pin driven by the last
       buffer of its feed (top_route_8), the worst hold reads -0.556 ns at
       slow (clk_h to clk_q) and -0.327 ns at fast, still more than the
       estimate above. On top_route_13, 705 endpoints miss hold flat at
       slow in the functional mode, all but three inside the partitions:
       the scan inputs of steps between the partition's clocks (down to
       -0.86 ns) and 206 functional inputs, most of them the FIR's memory
       write data (down to -0.59 ns). The late arrivals at one
       partition's three pins differ by up to 0.66 ns (u_rx2: clk_core
       4.29, clk_h 4.65, clk_q 3.99 ns at slow), and the early arrival
       at each pin lies 0.42 to 0.52 ns below the late one, so a step
       from clk_q to clk_h inside u_rx2 sees 1.13 ns that the
       partition's own run does not. Both parts need work: the top must
       meet each partition's pins within a window, and the partition's
       constraints must hold its crossings against that window plus the
       early-late spread, with the partition hardened again. A margin of
       the whole slow-corner need in the partition's constraints cleared
       flat hold but broke the partition's recovery and setup
       (``runs/c1_partition_margin.rst``). On the release build
       (top_route_14) flat hold reads -0.867 ns at slow and -0.382 ns at
       fast. A second attempt drives each partition's three pins by three
       like clk_core gates on one feed, so that only the gate and the
       buffer after it are unshared (top_route_15, on a branch beside the
       release, ``runs/c1_local_gates.rst``): flat hold inside the
       partitions then passes at both corners in both modes, and one ADC
       input misses by 0.050 ns at slow. top_route_16 is that layout with
       the last repair stage taking the ADC inputs' hold at slow with
       0.35 ns for the partition's own tree: every functional hold and
       every hold inside the partitions passes flat at both corners, and
       sign-off passes. The partition's layout is unchanged (rx_route_7).
       One top path in shift missed flat at fast by 0.013 ns, which was
       the own scripts reading the kit's Liberty revision, not sign-off's
       (``runs/targets_liberty.rst``). On top_route_17, built from a clean
       checkout with the ADC margin at 0.1 ns on views with sign-off's
       extraction (``runs/views_extraction.rst``), every hold passes flat
       in both modes at both corners (worst +0.015 ns at fast); on
       top_route_18, with the skew trimmed on the routed top, +0.022 ns
       (``runs/top_skew_trim.rst``).
     - flat timing of the routed top (``make flat-timing``,
       ``runs/top_abstract_vs_flat.rst``)
   * - C2
     - The ADC and SYNC hold delay sized as L less the minimum input delay
       misses hold by about 0.45 ns once OCV is applied to a 4 ns clock
       path and a 4 ns delay chain.
     - moderate
     - The delay is left to hold repair, which counts OCV, and the
       specification sizes it at about (1.05 L - 0.5) / 0.95.
     - sign-off hold on the routed top
   * - C3
     - The two dividers are clk_core sinks about L ahead of the other
       fourteen top registers, so skew within clk_core is about L. The
       SYNC register at L then lies about L/8 from the mean of the top's
       clk_core registers, which exceeds the 0.5 ns port skew limit above
       L = 4.2 ns.
     - moderate
     - The skew within clk_core leaves out the clock root's registers,
       whose outputs are the divided clocks' sources and their sequencing.
       Since the clock root of top_route_12 the SYNC capture register sits
       at the root with the other fifteen, near the mean (case K3).
     - own clock script; sign-off port skew
   * - C4
     - The paths from registers at L into the dividers at the root get
       6 ns less L for clock-to-output, logic and OCV, which leaves about
       0.1 ns of logic at L = 5.1 ns and fails with 0.5 ns of logic above
       L = 4.7 ns.
     - moderate
     - Fixed by the clock root (next section). Timing repair, pre-decoded
       divider inputs and a lower L were tried first. On top_route_10, at
       L = 5.37 ns, the paths from ``core_reset_n`` into ``divider_h``
       missed by 0.805 ns at slow, and three attempts on the tree stage
       left L at 5.32 to 5.36 ns (run record of the fourth top closure
       round). The clock generator's registers and the core reset request
       now run at the root, so no path into the dividers starts at L.
     - sign-off setup on the routed top (top_route_12)

Clock root
----------

The clock root of the fifth top closure round (the clock generator's
registers and the core reset request at the root, plain flops off the scan
chains, and the release copied into the clock generator) was reviewed as
given in the specification, the RTL of the clock generator and reset
controller and the functional SDC, by a reviewer who read only those and
the requirements and the plan. It worked through the divider sequence
after SYNC and after reset, the release against the previous RTL, both
paths out of the root and the shift mode, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The two paths out of the root (``clear`` into ``phase_clear`` and
       the release into ``core_reset_n``) have a skew of about L, against
       0.5 ns at a crossing and 0.8 ns within clk_core.
     - serious
     - Open, missed. The plan keeps the clock generator's own registers
       and the core reset request, which sequences the divider stop, at the
       root, and has ``clear`` cross with a hold delay. The own clock script
       counts them: top_route_26 reads 4.455 ns within clk_core and 4.674 ns
       at the clk_core to clk_q crossing, which ``signoff/pending`` lists.
       Sign-off times both paths' setup and hold.
     - own clock script; sign-off setup and hold on the routed top
   * - K2
     - At L = 5.4 to 5.7 ns the clk_core insertion misses 5.1 ns, and the
       divided clocks' 5.6 ns has no margin.
     - moderate
     - Met on top_route_17, where L is about 4.5 ns (insertion 4.497,
       5.281 and 4.982 ns), and on top_route_18 (4.497, 4.775 and
       4.765 ns). On top_route_16 it missed at all three clocks. L is set by the gated clk_q branches (case C4's earlier
       text).
     - own clock script
   * - K3
     - ``core_reset_n`` is a top clk_core register at L, so the mean over
       the top's clk_core registers lies about L/17 after the root, and
       the SYNC capture register about 0.3 ns before that mean, against
       0.5 ns.
     - minor
     - The specification gives the mean as it is. The SYNC capture
       register stays at the root.
     - sign-off port skew
   * - K4
     - The specification still asked for a hold delay of about L on the
       scan inputs in the functional mode, which the functional SDC no
       longer times.
     - minor
     - The specification now times the scan inputs in ``shift`` only, and
       gives the exception's reason there and in the SDC.
     - sign-off constraint checks; shift-mode hold on the routed top

Clock gates at the partitions' pins
-----------------------------------

The clock plan with the divided clocks made by clock gates, at the root and
at each partition's pins (review case C1, second attempt), was reviewed as
given in the specification's clock sections, by a reviewer who read only
those and the requirements and the plan. The cases and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gate and its pin buffer add delay to a partition's feed, so
       clk_core insertion, which already missed 5.1 ns, stays missed, and
       the divided clocks' 5.6 ns has little margin.
     - serious
     - Met on top_route_17, built by ``make signoff`` from a clean
       checkout with views on sign-off's extraction: clk_core insertion
       4.497 ns, clk_h 5.281 ns and clk_q 4.982 ns at the top, and 4.590,
       5.281 and 4.982 ns flat. top_route_16 had missed all three (5.389,
       5.715 and 5.616 ns). The skew within clk_h and clk_q then missed
       instead (1.035 and 0.939 ns, ``runs/main_line_build.rst``); with
       the skew trimmed on the routed top, top_route_18 meets both (0.552
       and 0.599 ns, flat 0.575 and 0.687 ns) and the insertion (4.497,
       4.775 and 4.765 ns; ``runs/top_skew_trim.rst``).
     - own clock script; ``make flat-timing``
   * - G2
     - The own skew figures leave out the clock root's registers, and now
       the paths from the root into the gates' enables too, with about
       L of designed skew.
     - moderate
     - As K1: the enables are register to gate paths, not register pairs,
       so the skew figures do not count them; sign-off times their setup
       and hold at all three corners.
     - sign-off setup and hold on the routed top
   * - G3
     - The partitions' gates take their clock about 4 ns after the root's
       registers launch the enables, so the enables need a hold delay of
       about L that shrinks differently from the clock across corners; a
       repair sized at one corner alone would let a partition's gate pass
       the wrong pulse.
     - moderate
     - The tree stage repairs hold at both corners and the routed stage at
       fast, and the enables of the partitions' gates are apart from the
       root gates'. Sign-off times the gates' enable pins at slow, typical
       and fast: on top_route_16 the worst setup of the design is such a
       path (``stop_age[2]`` to ``u_rx0_q_gate``), and hold passes at all
       three corners.
     - sign-off setup and hold on the routed top
   * - G4
     - The clock plan table and the known risks still came from the
       layout with test muxes and one feed per pin.
     - moderate
     - Fixed: both were generated from top_route_16 again, and are now
       generated from top_route_18.
     - ``make clock-plan``, ``make known-risks``
   * - G5
     - clk_h and clk_q are high 3 ns instead of 6 and 12, and the
       requirements give no duty tolerance of clk_core.
     - moderate
     - The design uses rising edges only. Sign-off's pulse width check
       passes at all three corners in both modes on the top. The clk_core
       duty is taken as 50%, as the constraints give it.
     - sign-off pulse width on the routed top
   * - G6
     - In capture (``test_mode`` 1, ``scan_en`` 0) the divided domains
       could run from free dividers if the gates' test enable were
       ``scan_en``; the shift constraints must not keep the divided
       clocks' edges.
     - moderate
     - The divided clocks' gates take ``test_mode`` as test enable, so in
       both test modes every clock is clk_core; the specification now
       says so. The shift constraints define clk_core alone.
     - ``make scan-sim``; sign-off in shift
   * - G7
     - The partition's constraints give clk_h and clk_q a 50% duty, where
       the gated clocks are high for 3 ns.
     - moderate
     - Open. With rising edges only, setup and hold are unchanged; the
       partition's pulse width checks see 6 and 12 ns in place of 3 ns.
       The fix is a waveform of {0 3} on both clocks in the partition's
       constraints and the partition's sign-off again.
     - sign-off pulse width on the partition, to be run
   * - G8
     - The gates' latches and the dividers' state at reset and in
       four-state simulation are not described.
     - minor
     - The dividers are synchronous registers on clk_core, so the enables
       change only at clk_core edges.
     - ``make xcheck``; the bench's reset runs
   * - G9
     - The always-open clk_core gate has no logic function and could be
       removed.
     - minor
     - It is an instance of the kit's cell in the RTL, which synthesis
       keeps and the equivalence check compares; the specification gives
       its reason.
     - sign-off equivalence

