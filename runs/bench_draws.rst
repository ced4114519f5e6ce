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

Draws on the speed grade's sources
----------------------------------

The speed grade's default draw and ``--seed 2`` had picked the same mutants as release 1.2's (``tb/README.rst``,
Mutants). The draws with ``--seed 3`` to ``--seed 6`` were then run on ``rtl_1125/`` with the locked testbench and both
changes' patches, each as ``signoff run signoff/ddu_1125.toml --only mutants --seed N`` with its own ``--out``, four
threads each, two at a time:

.. code-block:: text

   --seed 3   PASS  mutants      2 of 2 items passed, 174 s
              note: survivor 29 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_tags.ready (Yosy...
   --seed 4   PASS  mutants      2 of 2 items passed, 256 s
              note: survivor 2 (all): rtl_1125/ddu_bank_arb.sv:73: u_arb.queue_count[1] stuck at 0 in 'queue_count !=...
              note: survivor 7 (all): rtl_1125/ddu_meta_cache.sv:127: u_meta.writer_port stuck at 1 in 'end else if (...
              note: survivor 11 (all): rtl_1125/ddu_pkg.sv:55: bit 21 of 'and' stuck at 0 in '|mask[8*g +: 8]', in th...
              note: survivor 98 (control): rtl_1125/ddu_meta_cache.sv:220: u_meta.u_ram.rdata[22] stuck at 1 in 'rdat...
              note: survivor 109 (control): rtl_1125/ddu_tracker.sv:91: 'open_valid && open_entry == 4'(e)' stuck at ...
   --seed 5   PASS  mutants      2 of 2 items passed, 170 s
              note: survivor 0 (all): rtl_1125/ddu_clock_gate.sv:17: u_expand.u_lanes.g_lane[0].u_lane.g_gate[0].u_ga...
              note: survivor 6 (all): rtl_1125/ddu_tracker.sv:112: 'open_entry == 4'(e)' stuck at 0, in the logic of ...
   --seed 6   PASS  mutants      2 of 2 items passed, 179 s
              note: survivor 24 (all): rtl_1125/ddu_unpack.sv:139: 'phase == 3'd0' stuck at 1, in the logic of u_expa...

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - same mutants as release 1.2's draw
   * - ``--seed 3``
     - 29 of 30
     - 20 of 20
     - yes, 51 of 51 rows
   * - ``--seed 4``
     - 27 of 30
     - 18 of 20
     - yes, 50 of 50 rows
   * - ``--seed 5``
     - 28 of 30
     - 20 of 20
     - yes, 52 of 52 rows
   * - ``--seed 6``
     - 29 of 30
     - 20 of 20
     - yes, 51 of 51 rows

The figures are those of release 1.2's draws on commit ``84504cb``. To compare the draws, the same four seeds were run
on release 1.2's sources (``signoff run signoff/ddu_eco2.toml --only mutants --seed N``), and each mutant list
(``mutants/mutants.csv``) was compared row by row with the speed grade's, after the folder of the sources was taken out
of each file name. Every row agreed in its number, draw, change and verdict, the set-aside and proved rows included, and
both configurations left the same nine survivors.

Survivor 29 of ``--seed 3`` names no line. The draw's mutated netlist puts it in the write under ``!rst_n`` of
``ready[45]`` (``ddu_stage_tags.sv``, line 117), which then loads ``4'b0010``. Survivor 11 of ``--seed 4`` sits in the
call of ``first_of_64`` that chooses the next tag while a read is issued.

Each survivor is compared at the ports with the design by ``make grade-survivors`` (``runs/grade_survivors.rst``),
which writes every survivor into its own copy of ``rtl_1125/``, binds into ``ddu_tb`` a module that prints every output
at each ``clk`` edge where one changed, and repeats the twelve runs with the design and with each mutant. Eight
survivors gave traces equal to the design's in all twelve runs. The read tag past tag 21 changed ``l2_rd_req_tag``
alone, in three runs (``+test=uncontended,...``, ``+test=l4_reset_returns,...`` and ``+test=random``), where 10, 65 and
44 reads were presented with another free tag at the same address and in the same cycle. A mutant caught by the draw
(``--seed 4``, mutant 0) changed the traces of ten runs, which shows that the comparison sees a change. The note of
survivor 0 of ``--seed 5`` names the shared clock net after the first gate of lane 0, and the draw's netlist places the
change in the gate of read tag entry 13, as its reason says.

The step of each reason that rules a state out is watched in the same runs by further modules bound into ``ddu_tb``,
which print a line whenever the state is reached after the first ``rst_n``. None was printed for the design or any
survivor: no request, reservation, fill, expansion or unpin reached the staging tags between ``rst_n`` and the end of
the start-up sweep, the staged-read queue never held more than 4 reads, the metadata SRAM's output was used only after
its user's own read, no read tag was issued while in flight, the cache update never checked an invalid entry, no
tracker entry was waiting before its stamp flag loaded, the enable of read tag entry 13 was never 1 in two cycles
running, and the unpack stage's tile registers would have stored their own values in every busy cycle after phase 0.
An entry was opened and another released in the same cycle 29 times, never the same entry. A mutant caught by its draw
(``--seed 6``, mutant 92, ``read_space`` stuck at 1) reached the queue's watch in nine runs.

The reasons of ``tb/README.rst`` (Survivors) were checked against ``rtl_1125/``, whose lines are release 1.2's, and no
survivor changes a behaviour that the specification or the interface manual defines. So no new check was written, the
speed grade's bench list is unchanged. The four draws were later run again to read each survivor's exact change for
``make grade-survivors``, and gave the same figures and survivors (``runs/grade_survivors.rst``).

The bench and coverage of the speed grade were run again on the same checkout, ``signoff run signoff/ddu_1125.toml
--only lock,design,bench,coverage -j 4``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 80 s
   figures: bench_staging_bytes_per_cycle=61.07 bench_staged_read_latency_cycles=5

Coverage was 99.77% of lines (858 of 860) and 98.90% of branches (359 of 363). The lock check gave N/A, because the
checkout had no copy of the locked files beside it, so this run does not show the lock.
