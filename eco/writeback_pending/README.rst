Release 1.1 change: WRITEBACK_PENDING
=====================================

Release 1.1 adds bit 3 of ``STATUS``, ``WRITEBACK_PENDING``, which is 1 while the write-back tracker holds an entry (Surfbird-DDU
interface, Write-back pending). The change is kept as ``change.patch``, which ``make eco-src`` applies to copies of ``rtl/`` and
``tb/`` in ``build/eco/src``, so that both stay at release 1.0. Its RTL part feeds the tracker's inverted empty flag to bit 3 of
``STATUS``. Its testbench part adds a model of the bit to the reference model, checks every ``STATUS`` read against it, and adds
the tests below. ``eco/design.json`` describes the patched sources, and its twelve bench runs are release 1.0's with the new tests
appended.

Reference model
---------------

The bench sees the tracker only through the ports, so it cannot know the edge at which an entry opens or is released. It checks bit
3 against a window instead. ``ddu_tracker_ref`` in ``tb/ddu_ref_pkg.sv`` keeps every compressed form read since the last ``rst_n``,
with whether its lookup took an entry, and gives two flags for each ``clk`` edge: an entry must be open, and an entry may be open.

.. list-table::
   :header-rows: 1

   * - case
     - must be open
     - may be open
   * - planes tile with an entry
     - from the handshake of its compressed form read until 4 cycles after the handshake of its metadata write
     - until 100 cycles after the metadata write's handshake, or until the next write-back's first sector write if that comes
       first
   * - planes tile with a format error and an entry
     - from the handshake of its compressed form read until the form returns
     - until every request for the tile sent before the form read has returned
   * - planes tile expanded without an entry
     - never
     - never
   * - request for a planes tile outstanding
     - never
     - while it is outstanding

``rst_n`` clears every entry. A form read takes no entry when 16 other entries must have been open from the first send of the
tile's outstanding requests to the read, and takes one when fewer than 16 other tiles may have held an entry in that time.
Otherwise its entry is unknown and counts as may only, until a write-back of the tile shows that it had one or a second expansion
shows that it had none (a tile with an entry is pinned and never evicted).

The 4 cycles are the cache update's read, compare and write after the handshake. The 100 cycles bound an update that waits behind a
line fill of 16 writes and for stamp reads. In a copy of the bench that also watched the tracker's empty flag, no edge disagreed
with the model over the twelve runs, 39 more seeds of ``random``, four more seeds of ``o4_epoch_withheld``, ``format``, ``control``
and ``meta_fill_wait``, and twelve seeds of the new tests. The longest release came 21 cycles after the handshake.

A register read captures ``STATUS`` at a ``clk`` edge after its address handshake and before its response handshake. Every
``STATUS`` read fails if bit 3 is 1 and no entry may be open at any edge between the two handshakes, or if it is 0 and an entry
must be open at all of them. Where an older test names a ``STATUS`` value, bits other than bit 3 are compared. The new tests name
the whole value, and fail as well where the model leaves bit 3 open over the read.

Two things are left unchecked. A bit 3 that cleared at the metadata write's handshake, not at the release, would be seen only by a
read that captures in the following four cycles, and no test aims a read there. Entries of unknown state weaken the check while 16
or more tiles may hold entries, as in ``o4_epoch_withheld``, ``workload`` and ``random``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - run
     - checks
   * - ``e1_pending_invalidate``
     - ``+test=r3_enable_after_reset,control,credit_order,r1_invalidate_drain,m1_invalidate_held_fill,e1_pending_invalidate``
     - Four planes tiles expanded with their epoch withheld: ``STATUS`` reads 0xD, then 0xF throughout 300 cycles of
       ``INVALIDATE``. After the epoch, polled ``STATUS`` never shows bit 3 set with ``BUSY`` clear or set again once clear. Then
       ``INVALIDATE`` with a fill's sector returns held by the L2 reads 0x7 (``BUSY`` without bit 3) for 200 cycles.
   * - ``e1_pending_full``
     - ``+test=o4_epoch_withheld,e1_pending_full``
     - Sixteen planes tiles take every entry and wait for their epoch, and one more planes tile is expanded. ``STATUS`` reads 0xD
       until the sixteen are written back, then 0x5, and still 0x5 after the extra tile's own epoch, which is never written back.
   * - ``pending_after_reset``
     - ``+test=l5_epoch_after_reset,l5_ctl_reset,r6_axi_in_reset,pending_after_reset``
     - Three tiles waiting: ``STATUS`` reads 0xD, and 0xD again after ``ctl_rst_n``. After ``rst_n`` it reads 0x0, then 0x1 with
       ``ENABLE`` and 0x5 with the epoch. The tiles, still planes, are expanded again (0xD) and written back (0x5).
   * - ``e2_pending_every_register``
     - ``+test=format,e2_pending_every_register``
     - Two entries open and every register but ``STATUS`` holding a value with bit 3 clear: the 13 registers and three unmapped
       addresses read exactly. Again with bases, ``CLEAR_DEPTH``, ``RETIRED_EPOCH`` and ``REQUESTS`` holding bit 3 set, and again
       with no entry open.

Bad inputs
----------

``eco/writeback_pending/selftest.sh`` builds the bench twice in Verilator: on release 1.0's RTL, and on the patched RTL with
``selftest.patch``, whose plusarg ``+bad_input=N`` selects one of four wrong versions of bit 3 and which is the design without it.
The design must pass the four tests, and each bad input must fail its test with the message given. It takes about eight minutes
with ``CI_THREADS=4``. Its run on the sources of commit ``bf6905c`` ended with 0 of 10 wrong:

.. list-table::
   :header-rows: 1

   * - bad input
     - test
     - first failure
   * - release 1.0's RTL (bit 3 reads 0)
     - ``e1_pending_invalidate``
     - STATUS with write-backs waiting for their epoch: STATUS reads 00000005, expected 0000000d
   * - release 1.0's RTL
     - ``e1_pending_full``
     - STATUS with all 16 write-back entries open: STATUS reads 00000005, expected 0000000d
   * - release 1.0's RTL
     - ``pending_after_reset``
     - STATUS with write-backs waiting: STATUS reads 00000005, expected 0000000d
   * - release 1.0's RTL
     - ``e2_pending_every_register``
     - STATUS with two entries open: STATUS reads 00000005, expected 0000000d
   * - release 1.0's RTL
     - ``r1_invalidate_drain``
     - STATUS 00000007 has bit 3 clear while a tracker entry is open (read at cycles 1358 to 1364)
   * - 1, bit 3 held 255 cycles after the tracker empties
     - ``e1_pending_invalidate``
     - STATUS 0000000d: BUSY clear before bit 3
   * - 2, bit 3 from a count of every planes reservation, with or without an entry, less the releases
     - ``e1_pending_full``
     - STATUS after the 16 write-backs: STATUS reads 0000000d, expected 00000005
   * - 3, bit 3 from a count of entries cleared by ``ctl_rst_n`` instead of ``rst_n``
     - ``pending_after_reset``
     - STATUS after ctl_rst_n: STATUS reads 00000005, expected 0000000d
   * - 4, bit 3 ORed into every register read
     - ``e2_pending_every_register``
     - two entries open, bit 3 clear: register 000 reads 00000009, expected 00000001

With bad input 4 all 12 other registers and the three unmapped addresses read bit 3 set. The four tests also pass in the four-state
simulator.
Figures
-------

``make eco-test CI_THREADS=4`` (checks lock, design, bench, coverage and mutants of ``signoff/ddu_eco.toml``) on commit
``e24eee0`` ended in SIGNOFF PARTIAL with every check that it runs passed, except lock, which was not applicable because the run
found no lock file to compare. Its lines::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 433 s

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bar
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 85%
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 70%
   * - lines covered
     - 856 of 858 (99.8%)
     - 90%
   * - branches covered
     - 359 of 363 (98.9%)
     - 90%
   * - ``bench_staging_bytes_per_cycle``
     - 61.07
     - 57.6
   * - ``bench_staged_read_latency_cycles``
     - 5
     - 6

The three survivors are release 1.0's (Surfbird-DDU testbench, Survivors). No mutant of the default draw fell on the
changed lines, so faults of bit 3 itself are shown only by the bad inputs above.
