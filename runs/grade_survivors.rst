Survivors of the speed grade's draws at the ports and in their watches
======================================================================

The mutant draws with ``--seed 3`` to ``--seed 6`` on ``rtl_1125/`` leave nine survivors, whose reasons are given in
``tb/README.rst`` (Survivors). ``make grade-survivors`` writes each of them into its own copy of ``rtl_1125/``, builds
the speed grade's testbench (the locked files with both changes' patches, from ``build/eco2/src/tb/``) on the design
and on every copy, and runs the twelve runs of the sign-off bench on each, with the plusargs of ``design_1125.json``,
``+verilator+seed+1`` and ``+period_ns=0.888`` as sign-off gives them. A module bound into ``ddu_tb`` prints every
output of ``dut`` at each ``clk`` edge where one changed, and the mutant's trace is compared with the design's port by
port. Further bound modules watch the states that the reasons rule out and print a line whenever one is reached, with
counts of the related events at the end of the run. The table, trace, watches and driver are in ``tests/survivors/``.
The mutants are written through the selector of ``tests/mutants/apply.py`` and switched on with ``+mutant=1``.

A survivor passes a run when its trace differs from the design's only in the ports its table row allows and no watch
prints. The design must end every run in ``BENCH PASS`` and reach no watch. Two mutants that their draws caught are run
as controls: seed 4's mutant 0 must change the traces, and seed 6's mutant 92, ``read_space`` stuck at 1, which lets
the lookup send staged reads into a full queue, must reach the watch of the queue count.

Draws
-----

The four draws were run again on a checkout whose ``rtl_1125/`` and testbench are those of release 2.0 (commit
``d6d2e07``), as ``signoff run signoff/ddu_1125.toml --only mutants --seed N`` with their own ``--out``, four threads
each, two at a time. They gave the figures and survivors of
``runs/bench_draws.rst``:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
     - time
   * - ``--seed 3``
     - 29 of 30
     - 20 of 20
     - 29
     - 249 s
   * - ``--seed 4``
     - 27 of 30
     - 18 of 20
     - 2, 7, 11, 98, 109
     - 352 s
   * - ``--seed 5``
     - 28 of 30
     - 20 of 20
     - 0, 6
     - 247 s
   * - ``--seed 6``
     - 29 of 30
     - 20 of 20
     - 24
     - 232 s

Each mutation was read from the draw's ``mutants/mutants.csv`` and from the selector's wiring in
``mutants/mutated.v``, and written into the RTL as follows:

.. list-table::
   :header-rows: 1

   * - draw, survivor
     - place
     - mutation as written
   * - seed 3, 29
     - ``ddu_stage_tags.sv``, line 117
     - ``rst_n`` loads ``4'b0010`` into ``ready[45]``
   * - seed 4, 2
     - ``ddu_bank_arb.sv``, line 73
     - ``queue_count[1]`` taken as 0 in ``queue_count != 3'd4``
   * - seed 4, 7
     - ``ddu_meta_cache.sv``, line 127
     - ``ram_ce`` is 1 in every cycle, the other SRAM inputs unchanged
   * - seed 4, 11
     - ``ddu_pkg.sv``, line 55
     - group 2's ``group_any`` ignores mask bit 21 in the call of ``first_of_64`` on ``others`` in ``ddu_fetch.sv``
   * - seed 4, 98
     - ``ddu_meta_cache.sv``, line 220
     - ``rdata[22]`` taken as 1 in ``update_hit``
   * - seed 4, 109
     - ``ddu_tracker.sv``, line 91
     - entry 11's open term lost only where it blocks the release branch of ``phase``
   * - seed 5, 0
     - ``ddu_clock_gate.sv``, line 17
     - ``clk`` taken as 1 in ``clk & enable_latched`` of ``u_fetch.g_tag[13].u_entry.u_gate``
   * - seed 5, 6
     - ``ddu_tracker.sv``, line 112
     - ``stamp_loaded[4]`` not cleared at the open of entry 4
   * - seed 6, 24
     - ``ddu_unpack.sv``, line 139
     - ``phase == 3'd0`` taken as 1 in ``tile_start``

The note of survivor 0 of ``--seed 5`` names the clock net ``u_expand.u_lanes.g_lane[0].u_lane.g_gate[0].u_gate.clk``,
which is the flattened name that the shared ``clk`` net took, and its full text ends with "in the logic of
``u_fetch.g_tag[13].u_entry.u_gate.gclk``". The netlist agrees: the mutated AND clocks the 13-bit register selected by
``free_tag == 13``. So the reason's instance, read tag entry 13, is the right one, and no decoder lane's gate is
involved. The table picks that instance by its hierarchical name, and each run of that copy must print the guard's
line, which shows that the mutant is in place.

Results
-------

``make grade-survivors GRADE_SURVIVORS_THREADS=8`` ran on the same checkout with ``tests/survivors/`` as committed
with this record, 160 s in all (12 builds without optimisation and 144 runs, eight at a time). It passed:

.. code-block:: text

   grade survivors: design test=workload: BENCH PASS, no watch reached
   ...
   grade survivors: design test=random,seed=1: BENCH PASS, no watch reached
   grade survivors: fetch_tag_past_21 test=uncontended,...: l2_rd_req_tag at 20 edges from edge 27783 as allowed,
      10 reads at the design's edges and addresses with another tag, watch read_tag silent
      (tag_21_with_another_free 4; tag_21_alone 0)
   grade survivors: fetch_tag_past_21 test=l4_reset_returns,...: l2_rd_req_tag at 1716 edges from edge 4049 as allowed,
      65 reads at the design's edges and addresses with another tag, watch read_tag silent
      (tag_21_with_another_free 57; tag_21_alone 0)
   grade survivors: fetch_tag_past_21 test=random,seed=1: l2_rd_req_tag at 336 edges from edge 3721 as allowed,
      44 reads at the design's edges and addresses with another tag, watch read_tag silent
      (tag_21_with_another_free 34; tag_21_alone 0)
   grade survivors: control woken_outcome_valid_inverted differs as it must: traces in 10 of 12 runs: ...
   grade survivors: control arb_read_space_always differs as it must: watch queue_count in 9 of 12 runs: ...
   grade survivors: 0 failures in 9 survivors, 2 controls and 12 runs
   grade survivors: 160 s with 8 jobs

The twelve design lines all read as the first, and the other 105 survivor lines read "ports equal, watch ... silent".
Over the twelve runs of each mutant:

.. list-table::
   :header-rows: 1

   * - survivor
     - traces equal
     - watch, never reached
     - counted
   * - ready bits of slot 45
     - 12 of 12
     - request, reservation, fill, expansion or unpin at the tags from ``rst_n`` to the end of the start-up sweep
     - 68 such windows
   * - queue count bit 1
     - 12 of 12
     - more than 4 staged reads queued
     - 4,130 cycles at 4, in 9 runs
   * - metadata SRAM enabled
     - 12 of 12
     - a lookup, stamp load or update check using ``rdata`` without its own read in the cycle before
     - 72,948 cycles without a user
   * - read tag past 21
     - 9 of 12
     - a tag issued while in flight
     - 95 issues with tag 21 the only free one of 0 to 23, none with no other tag free
   * - valid bit of the update's hit
     - 12 of 12
     - an update checking an invalid entry
     - 968 checks
   * - tracker entry 11
     - 12 of 12
     - one entry opened and released in one cycle
     - 29 cycles with an open and a release
   * - gated clock of read tag entry 13
     - 12 of 12
     - the entry's enable in two cycles running, or the entry in use while it loads
     - 381 loads
   * - stamp flag of tracker entry 4
     - 12 of 12
     - an entry waiting before its stamp flag loads
     - 37 opens of entry 4
   * - unpack tile registers
     - 12 of 12
     - a busy cycle after phase 0 in which the tile registers would load a new value
     - 4,866 such cycles

The read tag past 21 changed ``l2_rd_req_tag`` alone, in the three runs above. ``l2_rd_req_valid`` and
``l2_rd_req_addr`` were equal at every edge, and 10, 65 and 44 of the reads presented in those runs carried another
tag. The target counts a read as a stretch of edges over which valid, address and tag stay the same in both traces.
The earlier comparison, whose harness was not committed, had given 48 for the random run. The 29 cycles with an open and a
release fell in four runs (17, 2, 1 and 9).

No watch was reached and no trace differed beyond its expectation, so no test was written and the speed grade's bench
list is unchanged.

Checks of the target
--------------------

The controls passed as above: seed 4's mutant 0 changed 9 to 20 ports in 10 runs, and seed 6's mutant 92 reached the
queue watch in 9 runs. Two failing cases were also seen before this run. A first watch control, seed 3's mutant 104
(``startup_done`` taken as 1 in ``credits_enabled``), brought nothing to the staging tags before the start-up sweep
ended in any run, and the target failed with "control credits_before_startup: watch tags_reset unchanged in every run,
FAIL", so it was replaced. Judging the logs of a trial run again with ``l2_rd_req_tag`` removed from the read tag's
allowed ports gave three FAIL lines and exit 1.

Not run: the four-state simulator, the netlists, and seeds other than ``+verilator+seed+1``. The mutants are the
draws' mutations written by hand into the RTL, checked against the netlists' wiring by reading, not by a proof. The
trace samples the outputs at both ``clk`` edges, so a change between edges that returns before the next edge is not
seen. The mutant of read tag entry 13 runs about seven times slower than the design in Verilator (30 s against 4 s for
``+test=workload``, eight runs at a time). Only the copy of read tag entry 13 prints a line that shows its mutant in
place. The mutants guarded by a loop index (slot 45, tracker entries 11 and 4) print none, and that they act in the
intended copy rests on reading the written sources, so a guard that matched no copy would pass unseen. The logs, with the traces compressed, and the target's whole output
(``make.log``) are in ``build/grade_survivors/``.

Run on release 2.1's sources
----------------------------

Since release 2.1 the target builds the testbench with all three changes' patches (``build/eco3/src/tb/``), and the
runs of ``design_1125.json`` carry the port acceptance tests. ``make grade-survivors GRADE_SURVIVORS_THREADS=8`` was run
again on commit ``e1c03c6``, whose ``rtl_1125/`` is release 2.1's, 303 s in all with the sources prepared afresh. It
passed:

.. code-block:: text

   grade survivors: fetch_tag_past_21 test=random,stray_return_random,seed=1: l2_rd_req_tag at 336 edges from edge 3721
      as allowed, 44 reads at the design's edges and addresses with another tag, watch read_tag silent
      (tag_21_with_another_free 35; tag_21_alone 0)
   grade survivors: 0 failures in 9 survivors, 2 controls and 12 runs
   grade survivors: 303 s with 8 jobs

The twelve design runs ended in ``BENCH PASS`` with no watch reached, and the other 105 survivor lines read "ports
equal, watch ... silent". The read tag past 21 changed ``l2_rd_req_tag`` alone in the same three runs, with 10, 65
and 44 reads carrying another tag, as on release 2.0. The counts of the watches over the twelve runs:

.. list-table::
   :header-rows: 1

   * - survivor
     - release 2.0
     - release 2.1
   * - ready bits of slot 45 (windows)
     - 68
     - 72
   * - queue count bit 1 (cycles at 4)
     - 4,130
     - 4,142
   * - metadata SRAM enabled (cycles without a user)
     - 72,948
     - 75,357
   * - read tag past 21 (issues with tag 21 the only free one of 0 to 23)
     - 95
     - 96
   * - valid bit of the update's hit (checks)
     - 968
     - 1,035
   * - tracker entry 11 (cycles with an open and a release)
     - 29
     - 33
   * - gated clock of read tag entry 13 (loads)
     - 381
     - 403
   * - stamp flag of tracker entry 4 (opens)
     - 37
     - 42
   * - unpack tile registers (busy cycles after phase 0)
     - 4,866
     - 5,208

The counts grew with the new tests in the runs. The watch of read tag entry 13 reads ``head_live``, which in release
2.1's RTL is the judgement stored with the return at its handshake instead of ``in_flight`` at the head's tag, so the
same watch now checks the new gating. The limits listed under Checks of the target hold for this run too.
