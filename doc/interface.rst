DRX interface
=============

The ports and registers of the DRX block, the receive partition
``drx_rx`` and the top ``drx_top``, are described here in enough detail for
verification. The arithmetic behind the data words is in the
specification (:doc:`specification`), section "Datapath arithmetic".

Top ports
---------

Input budgets are counted from the clock at the block's clock port (pin
timing). Inputs are driven by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``)
and outputs drive 20 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     -
     - notch
     - 166.7 MHz master clock from the clock receiver
   * - ``clk_link``
     - in
     -
     - south
     - 62.5 MHz link clock, asynchronous
   * - ``clk_ahb``
     - in
     -
     - south
     - 50 MHz bus clock, asynchronous
   * - ``rst_core_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``rst_link_n``
     - in
     - async
     - south
     - link reset, active low
   * - ``rst_ahb_n``
     - in
     - async
     - south
     - bus reset, active low
   * - ``adc{k}_data[13:0]``, ``adc{k}_frame``
     - in
     - clk_core
     - north, above partition k
     - ADC samples of coils 4k to 4k+3, two's complement, interleaved.
       ``adc{k}_frame`` is 1 with the sample of coil 4k. Input delay
       2.4 ns max, 0.6 ns min
   * - ``sync_in``
     - in
     - clk_core
     - notch
     - SYNC, active on the rising edge. Input delay 3.0 ns max, 0.5 ns min
   * - ``link_data[31:0]``, ``link_valid``
     - out
     - clk_link
     - south
     - link words. Output delay 7.2 ns max, 0.0 ns min
   * - ``link_ready``
     - in
     - clk_link
     - south
     - link receiver ready. Input delay 7.2 ns max, 0.0 ns min
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_ahb
     - south
     - AHB-Lite slave inputs. Input delay 11.0 ns max, 0.0 ns min
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - clk_ahb
     - south
     - AHB-Lite slave outputs. Output delay 11.0 ns max, 0.0 ns min
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - south
     - both 1 in scan shift, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_core in shift
     - south
     - eight scan chains

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored, so a burst is
served as a sequence of single transfers. The register map spans 4 KB, so
only ``ahb_haddr[11:0]`` is decoded in the block, and the bus decoder
selects the block by ``ahb_hsel``. ``ahb_htrans[0]`` is not read, since
sequential and non-sequential transfers are served alike.

Partition ports
---------------

Partition ``k`` (instance ``u_rx{k}``) takes coils 4k to 4k+3. Every output
is driven straight from a register and every input is taken straight into
a register, apart from the clocks, ``rst_n``, ``test_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``, ``clk_h``, ``clk_q``
     - in
     -
     - south, inner end
     - master and divided clocks
   * - ``rst_n``
     - in
     - async
     - south, inner end
     - core reset, active low, asserted only while clk_h and clk_q are
       stopped low
   * - ``adc_data[13:0]``, ``adc_frame``
     - in
     - clk_core
     - north
     - ADC bus of the four coils
   * - ``phase_clear``
     - in
     - clk_q
     - south
     - high for one clk_q cycle after SYNC, or for two after restarts 8 to
       11 clk_core edges apart (section "SYNC")
   * - ``cfg_nco_step[31:0]``
     - in
     - clk_q
     - south
     - NCO phase step per frame (register ``NCO_STEP``)
   * - ``coil_valid``, ``coil_index[1:0]``, ``coil_data[31:0]``
     - out
     - clk_h
     - south
     - decimated coil words, I in [31:16], Q in [15:0]
   * - ``psum_valid``, ``psum_index[2:0]``, ``psum_re[23:0]``,
       ``psum_im[23:0]``, ``psum_bank``
     - out
     - clk_h
     - south
     - partial sums of the eight virtual coils and the bank they used
   * - ``mtx_wr_en``, ``mtx_wr_addr[5:0]``, ``mtx_wr_data[31:0]``
     - in
     - clk_q
     - south
     - matrix word write into the idle bank
   * - ``mtx_swap``
     - in
     - clk_h
     - south
     - one clk_h cycle high to change bank at the next output sample
   * - ``mtx_bank``
     - out
     - clk_h
     - south
     - bank in use
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - clk_core in shift
     - south
     - two scan chains

Per output sample a partition sends four coil words (``coil_index`` 0 to 3)
in clk_h cycles 4 to 7 of the sample, and then eight partial sums
(``psum_index`` 0 to 7) in cycles 14 + 8v, one clk_h cycle each.
``coil_data`` holds its value between valid cycles, and ``psum_re`` and
``psum_im`` hold theirs once the partition has settled. ``coil_index``,
``psum_index`` and ``psum_bank`` are meaningful only with their valid. All
four partitions send in the same clk_h cycles, because their phase
registers are cleared together. The coil words of a sample reach the top
before its first partial sum, and the last partial sum of a sample comes at
least 32 clk_h cycles before the first coil word of the next one. Neither
is sent while the partition is settling.

The matrix memory holds bank 0 at addresses 0 to 31 and bank 1 at 32 to 63.
Address ``32 b + 4 v + c`` of partition ``k`` holds the coefficient of
physical coil ``4k + c`` in virtual coil ``v`` for bank ``b``, real part in
[31:16] and imaginary part in [15:0]. A write whose bank is the one in use
is ignored. After ``mtx_swap`` the partition uses the other bank from the
start of its next output sample, and ``mtx_bank`` changes in the clk_h cycle
in which that sample starts. A sample starts four clk_h cycles before its
first coil word. While the partition settles, its samples start every 128
clk_h cycles as they do once settled, the first at clk_core edge S + 268
after a restart (section "SYNC"), and ``mtx_swap`` acts at the next sample
start. A pulse in the last clk_h cycle of a sample takes effect one sample
later, and two pulses within one sample give one change. A matrix
write is checked against the bank in use in the clk_q cycle after it is
taken.

Link
----

A word moves on each rising edge of ``clk_link`` at which ``link_valid`` and
``link_ready`` are both 1. While ``link_valid`` is 1 and ``link_ready`` is
0, ``link_data`` and ``link_valid`` hold. ``link_valid`` never falls without
a transfer.

Each output sample leaves as a vector of nine words, the header first.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - [31:16]
     - sample count, modulo 65536
   * - 0
     - [15:3]
     - 0
   * - 0
     - [2]
     - drop flag, set when one or more vectors were lost since the
       previous queued one. The first vector queued after ``rst_core_n``
       carries it only if a vector was lost after the release
   * - 0
     - [1]
     - settling flag, set while no matrix computed by the tracker has been
       swapped in since ``rst_core_n``
   * - 0
     - [0]
     - matrix bank used for this sample
   * - 1 to 8
     - [31:16], [15:0]
     - I and Q of virtual coils 0 to 7

The sample count starts at 0 with the first valid sample after
``rst_core_n`` or SYNC and counts every valid sample, including those that
are dropped. The link side starts a vector only when all nine of its words
are in the queue, so every vector leaves whole.

The queue holds 512 words. A vector is dropped, and counted in
``DROPPED_VECTORS``, in these cases:

- fewer than nine words are free when its first data word is due
- the four partitions report different banks (also counted in
  ``BANK_ERRORS``)
- the queue is being flushed
- SYNC cuts it short

No vector is queued after ``rst_core_n`` until both banks of every
partition hold the default matrix. Vectors already in the queue when
``rst_link_n`` flushes it are discarded without being counted, and the first
vector queued after that flush carries the drop flag. The link side runs
through a three-word output buffer, so with ``link_ready`` held at 1 it
moves about two words in three cycles, well above the 5.9 Mword/s needed.

Registers
---------

The registers sit in the clk_q domain behind a four-phase handshake from the
bus. Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are
served. Address bits [31:12] are ignored, and ``ahb_hsel`` decodes the
block. All registers are reset by ``rst_core_n`` and keep their values
through ``rst_ahb_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x44525801
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] covariance enable, [1] tracker enable
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] bank in use, [1] settling, [2] covariance update running,
       [3] tracker step running, [4] matrix ready (both banks loaded)
   * - 0x00C
     - ``NCO_STEP``
     - RW
     - 0
     - NCO phase step per frame
   * - 0x010
     - ``COV_CONFIG``
     - RW
     - 0x0000_0608
     - [4:0] product shift s, [11:8] weight exponent k
   * - 0x014
     - ``TRACK_CONFIG``
     - RW
     - 0x10
     - [7:0] snapshots folded before the first step. Values below 16 act
       as 16 and read back as written
   * - 0x018
     - ``NORM_FLOOR``
     - RW
     - 0x1
     - weak-column floor on the squared column norm, in units of 2^32
   * - 0x01C
     - ``SNAPSHOT_COUNT``
     - RO
     - 0
     - snapshots folded since ``rst_core_n``
   * - 0x020
     - ``STEP_COUNT``
     - RO
     - 0
     - tracker steps completed
   * - 0x024
     - ``SWAP_COUNT``
     - RO
     - 0
     - matrix swaps of tracked matrices
   * - 0x028
     - ``WEAK_COLUMNS``
     - RO
     - 0
     - columns restarted because their norm fell below the floor
   * - 0x02C
     - ``DROPPED_VECTORS``
     - RO
     - 0
     - vectors dropped, for every reason above
   * - 0x030
     - ``BANK_ERRORS``
     - RO
     - 0
     - samples whose partitions reported different banks
   * - 0x034
     - ``MAX_UPDATE_CYCLES``
     - RO
     - 0
     - longest covariance update, clk_q cycles from first read to last
       write
   * - 0x038
     - ``MAX_STEP_CYCLES``
     - RO
     - 0
     - longest tracker step, clk_q cycles from first R read to the swap
       request
   * - 0x400 + 4e
     - ``R_RE[e]``
     - RO
     - 0
     - real part of covariance entry e, e = 0 to 135
   * - 0x800 + 4e
     - ``R_IM[e]``
     - RO
     - 0
     - imaginary part of covariance entry e
   * - 0xC00 + 4(16v + j)
     - ``V[v][j]``
     - RO
     - default matrix
     - element j of tracked vector v, I in [31:16], Q in [15:0]

Bits that no field names read 0 and ignore writes. Entry e of the
covariance holds R(i, j) for i <= j with e = 16 i - i (i - 1) / 2 + (j - i).

Counters saturate at 0xFFFF_FFFF. ``MAX_UPDATE_CYCLES`` and
``MAX_STEP_CYCLES`` count both end cycles. A snapshot that arrives during the
reset sweep of R, or while the covariance is disabled, is neither folded nor
counted. The covariance enable, s and k are taken when an update would
start, so a snapshot held back behind a tracker step is dropped if the
enable is cleared meanwhile. A step that falls due while the bank writer is
still busy is skipped. ``WEAK_COLUMNS`` counts each weak column as it is
found. A write to ``CONTROL``, ``COV_CONFIG``, ``TRACK_CONFIG`` or
``NORM_FLOOR`` takes effect at the start of the next covariance update or
tracker step. A write to ``NCO_STEP`` takes effect at
the next frame.

Bus responses
-------------

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read or write of a register, or read of ``R_RE``, ``R_IM`` or ``V``,
       word size, core out of reset
     - OKAY after the handshake, with 5 or 6 wait states for a register
       read, 6 or 7 for a register write and 8 to 10 for a read of R or V
   * - write to a read-only register or window
     - ERROR, nothing changes
   * - offset not in the table, or ``ahb_hsize`` not 2
     - ERROR
   * - ``R_RE`` or ``R_IM`` while a covariance update runs or the tracker
       reads R
     - ERROR, the update or step goes on undisturbed
   * - ``V`` while a tracker step runs
     - ERROR
   * - ``R_RE`` or ``R_IM`` during the write sweep of R after
       ``rst_core_n``, or ``V`` while its default is loaded
     - ERROR when the register file takes the access at one of the first
       139 clk_q edges from S + 8 (section "SYNC") for R, or of the first
       64 for V
   * - any access while ``rst_core_n`` holds the core in reset, or one whose
       acknowledgement has not been taken into clk_ahb when that reset
       clears the core
     - ERROR. An access whose acknowledgement is taken into clk_ahb before
       the core is cleared is answered OKAY
   * - an address phase taken while ``rst_ahb_n`` is asserted or in the
       cycles before its release reaches the slave
     - wait states until the release, then ERROR

An ERROR takes the two cycles that AHB-Lite prescribes. The wait states in
the table hold at the rated clocks for an access on an idle bus. A window
read costs three clk_q cycles more than a register access. Back-to-back
accesses wait for the handshake to return to idle between them, so they
take 9 to 11 wait states for registers and 12 to 15 for reads of R or V. A
read or write cut by ``rst_ahb_n`` is answered ERROR after the release, and
a write already handed to clk_q still completes in the registers. A read of
``V`` while the bank writer reads V waits until the bank writer is done.
Because each access is handed to clk_q whole and the bus waits for it, two
accesses never meet on one register, and the order on the bus is the order
of effect. The covariance and the tracker own their memories while they
run, so a bus read never waits on them and never disturbs them.

Resets
------

``rst_link_n`` and ``rst_ahb_n`` are asserted asynchronously, and
``rst_core_n`` is taken into clk_core by a two-register synchronizer. Each
reset is released through a synchronizer in its own domain. The lengths
below are the minimum at which every clock, pipeline and handshake that the
reset must clear is cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_core_n``
     - 32 clk_core cycles
     - The dividers run on until clk_h and clk_q are both low and stop
       there. The datapaths, covariance, tracker and registers are cleared
       at the sixth clk_core edge after ``rst_core_n`` falls, so nothing is
       cleared while clk_core is stopped. The link side finishes the
       vectors that it has begun to read, the one on the link and at most
       the next, and then shows an empty queue. On release the divided
       clocks restart as after SYNC, the FIR delay lines and R are cleared
       by write sweeps, and the default matrix is loaded into both banks.
   * - ``rst_link_n``
     - 16 clk_link cycles
     - ``link_valid`` is 0. The queue is flushed on both sides by a
       handshake, and vectors produced meanwhile are dropped and counted.
   * - ``rst_ahb_n``
     - 8 clk_ahb cycles
     - The bus interface clears, and the registers keep their values.

The queue pointers are never cleared asynchronously. After either reset,
the write side stops queueing, the link side stops at a vector boundary,
both pointers are cleared together, and queueing resumes with the next
whole vector.

The link side leaves the link reset at the second rising edge of
``clk_link`` after ``rst_link_n`` rises, through a two-register
synchronizer. The flush then needs seven more ``clk_link`` edges: two to
see the write side's request, one to clear the read pointer, one to
acknowledge, two to see the request withdrawn and one to drop the
acknowledgement. The write side drops every vector until it has seen that
last step, so no vector is queued before the ninth ``clk_link`` edge after
``rst_link_n`` rises, even with the link clock stopped in between. With
the edges far enough apart for the write side to answer in between (about
100 ns), vectors are queued again from the ninth edge on.

SYNC
----

Let S be the rising edge of ``clk_core`` at which the retiming register
first captures 1 after ``sync_in`` was 0. The dividers stop with clk_h and
clk_q low, and only at the end of a clk_q period, so both clocks restart
on a common edge. They rise again at edge S + 8, and no divided period is
shorter than nominal. ``phase_clear`` is high for the first clk_q cycle
after that. The release of ``rst_core_n`` acts in the same way, with S two
clk_core edges after the edge that first captures the release.

When restarts follow each other closely, the frames follow the later S. A
restart 8 to 11 clk_core edges after the previous one keeps ``phase_clear``
high for a second clk_q cycle, up to the later S + 12. SYNC has no effect
while ``rst_core_n`` holds the core in reset, and a SYNC that is still high
at the release does not count, because ``sync_in`` must be seen low first.
The frames then follow the release's S.

The ADC sample captured at clk_core edge S + 16 + 4f + c is coil c of frame
f, and ``adc{k}_frame`` is 1 with c = 0. Frame 0 is the first frame mixed
with NCO phase 0. At ``phase_clear`` every partition and the top restart
settling. The sample count restarts at 0, and no coil word, partial sum or
vector of the new frames is sent until the filters hold only frames from
frame 0 on. A partition can still send coil words and partial sums of the
samples before S up to the clk_h cycle that begins at S + 14. The top masks
both valids at its captures on the clk_h edges S + 10 to S + 16, so it
takes none of those sent from S + 8 on.
