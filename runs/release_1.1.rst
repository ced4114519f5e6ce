Release 1.1
===========

``signoff run signoff/ddu_eco.toml --release --out build/signoff/release_eco`` ran on the build of the release 1.1
closing run (``eco.rst``), made by ``make signoff`` from a clean checkout of commit ``2d233d9``, with the ``ddu_eco``
figures that run recorded in ``signoff.csv``. It took 40 minutes on 8 threads, beside the closing run's own checks,
and ended in SIGNOFF PASS, with the record check holding each of the 16 recorded figures to the run's own and the
frozen check passing against the release 1.0 final DEF.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 166 s
   PASS  crossings    2 of 2 items passed, 236 s
   PASS  placement    4 of 4 items passed, 314 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  electrical   13 of 13 items passed, 458 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  corners      14 of 14 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  frozen       6 of 6 items passed, 509 s
   PASS  coverage     3 of 3 items passed, 540 s
   PASS  macros       11 of 11 items passed, 723 s
   PASS  lvs          7 of 7 items passed, 727 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  power        4 of 4 items passed, 1267 s
   PASS  gatesim      24 of 24 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  exceptions   3 of 3 items passed, 1608 s
   PASS  clocks       16 of 16 items passed, 1609 s
   PASS  constrained  19 of 19 items passed, 1609 s
   PASS  sdc          21 of 21 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  rtl          7 of 7 items passed, 2160 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ddu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rtl check again notes that 101 of its 46,315 compare points rest on random cycles. The project's own proof of the
ECO netlist against the changed RTL is in ``final_equivalence.rst``.
