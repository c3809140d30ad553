DRX specification
=================

DRX is the digital back end of a 16-coil MRI receiver chip in IHP SG13G2.
Four receive partitions (``drx_rx``, hardened once and placed four times)
each take four coils of 14-bit ADC data at 41.67 MS/s, mix them to baseband,
decimate by 64 and apply their slice of a coil compression matrix. The top
(``drx_top``) adds the partial sums into eight virtual coils, queues them
for a 32-bit valid/ready link, folds every 16th sample into a weighted
covariance of the 16 coils, tracks the compression matrix by power
iteration and rewrites the partitions' matrices. A host reaches the
registers over AHB-Lite. The ports, registers and resets are in
:doc:`interface`.

Rates
-----

.. list-table::
   :header-rows: 1

   * - point
     - rate
     - period
   * - ADC bus, four coils interleaved
     - 166.7 MS/s
     - 1 clk_core cycle
   * - frame (four coils) after the mixer
     - 41.67 MS/s
     - 1 clk_q cycle
   * - CIC output, decimation 32
     - 1.302 MS/s
     - 32 clk_q cycles
   * - FIR output, decimation 2 (output sample)
     - 651.04 kS/s
     - 128 clk_h cycles, 256 clk_core cycles
   * - snapshot (every 16th output sample)
     - 40.7 kS/s
     - 1,024 clk_q cycles
   * - tracker step (every 4th snapshot)
     - 10.2 steps/ms
     - 4,096 clk_q cycles

The link carries 9 words per output sample, 5.86 Mword/s against a capacity
of 62.5 Mword/s.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - clk_core
     - port, clock receiver in the notch
     - 6.0 ns
     - ADC capture, clock generator, reset sequencer
   * - clk_h
     - clock gates on clk_core, every second edge
     - 12.0 ns
     - FIR, compression, partial-sum add, queue write, bank swap
   * - clk_q
     - clock gates on clk_core, every fourth edge
     - 24.0 ns
     - NCO, mixer, CIC, covariance, tracker, bank writes, registers
   * - clk_link
     - port, south edge, asynchronous
     - 16.0 ns
     - queue read, link
   * - clk_ahb
     - port, south edge, asynchronous
     - 20.0 ns
     - AHB-Lite slave

The slow clocks are divided, not enabled, to hold the coil housing's heat
budget: their registers see one clock edge in two or four. Two divider
registers clocked by clk_core at the root give the gates' enables, and each
divided clock leaves as latch clock gates (``drx_clock_gate``) on clk_core
that pass the clk_core pulse at which the divider would rise. The clock
generator's two gates clock the top's registers; three like gates stand at
each partition's clock pins, one each for clk_core (always open), clk_h and
clk_q, on one clk_core feed (see the clock plan); the clk_core gate gives
the partition's clk_core the same cell as its divided clocks, so that the
three pins match. The test enable of these gates is ``test_mode``, so in
both test modes every gate is open. A gated clock is high for
one clk_core high phase, so clk_h is high 3 ns of 12 and clk_q 3 ns of 24;
the design uses rising edges only. A rising edge of clk_q is always also a
rising edge of clk_h and of clk_core. clk_h and clk_q are defined once
each, as generated clocks on their five gate outputs with clk_core as
master (``-edges {1 2 5}`` and ``-edges {1 2 9}``). Paths among clk_core,
clk_h and clk_q are timed at their default edges, with no multicycle or
false path, so a clk_core to clk_q path gets one clk_core period.

Between related clocks:

- A transfer from a faster clock to a slower one holds its data and valid
  for a whole period of the slower clock.
- A transfer from clk_core to a divided clock changes only at a clk_core
  edge that is not also an edge of the divided clock. In zero-delay
  simulation the divided clock's rise and the clk_core registers' change
  at a common edge have no set order, so such a change could be taken one
  cycle early. clk_h and clk_q come from like gates on clk_core and rise
  together in simulation as in silicon, so a clk_h to clk_q transfer may
  change at a common edge. The clk_q register then takes the old value,
  and static timing checks its hold.
- A transfer from a slower clock to a faster one is taken once, in the
  faster clock's first cycle after the slower edge. A phase register in each
  fast domain, cleared by ``phase_clear``, marks those cycles.

The modes are ``func`` (``test_mode`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1). In ``shift`` the divided clocks' gates are open and a
test mux at the link and bus clock roots selects clk_core, so every chain
shifts at 25 MHz on clk_core. While ``test_mode`` is 1, the three
internal resets follow ``rst_core_n``, ``rst_link_n`` and ``rst_ahb_n``
directly and bypass their synchronizers. The link and bus synchronizers'
registers are on the chains; the core reset request's are clock root
registers, which stay off the chains (see the clock plan). The tester thus
holds every reset from its port, and shifting never clears a flop.

Clock gates stop the covariance, tracker, snapshot, frame hand-off and CIC
comb registers while they are idle. Each is a ``drx_clock_gate``, which
contains the PDK cell ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Every clock mux, clock gate, synchronizer and SRAM is
instantiated through a wrapper.

Datapath arithmetic
-------------------

The Python model follows this section bit for bit. ``>>>`` is
an arithmetic shift right (rounding towards minus infinity), ``sat_n``
clamps to the n-bit two's complement range, and ``wrap_n`` keeps the low n
bits as a two's complement number.

NCO
~~~

The phase accumulator is 32 bits wide. Frame f is mixed with phase p(f),
where ``p(0) = 0`` and ``p(f) = wrap(p(f - 1) + NCO_STEP)`` modulo 2^32, so
the phase stays continuous when the step changes.

Cosine and sine come from a 16-iteration CORDIC on the top 18 bits of the
phase. Let ``a = p >> 14``, quadrant ``q = a >> 16`` and ``r = a & 0xFFFF``.
Start with ``x = 19898``, ``y = 0``, ``z = r`` and for i = 0 to 15:

- if ``z >= 0``: ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``
- else: ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``

with the angle table T = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
163, 81, 41, 20, 10, 5, 3, 1 (``round(atan(2^-i) * 2^18 / (2 pi))``). Then
``C = sat(x)`` and ``S = sat(y)``, each clamped to -32767 to 32767, and the
quadrant gives (cos, sin) = (C, S), (-S, C), (-C, -S) or (S, -C) for q = 0,
1, 2, 3.

Mixer
~~~~~

For the 14-bit sample x of each coil, ``I = (x * cos) >>> 13`` and
``Q = (-(x * sin)) >>> 13``. Both fit in 16 bits.

CIC
~~~

The partition's CIC order N is the parameter ``CIC_ORDER`` (2 to 4) and is
set to 2. The first synthesis gave the partition 34,098, 37,198 and 41,012
cells at orders 2, 3 and 4, and order 2 comes nearest the cell budget of
18,000. Each of the eight channels (four coils, I and Q) has N integrators
at the frame rate and N combs, with a delay of one decimated sample, at 1/32
of that rate. The registers are ``16 + 5N`` bits wide and wrap. All
integrator and comb registers are cleared at ``phase_clear`` and at reset,
so that CIC output m is the filter's response to frames 0 to ``32m + 31``
with zero before frame 0. The output word is ``c[m] = out >>> 5N``, which
fits in 16 bits.

Compensation FIR
~~~~~~~~~~~~~~~~

The FIR has 24 symmetric taps, h[t] = h[23 - t]. Its taps compensate the
droop of the CIC of the order in use:

.. list-table::
   :header-rows: 1

   * - N
     - h[0]
     - h[1]
     - h[2]
     - h[3]
     - h[4]
     - h[5]
     - h[6]
     - h[7]
     - h[8]
     - h[9]
     - h[10]
     - h[11]
   * - 2
     - -29
     - 23
     - 204
     - 50
     - -554
     - -309
     - 1185
     - 987
     - -2318
     - -2879
     - 5019
     - 15033
   * - 3
     - -33
     - 23
     - 223
     - 61
     - -605
     - -355
     - 1282
     - 1125
     - -2458
     - -3261
     - 4932
     - 15480
   * - 4
     - -36
     - 24
     - 245
     - 73
     - -659
     - -407
     - 1384
     - 1277
     - -2601
     - -3667
     - 4835
     - 15949

Output n of each channel is
``d[n] = sat16((sum over t = 0..23 of h[t] * c[2n + 1 - t]) >>> 15)``.
With the CIC, the response is flat within 0.2 dB over the lower 36% of the
output band, and the FIR rejects above 64% of it by 58 dB.

Output n is valid for n >= 14, because its taps then hold CIC outputs 6 and
later only. The sample count is k = n - 14. The coil word of coil c is
``{d_I[n], d_Q[n]}``.

Compression
~~~~~~~~~~~

With the matrix word ``m = {mr, mi}`` at address ``32 b + 4 v + c`` of the
bank b in use and the coil word ``{xr, xi}`` of coil c, partition k sends

- ``psum_re[v] = (sum over c of (mr * xr + mi * xi)) >>> 12``
- ``psum_im[v] = (sum over c of (mr * xi - mi * xr)) >>> 12``

that is, the conjugate of the matrix column times the coil vector. The top
sends ``sat16((sum over partitions of psum) >>> 3)`` as I and Q of virtual
coil v. The default matrix holds 32767 (real) where 4k + c = v and 0
elsewhere, so that virtual coil v is physical coil v.

Covariance
~~~~~~~~~~

A snapshot is the 16 coil words of a sample whose count k is a multiple of
16. For i <= j, with ``xi`` the coil word of coil i,

- ``P_re = xr_i * xr_j + xi_i * xi_j``
- ``P_im = xi_i * xr_j - xr_i * xi_j``

and each part of entry R(i, j) is updated as
``R = sat32(R - (R >>> k) + (P >>> s))``, so R holds ``2^k`` times the
exponentially weighted mean of ``x x^H`` with weight ``2^-k`` per snapshot.
s and k are taken from ``COV_CONFIG`` at the start of the update.

R(i, j) saturates when the mean of ``|x_i| |x_j|`` exceeds ``2^(31 + s - k)``.
With the reset values (s = 8, k = 6) that is a coil level of 2^16.5, above
full scale, so nothing saturates. A coil at 10 LSB, however, moves R by
``100 / 2^8`` per snapshot, which rounds to zero. For weak signals s = 0 is
the setting to use. It is usable down to about 1 LSB, at the cost of
saturation for coil levels above 2^12.5 LSB.

Tracker
~~~~~~~

A step runs after the covariance update of every 4th snapshot, once
``TRACK_CONFIG`` snapshots have been folded, while the tracker is enabled
and the previous swap has completed. Snapshot counts n with
``n >= TRACK_CONFIG`` and ``(n - TRACK_CONFIG) mod 4 = 0`` start a step.
The covariance update of a snapshot that arrives while the step reads R
waits until W = RV is complete, so a step reads exactly the R that the
update before it left.

V holds eight vectors of 16 complex elements, 16 + 16 bits each. From V and
R:

1. ``m`` is the largest real diagonal entry of R, or 0 if none is positive,
   and ``w_shift = max(0, bitlen(m) - 11)``.
2. ``W[i][v] = sat32((sum over j of R(i, j) V[j][v]) >>> w_shift)`` for each
   real and imaginary part, with ``R(i, j) = conj(R(j, i))`` for i > j.
3. For v = 0 to 7 (modified Gram-Schmidt), starting from ``w = W[.][v]``:

   a. For each u < v: ``c = sat32((sum over j of conj(q_u[j]) w[j]) >>> 15)``
      per part, then ``w[j] = sat32(w[j] - ((c q_u[j]) >>> 15))`` per part.
   b. ``e = sum over j of (w_re[j]^2 + w_im[j]^2)`` exactly.
   c. If ``e = 0`` or ``e >> 32 < NORM_FLOOR``, the column is weak. Then q_v
      is the unit vector ``32767 * e_r``, where r comes from a restart
      counter that starts at 8 after reset and steps by one modulo 16 for
      each weak column. The first weak column after reset takes r = 8. The
      column written to the partitions is zero, and ``WEAK_COLUMNS`` counts
      it.
   d. Otherwise ``s = isqrt(e)`` (rounded down), ``b = bitlen(s)``,
      ``g = floor(2^(b + 14) / s)``, and
      ``q_v[j] = sat16((w[j] * g) >>> (b - 1))`` per part.

4. V becomes q. The bank writer loads it (weak columns as zero) into the
   idle banks, and the swap follows. ``SWAP_COUNT`` and ``STEP_COUNT``
   count it.

``bitlen(x)`` is the number of bits of a positive integer (0 for 0). The
complex products in 2 and 3a are ``(ar br - ai bi, ar bi + ai br)``, kept
exact before the shift.

After reset V holds the default matrix (element v of vector v is 32767).
A weak column does not stop the loop. It starts again from another unit
vector while the other columns go on converging. The restart vector stays
in V, so it takes part in the later projections of the same step and in the
next W = RV. Only the column written to the partitions is zero. While the
covariance is disabled no snapshot is folded or counted, so no step falls
due.

The default matrix passes a coil word x as ``floor(32767 x / 32768)``, which
is x - 1 for positive x and x otherwise.

Receive partition
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``drx_adc_capture``
     - clk_core
     - input registers, deinterleave, one frame per clk_q cycle
   * - ``drx_nco``
     - clk_q
     - phase accumulator and pipelined CORDIC
   * - ``drx_mixer``
     - clk_q, clk_h
     - eight products per frame on four multipliers, cosine in the first
       clk_h cycle of a frame and sine in the second
   * - ``drx_cic``
     - clk_q
     - integrators for eight channels, combs shared over them
   * - ``drx_fir``
     - clk_h
     - 24-tap FIR, decimation 2, delay line in the 1P SRAM
   * - ``drx_compress``
     - clk_h
     - two multipliers, two clk_h cycles per matrix word, bank in use read
       from the 2P SRAM

- The FIR delay line stores I and Q of a CIC output in one word, each coil
  in a circular region of 64 words. Per output sample it needs 96 reads and
  8 writes in 128 clk_h cycles. Two MAC lanes (I and Q) share each read.
- After ``rst_n`` the FIR clears its delay line with a write sweep before it
  takes the first CIC output. SYNC clears no SRAM, because settling alone
  keeps older words out of valid samples.
- The compression takes 64 of the 128 clk_h cycles of a sample. Port A of
  the matrix SRAM (clk_h) reads the bank in use and port B (clk_q) takes the
  top's writes into the other bank, so the two ports never meet on one
  word.
- SRAM outputs are registered with no logic in front of the first register.
- The coil position within a frame follows ``adc_frame``. One clk_core cycle
  after each clk_q edge the newest whole frame is loaded into a hand-off
  register, which clk_q takes at its next edge. With the strobe at
  S + 16 + 4f, frame f reaches clk_q at edge S + 24 + 4f. The ADC stream
  (samples and strobe together) may arrive up to two clk_core cycles early
  or one cycle late and still gives the same frames. Samples that arrive
  between S + 8 and frame 0 affect no output.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``drx_clock_gen``
     - clk_core
     - SYNC retiming, dividers and the divided clocks' gates and enables,
       test muxes, the one-bit clear towards ``phase_clear``
   * - ``drx_reset_ctrl``
     - all
     - reset synchronizers, core reset sequencing
   * - ``drx_psum_add``
     - clk_h
     - adds the four partitions' partial sums, checks their banks, snapshot
       buffer
   * - ``drx_link_queue``
     - clk_h, clk_link
     - 2P 512x32 queue, Gray pointers, flush handshake, link output
   * - ``drx_covariance``
     - clk_q
     - 136 entries updated once per snapshot
   * - ``drx_tracker``
     - clk_q
     - W = RV, modified Gram-Schmidt, reciprocal square root
   * - ``drx_bank_writer``
     - clk_q, clk_h
     - idle-bank rewrites and the swap
   * - ``drx_ahb_slave``, ``drx_regs``
     - clk_ahb, clk_q
     - bus slave and the register file behind a four-phase handshake

- The partial-sum add and the bank swap each get exactly one clk_h cycle
  from register to register around the notch. The adder's input registers
  are placed in the pocket under the notch, and the swap register drives
  all four partitions from there.
- The queue writer writes the eight data words of a vector and then its
  header, and only then publishes the write pointer. The pointer is
  published one word per clk_h cycle, so the Gray code changes one bit at a
  time, and the link side never sees part of a vector.
- The covariance reads entry e on port A and writes it on port B of the two
  2P SRAMs (real and imaginary), one entry per clk_q cycle. The 136 entries
  and the pipeline finish within 160 clk_q cycles. After reset a write sweep
  clears R. No snapshot is taken while samples are settling.
- The tracker keeps vectors 0 to 3 in one 1P SRAM and 4 to 7 in the other,
  so two complex MAC lanes each read one word per cycle in W = RV. Each
  complex product takes three real multipliers. During Gram-Schmidt the
  column being reduced is held in a 16-word register file that rotates by
  one word per access. A step takes about 1,290 clk_q cycles for W = RV,
  950 for the projections and about 1,000 for norms, square roots,
  scaling and write-back. That is 3,240 at most in all, against 4,096.
- The bank writer loads the new 8x4 slice (32 words) into each partition's
  idle bank, four partitions in parallel, then raises ``mtx_swap`` for one
  clk_h cycle. It starts the next rewrite only once all four report the new
  bank. After reset it loads the default matrix into both banks, bank 1
  first, before the first vector is queued.

Floorplan
---------

The die is a rectangle with a notch at the middle of the north edge for the
ADC reference and the clock receiver. The notch takes 20% of the width and
35% of the height. From west to east along the north edge are placed
``u_rx0``, ``u_rx1``, the notch, ``u_rx2`` and ``u_rx3``. The east pair is
mirrored (MY), so that every partition has its clock pins and outputs at
its inner end, next to the notch.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - partition outline
     - 900.48 x 1,296.54 um
     - 32,000 placed cells (425,000 um2) and 146,000 um2 of macros at
       about 50% after placement, 52% after the clock tree
   * - die
     - 4,604.88 x 1,727.46 um
     - four partitions, the notch and three channels of 20 um across; the
       partition height, eight rows above it for the ADC inputs' hold delay,
       a 30 um channel and the south band
   * - notch
     - 921 x 605 um
     - 20% of the width, 35.0% of the height, on the placement grid
   * - pocket under the notch
     - 961 x 729 um
     - clock generator at its top edge, partial-sum adder, covariance and
       its two 2P SRAMs (703 x 137 um each), tracker logic
   * - south band
     - 360 um tall
     - the tracker's two 1P SRAMs (417 x 119 um) side by side under the
       pocket, between the inner partitions' port columns, with the tracker
       logic around them; link queue 2P 512x32 (685 x 220 um) at the east
       end near the link pins; AHB slave and registers at the west end near
       their pins
   * - row halo at a macro
     - 4.8 um at its sides, one row (3.78 um) above and below
     - the PDK rules NBL.c (3.2 um) and NW.b1 (1.8 um) between the top's
       wells and a partition's own, which start 0.96 um inside its edge,
       and the partitions' Metal1 obstruction and the SRAMs' edge pins,
       which the rows' supply rails must not touch

Inside a partition the matrix 2P SRAM sits at the south edge and the FIR 1P
SRAM at mid height, both flush with the outer (west) side, with their
Metal2 pins facing the logic that they serve. A column of about 200 um at
the inner side holds the port logic and the clock entry. The ADC pins are on
the north edge at the inner end, all other pins on the south edge at the
inner end. In each level's own coordinates SRAMs are placed R0 or MX, so
they appear as MY and R180 in the mirrored partitions of the top's flat
view.

The partitions route on Metal1 to Metal5. Their power grid is on Metal5
and TopMetal1, with the supply pins on TopMetal1, and the Metal5 stripes
cross the SRAMs' Metal4 supply pins. The top routes signals up to
TopMetal1 and carries power on TopMetal2, joined to the partitions'
TopMetal1 pins. Static IR drop is
limited to 1.5% in each level, 3% in total.

Clock plan
----------

Every clock of the core starts at the clk_core pin on the notch floor. All
sinks of clk_core, clk_h and clk_q, including those inside the partitions,
are balanced at one common latency L. Only the clock root's sixteen
registers are kept ahead of the trees: the two divider registers, the clock
generator's other registers (SYNC capture, the release copy ``release_n``,
the restart count and ``clear``) and the core reset request (its
synchronizer and stop age).

- One buffer under the pin clocks the divider registers and feeds the
  clock generator's two gates and the test muxes' clock inputs, and two
  buffers beside it clock the other fourteen root registers, seven each.
  The top's divided trees start at the clock generator's gates, one gate
  delay later than the root.
- The tree builder makes one tree for each clock over the top's registers,
  SRAM clock pins and clock gates, and balances the gated branches against
  the free ones. A gate whose registers lie more than 200 um from their
  centre is copied for each cluster of at least 24 of them, so that the
  trees under the gates stay local. A leaf net whose registers arrive more
  than 0.6 ns before the latest of their clock then takes a delay cell.
- That trim works on placement estimates, so the first repair on the routed
  top trims clk_h and clk_q again, timed at the slow corner with the
  sign-off extraction. Each clock's sinks are brought into a window of
  0.7 ns that also holds the partitions' registers (each pin's arrival plus
  its view's shortest and longest insertion). Trim cells above late sinks
  step down to smaller delay cells, the tree builder's root delay buffers
  above late untrimmed sinks are removed, and leaves whose sinks arrive
  before the window take a delay cell at their input.
- After the routed hold repairs, a last trim of clk_h and clk_q makes a
  trim cell above an SRAM clock pin later than the latest register a
  buffer, and gives a register more than 0.75 ns before the latest one a
  delay cell at its clock pin, where hold and setup slack keep 0.1 ns.
- Each partition has one clk_core feed from the root, a buffer every
  300 um, down the pocket's side and along the channel under the
  partitions, to its three gates, which stand in the channel under its
  pins; each gate drives its pin through a ``sg13g2_buf_16`` beside it.
  Only the gate and that buffer are not shared among a partition's three
  clocks, so in flat timing its internal crossings see the same feed at
  both ends (review case C1). The enables of the partitions' gates leave
  the root through a ``sg13g2_buf_16`` each, apart from the root gates'
  enables, and take there the hold delay of a clock about 4 ns later than
  the root's.
- Delay cells at the trees' roots and at the partition feeds bring every
  group to the latest group's mean arrival, which sets L; a partition's
  three pins move together. A partition's registers count at its pin's
  arrival plus the insertion in its timing view (1.26 to 1.37 ns at the
  slow corner).
- Every path into the dividers starts at a root register, so the divider
  stop does not depend on L (review case C4). Two paths leave the root for
  the balanced trees, each into one register: the release into
  ``core_reset_n``, which clears the core from the balanced tree so that
  its release is timed against balanced clocks everywhere, and the one-bit
  clear into ``phase_clear``. Each takes a hold delay of about L on its way.
- The root registers are plain flops, off the scan chains. A chain step
  between the root and the trees would need a hold delay of about L in both
  modes, and in ``shift`` the dividers are not used.
- In ``shift`` the open gates and the test muxes put the root on every
  tree. The test muxes' clock inputs take delay cells so that the link and
  bus trees' sinks arrive at L there as well, from the root instead of
  their own ports.

The targets are 5.1 ns of insertion for clk_core and 5.6 ns for the divided
clocks at the slow corner, 0.8 ns of skew within a domain, and 0.5 ns at
each clk_core to divided-clock crossing, counted over every register. The
sixteen clock root registers arrive about L before the balanced trees, so
this plan misses the skew within clk_core and at the clk_core to clk_q
crossing (``clear`` into ``phase_clear``) by about L. The clock report
gives both figures with and without them. The
port registers of clk_core must arrive within 0.5 ns of the mean over the
top's clk_core registers. Those are the sixteen root registers and
``core_reset_n`` at L, so the mean lies about L/17 after the root, and the
SYNC capture register, the only one on a port, about 0.3 ns before it. The
ADC inputs are timed at the pin and taken in the partitions at L, so with
5% OCV each needs about (1.05 L - 0.5) / 0.95 of hold delay on its way in.
Hold repair places this delay in the eight rows above the partitions. SYNC
is taken at the root and needs none. The scan inputs are timed in
``shift`` only, since in ``func`` they reach nothing but scan data pins
that ``scan_en`` deselects.

The table gives the arrivals from the clk_core pin at each group of sinks
on the routed top.

.. include:: clock_plan_table.rst

Timing budgets
--------------

Setup uncertainty is 3% of the capture clock's period, and hold
uncertainty is 50 ps. OCV derates are 5% early and late on cells and nets.
The top's port budgets are those of the interface note, counted from the
clock at the block port. The partition's budgets are counted from the mean
clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - max / min (ns)
     - derivation
   * - ``adc_data``, ``adc_frame``
     - clk_core
     - 2.7 / 0.6
     - the top's 2.4 / 0.6 plus up to 0.3 ns of wire from the top's pins,
       which lie straight above the partition's
   * - ``mtx_swap`` (in), ``coil_*``, ``psum_*``, ``mtx_bank`` (out)
     - clk_h
     - 6.0 / 0.0
     - half of the one clk_h cycle between the partition's register and the
       pocket's
   * - ``phase_clear``, ``cfg_*``, ``mtx_wr_*``
     - clk_q
     - 12.0 / 0.0
     - half of the clk_q period
   * - ``rst_n``, ``scan_*`` in functional mode
     - clk_core
     - 3.0 / 0.0
     - released from a balanced clk_core register in the top

The tight paths are the clk_core to clk_q frame hand-off in each partition,
the SRAM reads on clk_h (5.3 ns access in a 12 ns period), the two
one-cycle clk_h hops around the notch, the core reset into the far
partitions and SYNC into the dividers. Hold is expected at the SRAM inputs,
on the clear out of the clock generator, on the fast-to-slow crossings where
the divided clock arrives late, and on the ADC and SYNC inputs. Note that
the PDK's fast SRAM views are characterized at -55 C, and the cell views at
-40 C.

Known risks
-----------

We measure the two known risks of the plan on the routed layout of the main
line (top_route_26 with rx_route_10), flat across both levels in the
functional mode at each corner, on sign-off's extraction, with ``make
known-risks``.

- The gate delay of the divided clocks appears as skew on the crossings
  between clk_core and the divided clocks, since their gates stand at the
  root and at each partition's pins and their outputs are balanced to the
  common latency. The worst fast-to-slow hold path is clk_core to clk_q
  inside a partition (``u_adc_capture/older`` to the scan input of
  ``u_mixer/frame``), +0.088 ns at fast with 0.110 ns of skew, and on a
  data pin (``u_adc_capture/frame_core`` to ``frame_data``) +0.103 ns at
  fast; clk_h to clk_q inside a partition reads +0.091 ns at fast with
  0.086 ns of skew. At slow the worst is clk_h to clk_q inside a
  partition (``u_mixer/product_i`` to the scan input of
  ``u_mixer/mix_data``), +0.328 ns with 0.181 ns of skew. The worst
  slow-to-fast setup path is clk_q to clk_core, from a partition's CIC
  register to the scan input of ``u_reset_ctrl/core_reset_n``, +1.836 ns
  at slow with -0.530 ns of skew; clk_q to clk_h inside a partition
  (``u_nco/cosine`` to ``u_mixer/product_i``) reads +2.029 ns at slow.
- The bank swap and the partial-sum add around the notch each have one
  clk_h cycle. The swap from ``u_bank_writer/mtx_swap`` to the far
  partitions (4,116 um of top wire) has +5.913 ns of setup slack at slow
  at worst (u_rx3), and the partial sums into ``u_psum_add`` have
  +6.415 ns at worst (u_rx0, 1,990 um). Hold on both is +0.741 ns or more
  at fast. The swap path's setup slack is below that of top_route_18
  (+7.612 ns) and of the release build (+8.320 ns): on top_route_26 it
  carries the two hold delay cells that top_route_24 read at 0.67 and
  0.87 ns at slow, while its hold at fast reads +1.431 ns or more, the
  kind of excess that the tree stage's hold repair with both corners
  loaded also left on the core reset's paths.

Every path, its clock arrivals and wire length are listed in the generated
tables below.

.. include:: known_risks.rst

Verification
------------

The reference model (``model/``) follows the arithmetic above and writes the
stimulus and expected results into ``tests/cases/``. The top-level
testbench (``tb/``) is self-checking and tests the partitions in place. Its
``+test=workload`` run is a sustained 16-coil workload with the tracker
running and a random link stall. It prints the figures that the limits
name: ``FIGURE cov_update_cycles``, ``FIGURE tracker_step_cycles`` (read from
``MAX_UPDATE_CYCLES`` and ``MAX_STEP_CYCLES``), ``FIGURE output_ksps``
(vectors delivered per millisecond between the first and the last vector)
and ``FIGURE lost_vectors`` (vectors dropped or missing).
