Release 1.0
===========

Release 1.0 is commit 179dad1. This record gives the release build, ``make signoff`` on a clean clone at that
commit, and ``signoff run --release`` on each level. All runs used this machine's 15 cores, the flow at its
pinned eight threads.

The release build
-----------------

The repository was cloned at 179dad1 into an empty folder, with no build folder and no earlier results, and
``make signoff`` (``scripts/signoff_all.sh``) ran once in it, from 11:05 to 16:15, in 5 h 10 min:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - partition, synthesis to GDS and hand-off views (``make handoff-drx_rx``)
     - 12 min
     - rx_route_7 again: the final DEF equals rx_route_7's byte for byte
   * - partition sign-off, four jobs, beside the top's build
     - 46 min
     - ``SIGNOFF PASS drx_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - top, synthesis to GDS and hand-off views (``make handoff-drx_top``)
     - 2 h 06 min
     - top_route_14
   * - top sign-off, eight jobs
     - 2 h 41 min
     - ``SIGNOFF PASS drx_top: 31 passed; not applicable: frozen, rebuilt, faults``
   * - own scripts: ``make targets``, ``make scan-sim``, ``make xcheck``
     - 11 min
     - ``make targets`` fails (below); ``make scan-sim`` and ``make xcheck`` pass

``make signoff`` ended with ``not signed off: targets``.

**top_route_14 is a layout of its own.** The top's synthesized netlist and placed database equal those of
top_route_13, which was built from the same inputs at commit 8c48d60, but from the tree stage on the databases
differ: the tree stage, at the same eight threads and with the same inputs (its input digest is the same), wrote
another database. The differences are small (global route: clk_q setup TNS -61.854 against -61.837 ns), and
every later stage differs with it. The README's figures and the generated tables of the hand-off documents
therefore come from top_route_14.

The top's full run (the kit's full deck, 862 rules):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  placement    3 of 3 items passed, 284 s
   PASS  crossings    10 of 10 items passed, 317 s
   PASS  bench        16 of 16 items passed, 494 s
   PASS  grid         7 of 7 items passed, 554 s
   PASS  antenna      1 of 1 items passed, 589 s
   PASS  parasitics   3 of 3 items passed, 626 s
   PASS  electrical   19 of 19 items passed, 631 s
   PASS  slack        42 of 42 items passed, 632 s
   PASS  corners      12 of 12 items passed, 639 s
   PASS  power        5 of 5 items passed, 787 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  coverage     3 of 3 items passed, 868 s
   PASS  clocks       13 of 13 items passed, 880 s
   PASS  constrained  19 of 19 items passed, 880 s
   PASS  exceptions   3 of 3 items passed, 880 s
   PASS  sdc          22 of 22 items passed, 881 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  gatesim      22 of 22 items passed, 915 s
   PASS  macros       19 of 19 items passed, 936 s
   PASS  lvs          13 of 13 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  rtl          7 of 7 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 9642 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drx_top: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.835 ns, hold +0.052 ns, 122.62 mW, IR drop 0.11% (VSS) and 0.09% (VDD), 865,850 um2 of cells
and 4.08 m of wire; the deck check ended last, at 9,642 s. The own scripts on the same build:

- ``make targets`` fails: top insertion clk_core 5.375 ns (limit 5.1), skew clk_q 1.047 ns (0.8), crossing
  skew clk_core to clk_q 0.912 ns (0.5), and flat timing on hold inside the partitions (review case C1): -0.633
  and -0.867 ns at slow on clk_core and clk_h, -0.342 and -0.382 ns at fast, -0.819 and -0.376 ns in shift. The
  partition's clock and area targets, the top's hold buffers (5.94%) and channels (20.64 um) pass.
- ``make scan-sim`` passes: 8 chains, 15,170 flops at the top, 2 chains, 2,672 flops in the partition.
- ``make xcheck`` passes.

Release runs
------------

``signoff run --release`` applies the release bars, under which nothing may stand open. It ran on the release
build's databases, the partition at three jobs and the top at four, beside the top's full run. For a design of
over 10,000 cells it leaves out the kit's extra deck rules (590 rules instead of 862), and says so; the full
run above ran them.

drx_rx, in 33 min::

   SIGNOFF PASS drx_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.558 ns, hold +0.066 ns, 25.25 mW and 23,976 cells, the recorded figures.

drx_top, in 43 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  placement    3 of 3 items passed, 702 s
   PASS  grid         7 of 7 items passed, 721 s
   PASS  crossings    10 of 10 items passed, 725 s
   PASS  bench        16 of 16 items passed, 1486 s
   PASS  parasitics   3 of 3 items passed, 1574 s
   PASS  electrical   19 of 19 items passed, 1578 s
   PASS  slack        42 of 42 items passed, 1581 s
   PASS  power        5 of 5 items passed, 1587 s
   PASS  corners      12 of 12 items passed, 1588 s
   PASS  coverage     3 of 3 items passed, 1591 s
   PASS  routing      6 of 6 items passed, 1644 s
   PASS  exceptions   3 of 3 items passed, 1695 s
   PASS  constrained  19 of 19 items passed, 1695 s
   PASS  clocks       13 of 13 items passed, 1695 s
   PASS  sdc          22 of 22 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1748 s
   PASS  macros       19 of 19 items passed, 2029 s
   PASS  gatesim      22 of 22 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  lvs          13 of 13 items passed, 2320 s
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  rtl          7 of 7 items passed, 2607 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drx_top: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.835 ns, hold +0.052 ns, 122.62 mW, 865,850 um2 of cells and 4.08 m of wire.

The same two runs on the layouts of the development line at this design (rx_route_7 and top_route_13, built at
commit 8c48d60) gave the same verdicts, ``SIGNOFF PASS drx_rx: 30 passed`` and ``SIGNOFF PASS drx_top: 31
passed``, with setup +0.841 ns and hold +0.044 ns at the top.

What the release does not sign off
----------------------------------

Sign-off judges the levels as the configuration asks: the top with the partitions' views, not flat. The
project's own targets that stay missed are listed in the README and ``signoff/pending``: clk_core insertion,
the skew within clk_q and at the clk_core to clk_q crossing, and flat timing across both levels (review case
C1). ``runs/c1_local_gates.rst`` gives the attempt that clears C1's flat hold, which is not part of this
release.
