Release 1.2
===========

``signoff run signoff/ddu_eco2.toml --release --out build/signoff/ddu_eco2_release`` ran on the build of the release
1.2 closing run (``eco2.rst``), made by ``make signoff`` from a clean checkout of commit ``e56cecc``, with the
``ddu_eco2`` figures that run recorded in ``signoff.csv``. It ran from 14:49 to 15:21, 32 minutes on 8 threads, beside
the closing run's own checks for its first minutes, and ended in SIGNOFF PASS, with the record check holding each of
the run's recorded figures to the run's own and the frozen check passing against the release 1.1 final DEF.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 161 s
   PASS  crossings    2 of 2 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  frozen       12 of 12 items passed, 400 s
   PASS  grid         7 of 7 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  parasitics   3 of 3 items passed, 569 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  slack        36 of 36 items passed, 573 s
   PASS  corners      14 of 14 items passed, 573 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  macros       11 of 11 items passed, 851 s
   PASS  power        4 of 4 items passed, 856 s
   PASS  gatesim      24 of 24 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  routing      6 of 6 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  exceptions   3 of 3 items passed, 1562 s
   PASS  clocks       16 of 16 items passed, 1562 s
   PASS  constrained  19 of 19 items passed, 1563 s
   PASS  sdc          21 of 21 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ddu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check again found 0 cells added, removed, moved or resized, 23 nets rerouted and 0 changes on M5 to M7 and
V4 to V6, with the excepted spare flop as the clock tree's one change. The mutants check drew the same 30 and 20
mutants as the ``--record`` run and left the same three survivors (Surfbird-DDU testbench, Survivors). The rtl check
again rests 101 of its 46,318 compare points on random cycles; the project's own proof of the ECO netlist against the
changed RTL is in ``final_equivalence.rst``.
