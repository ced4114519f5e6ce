Mutant draws on release 1.2's sources
=====================================

Release 1.2 was signed off on the default draw of mutants. A second draw, ``--seed 2``, caught 24 of 30 over all modules,
under the bar of 85%, so the default draw and the draws with ``--seed 2`` to ``--seed 6`` were run on release 1.2's
sources with the testbench of commit ``e56cecc``, each as ``signoff run signoff/ddu_eco2.toml --only mutants --seed N``
with its own ``--out``, four threads each, three at a time. Two draws missed the bar:

.. code-block:: text

   --seed 2:  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   --seed 4:  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The 32 survivors of the five extra draws were read from each draw's ``mutants.csv`` and ``mutated.v``, which also tell
which copy of a loop a mutant sits in. Thirteen new tests fail on 19 of them (``tb/README.rst``, Tests for the
survivors), each seen to fail on its mutant written into a copy of the sources (``make bench-mutants``). The other 13
survivors change no output, or only one that the interface manual gives no meaning or leaves free, and are listed
with their reasons (``tb/README.rst``, Survivors).

A first repeat of the draws, on commit ``22e50a0``, still had one survivor of ``--seed 4`` that a new test was written
for: the woken flag of request entry 4 (``ddu_req_queue.sv``, line 240). The table of ``make bench-mutants`` had written
that mutant into every copy of the loop, where the draw had put it in the copy of entry 4 alone, and the test's four
waiters used entries 0 to 3 only. ``cache_fill_pace`` now has sixteen waiters, one in each entry, and the table writes
the mutant in entry 4 only (commit ``70bda6e``).

All draws were then run again on commit ``84504cb``, together with ``--only lock,design,bench,coverage,mutants`` for
each of the three releases' configurations:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, ``e56cecc``
     - control logic, ``e56cecc``
     - all modules, ``84504cb``
     - control logic, ``84504cb``
   * - default
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
   * - ``--seed 2``
     - 24 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20
   * - ``--seed 3``
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 20 of 20
   * - ``--seed 4``
     - 25 of 30
     - 17 of 20
     - 27 of 30
     - 18 of 20
   * - ``--seed 5``
     - 26 of 30
     - 19 of 20
     - 28 of 30
     - 20 of 20
   * - ``--seed 6``
     - 26 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20

.. code-block:: text

   default    PASS  mutants      2 of 2 items passed, 272 s
   --seed 2   PASS  mutants      2 of 2 items passed, 328 s
   --seed 3   PASS  mutants      2 of 2 items passed, 274 s
   --seed 4   PASS  mutants      2 of 2 items passed, 395 s
   --seed 5   PASS  mutants      2 of 2 items passed, 293 s
   --seed 6   PASS  mutants      2 of 2 items passed, 280 s
   ddu        PASS  bench        16 of 16 items passed, 122 s
              PASS  coverage     3 of 3 items passed, 125 s
              PASS  mutants      2 of 2 items passed, 368 s
   ddu_eco    PASS  mutants      2 of 2 items passed, 390 s
   ddu_eco2   PASS  mutants      2 of 2 items passed, 410 s
              figures: bench_staging_bytes_per_cycle=61.07 bench_staged_read_latency_cycles=5

The default draws of all three configurations caught 28 of 30 and 19 of 20, with the same three survivors as before.
Coverage stayed at 99.8% of lines and 98.9% of branches in each, and the bench's figures, which are the only ones of
these checks in the record (``runs/signoff.csv``), did not move: 61.07 bytes per cycle and 5 cycles. So no record
was renewed. The twelve runs took 3.5 s of simulation on release 1.0's sources, against 2.3 s before, and 3.7 s on
release 1.2's.

Sign-off of the release 1.2 layout with the new testbench
---------------------------------------------------------

The whole sign-off run was repeated on the build of release 1.2's closing run (``runs/eco2.rst``), from a clone of
commit ``84504cb`` whose release 1.2 sources were made again with the new testbench, ``signoff run
signoff/ddu_eco2.toml`` without ``--record``, six threads, 33 minutes. Its gate-level runs take the new tests on the
synthesized and the final netlist:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 438 s
   PASS  bench        16 of 16 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1661 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ddu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of release 1.2's record. On the same build, ``signoff run signoff/ddu.toml`` and
``signoff/ddu_eco.toml`` with ``--only bench,gatesim`` ran the new tests on release 1.0's and release 1.1's synthesized
and final netlists:

.. code-block:: text

   ddu       PASS  bench        16 of 16 items passed, 47 s
             PASS  gatesim      24 of 24 items passed, 369 s
   ddu_eco   PASS  bench        16 of 16 items passed, 58 s
             PASS  gatesim      24 of 24 items passed, 378 s

Protocol models at four sectors
-------------------------------

``make model-four-sectors`` ran both protocol models with ``SECTORS`` at 4, two threads each, side by side, under a
one-hour limit and 14 GiB of address space (rumur 2025.02.02). Both ended with no error:

.. code-block:: text

   messages: exit 0
   	Elapsed (wall clock) time (h:mm:ss or m:ss): 27:50.69
   	Maximum resident set size (kbytes): 1919136
   	21066066 states, 171275684 rules fired in 1670s.
   pipeline: exit 0
   	Elapsed (wall clock) time (h:mm:ss or m:ss): 38:09.83
   	Maximum resident set size (kbytes): 1198384
   	13086580 states, 168640800 rules fired in 2290s.

The two-sector runs, repeated in the same session, gave the recorded 3,366,598 and 2,553,130 states. ``make model`` now
runs both sizes.

CI
--

``.ci/run`` gained ``make bench-mutants``. With the larger testbench the ECO selftests' optimised builds took 716 s and
508 s in a CI run at commit ``cac6ed4`` (1,993 s in all, 11 passed). Both selftests and ``make bench-mutants`` now build
without optimisation, with the same results, and CI at commit ``9603a36`` took 843 s with 11 steps passed and none
failed (test 341 s, bench-mutants 72 s, ECO selftests 81 s and 46 s), in a fresh clone with an empty ``HOME``.
