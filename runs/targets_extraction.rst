Own scripts on sign-off's extraction
====================================

The own scripts (``make targets``, ``make flat-timing``, ``make clock-pairs``, ``make known-risks``, ``make
abstract-vs-flat``) timed each routed level with an extraction of their own: one nominal extraction, read at the
slow and the fast corner alike, without the kit's via resistances. Sign-off extracts with the kit's rules and via
resistances and scales capacitance by 1.12 at slow and 0.88 at fast, and the flow's final stage writes that
extraction for each corner (``flow/lib/extract.tcl``; ``runs/top_correlation.rst`` compares it with sign-off). The
scripts now read the flow's files (``final_slow.spef``, ``final_fast.spef``, and ``final.spef`` at typical) of
each level; a missing file fails them. The nominal extraction stays for the fault runs.

The gap was found by reading the scripts, not by a failing check. Every own figure before this change, the
release run's included (``runs/release.rst``), was read on the nominal extraction and stays as that run read it.

Both readings on the same layouts, top_route_16 and rx_route_7, at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - nominal extraction
     - sign-off's extraction
   * - top insertion clk_core, clk_h, clk_q (5.1, 5.6, 5.6 ns)
     - 5.365, 5.566, 5.418 ns
     - **5.389, 5.715, 5.616 ns**
   * - top skew clk_h, clk_q (0.8 ns)
     - 0.523, 0.740 ns
     - 0.540, 0.794 ns
   * - top crossing skew clk_core to clk_q (0.5 ns)
     - 0.464 ns
     - 0.335 ns
   * - partition insertion clk_core, clk_h, clk_q
     - 1.603, 1.562, 1.643 ns
     - 1.628, 1.596, 1.684 ns
   * - partition skew clk_core, clk_h, clk_q; crossing skew
     - 0.156, 0.195, 0.266; 0.158 ns
     - 0.157, 0.203, 0.273; 0.147 ns
   * - flat insertion clk_core, clk_h, clk_q
     - **5.673, 5.641, 5.674 ns**
     - **5.756, 5.733, 5.750 ns**
   * - flat skew clk_q
     - **0.996 ns**
     - **0.927 ns**
   * - flat hold, functional, slow: clk_core, clk_h, clk_q
     - +0.077, +0.009, +0.097 ns
     - +0.063, +0.026, +0.162 ns
   * - flat hold, functional, fast: clk_core, clk_h, clk_q
     - +0.052, +0.037, +0.020 ns
     - +0.053, +0.030, +0.020 ns
   * - flat hold, shift, slow and fast
     - +0.009, **-0.014 ns**
     - +0.026, **-0.013 ns**
   * - flat setup, functional, slow: clk_core, clk_q
     - +0.502, +0.532 ns
     - +0.222, +0.422 ns

Misses are in bold. On sign-off's extraction the insertion of clk_h and clk_q joins that of clk_core among the
misses, and the clk_q skew keeps 6 ps of its limit.

The shift miss at fast lies on a top path, ``u_link_queue/read_gray[6]`` to ``u_link_queue/u_read_sync/stage1[6]``,
which sign-off's shift hold at fast reads at +0.087 ns: flat timing reads it 0.10 ns worse on the same
extraction. The cause of that gap on a path with no partition in it is not found yet, and the flat figure stays
as a listed miss.
