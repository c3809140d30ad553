Release runs
============

``signoff run --release`` runs every check with the release bars, where nothing may stand open.

drx_rx
------

Run on the partition's layout of record (rx_route_7, the same GDS as rx_route_6) at commit 96f3780, with
``--out build/signoff/drx_rx_release -j 4``, in 30 min. Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 28 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  crossings    2 of 2 items passed, 1047 s
   PASS  lvs          11 of 11 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  bench        16 of 16 items passed, 1614 s
   PASS  antenna      1 of 1 items passed, 1619 s
   PASS  coverage     3 of 3 items passed, 1622 s
   PASS  placement    3 of 3 items passed, 1624 s
   PASS  power        5 of 5 items passed, 1632 s
   PASS  electrical   19 of 19 items passed, 1655 s
   PASS  parasitics   3 of 3 items passed, 1655 s
   PASS  slack        42 of 42 items passed, 1656 s
   PASS  corners      12 of 12 items passed, 1656 s
   PASS  grid         7 of 7 items passed, 1679 s
   PASS  clocks       16 of 16 items passed, 1703 s
   PASS  constrained  19 of 19 items passed, 1703 s
   PASS  exceptions   3 of 3 items passed, 1703 s
   PASS  sdc          22 of 22 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1711 s
   PASS  macros       11 of 11 items passed, 1715 s
   PASS  gatesim      22 of 22 items passed, 1723 s
   PASS  rtl          7 of 7 items passed, 1787 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drx_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the recorded run's (setup +0.558 ns, hold +0.066 ns, 25.2 mW, 23,976 cells).

drx_top
-------

Not run. The top has open items in ``signoff/pending``, so a release run can only fail, and its deck checks
alone take over three hours on this machine.
