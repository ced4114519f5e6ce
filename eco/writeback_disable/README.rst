Release 1.2 change: WRITEBACK_DISABLE
=====================================

Release 1.2 adds bit 2 of ``CTRL``, ``WRITEBACK_DISABLE``. While it is 1, a planes tile that the lookup finds takes no tracker
entry and no pin, exactly as when all 16 entries are held: it is expanded and returned with correct depth, stays planes in
memory, is never written back, is not counted by ``WRITEBACKS`` and never sets ``STATUS`` bit 3. Entries opened before the bit
was set are written back as usual, and ``INVALIDATE`` waits for them. A write that clears the bit affects the lookups after its
response. The bit is reset to 0 by ``rst_n`` and kept by ``ctl_rst_n``, as ``ENABLE`` is. Release 1.1 reads it as 0 and ignores it.
Software sets it for a surface that the backend will render again before it is read twice, to save the L2 write bandwidth.

The change is kept as ``change.patch``, which applies after ``eco/writeback_pending/change.patch``. ``make eco2-src`` applies both
to copies of ``rtl/`` and ``tb/`` in ``build/eco2/src``. Its RTL part adds a flop beside ``ENABLE``, written by a ``CTRL`` write
and read back at bit 2, and gates with it the pin that the lookup gives a planes tile, as the tracker's free flag does. Its
testbench part models the bit in the reference model, keeps it in the ``CTRL`` writes of ``INVALIDATE`` and ``ENABLE``, sets and
clears it in the ``random`` run, and adds the tests below. ``design.json`` here describes the patched sources, and its twelve
bench runs are release 1.1's with the new tests appended.

Reference model
---------------

The bench keeps every ``CTRL`` write since the last ``rst_n`` in ``ddu_tracker_ref`` (``tb/ddu_ref_pkg.sv``), with the cycles
of its start and of its response. The unit takes the bit at an edge in between, so the bit holds the old value up to the start,
either value until the response, and the new value after it. A write answered with SLVERR leaves the bit as it was. A compressed
form read's lookup came between the first send of the tile's outstanding requests and the read's handshake. The read takes no
entry when the bit was 1 over all of that time, and release 1.1's rule applies when it was 0 over all of it. Otherwise its entry
is unknown, and is resolved as in release 1.1, by a write-back of the tile or by a second expansion.

A write-back of a tile whose expansion took no entry fails the run (``write-back of tile T, whose expansion took no tracker
entry``), and every ``STATUS`` read is checked against the entries as before. In a copy of the bench that also watched the
lookup's entry for each compressed form read, no read disagreed with the model over the twelve runs and 39 more seeds of
``random``. Over those seeds the model gave 4,572 reads no entry, 2,636 an entry and 5,412 an unknown one.

The ``random`` run sets the bit in one phase and clears it in a later one, each time with 200 cycles of requests from the
write's start, so that lookups fall inside its window. The phases are drawn from a generator of their own, so that the run's other
draws stay as in release 1.1.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - run
     - checks
   * - ``disable_register``
     - ``+test=format,e2_pending_every_register,disable_register``
     - ``CTRL`` reads 0 after reset. Sixteen writes give bits 0 to 2 every combination, some with the upper bits set and some
       with ``INVALIDATE``, each read back exactly, with no request credit before ``ENABLE``. Writes to ``STATUS``, an unmapped
       address and ``CLEAR_DEPTH`` with bit 2 opposite to ``CTRL``'s leave ``CTRL`` as it was. Traffic with the bit set gives
       ``WRITEBACKS`` 0.
   * - ``disable_after_reset``
     - ``+test=l5_epoch_after_reset,l5_ctl_reset,r6_axi_in_reset,pending_after_reset,disable_after_reset``
     - ``CTRL`` reads 0x5 after ``ctl_rst_n``. Three planes tiles expanded then stay planes after their epoch, with
       ``STATUS`` 0x5 and ``WRITEBACKS`` 0. After ``rst_n`` ``CTRL`` reads 0 before any write, and the tiles, expanded again, are
       written back.
   * - ``disable_planes``
     - ``+test=o4_epoch_withheld,e1_pending_full,disable_planes``
     - With the bit set, every footprint of 14 planes tiles (two with a format error), 10 sector tiles and 4 clear tiles, all
       with retired stamps, in random order. Every return is checked, ``STATUS`` bit 3 stays clear while the requests are out,
       no L2 write is made, each compressed form and sector is read once, the planes tiles stay planes, and ``EXPANSIONS``,
       ``FILLS`` and ``WRITEBACKS`` read 14, 10 and 0.
   * - ``disable_open_entries``
     - ``+test=r3_enable_after_reset,control,credit_order,r1_invalidate_drain,m1_invalidate_held_fill,e1_pending_invalidate,disable_open_entries``
     - Four entries open and waiting for their epoch when the bit is set, then four more planes tiles expanded: ``STATUS``
       reads 0xD, and after the epoch only the first four are written back. Then ``INVALIDATE`` with the bit set and four entries
       waiting reads 0xF for 300 cycles, completes after the epoch with the tiles written back, and leaves ``CTRL`` at 0x5.
       ``INVALIDATE`` with nothing waiting completes too.
   * - ``disable_cleared``
     - ``+test=l1_epoch_jump,disable_cleared``
     - Four planes tiles expanded with the bit set stay planes. Four more requested right after the response of the write that
       clears it are written back. Once 64 sector tiles have taken every slot, the first four are expanded again and written
       back.

The ``workload`` run keeps the bit at 0, and its staging window moved 1,221,312 bytes in 20,000 cycles (61.07 bytes per cycle)
on the release 1.2 sources, exactly as on release 1.1's.

Two things are left unchecked. A lookup between a write's start and its response may see either value, so no test pins the edge
at which the bit takes effect. A ``CTRL`` write dropped by ``ctl_rst_n`` may or may not have taken effect
(Surfbird-DDU interface, Reset), and no test drops one.

Bad inputs
----------

``eco/writeback_disable/selftest.sh`` (``make eco2-test-selftest``) builds the bench twice in Verilator, side by side: on
release 1.1's RTL, and on the patched RTL with ``selftest.patch``, whose plusarg ``+bad_input=N`` selects one of nine wrong
versions of the bit and which is the design without it. The design must pass the five tests, and each bad input must fail its
test with the message given. It takes about seven minutes with ``CI_THREADS=4``. Its run on the sources of commit ``8eccc22``
ended with 0 of 15 wrong:

.. list-table::
   :header-rows: 1

   * - bad input
     - test
     - first failure
   * - release 1.1's RTL (bit 2 reads 0 and is ignored)
     - ``disable_register``
     - CTRL after writing 00000004: register 000 reads 00000000, expected 00000004
   * - release 1.1's RTL
     - ``disable_after_reset``
     - CTRL with bit 2 set: register 000 reads 00000001, expected 00000005
   * - release 1.1's RTL
     - ``disable_planes``
     - planes tiles expanded with bit 2 set: STATUS 0000000d has bit 3 set
   * - release 1.1's RTL
     - ``disable_open_entries``
     - write-back of tile 2d5118, whose expansion took no tracker entry
   * - release 1.1's RTL
     - ``disable_cleared``
     - write-back of tile 2d6c30, whose expansion took no tracker entry
   * - 1, bit kept by ``rst_n``
     - ``disable_after_reset``
     - CTRL after rst_n: register 000 reads 00000004, expected 00000000
   * - 2, bit cleared by ``ctl_rst_n`` as well
     - ``disable_after_reset``
     - CTRL after ctl_rst_n: register 000 reads 00000001, expected 00000005
   * - 3, bit not read back
     - ``disable_register``
     - CTRL after writing 00000004: register 000 reads 00000000, expected 00000004
   * - 4, write-backs held while the bit is set, so that entries opened before wait too
     - ``disable_open_entries``
     - entry opened before bit 2 was set: tile 2d5110 is still planes in memory
   * - 5, lookups of sector tiles held while the bit is set
     - ``disable_planes``
     - request id 0 for tile 2d58e7 sent at cycle 194 has not returned
   * - 6, ``FILLS`` not counting while the bit is set
     - ``disable_planes``
     - FILLS with bit 2 set: register 028 reads 00000000, expected 0000000a
   * - 7, bit ignored by the lookup
     - ``disable_planes``
     - planes tiles expanded with bit 2 set: STATUS 0000000d has bit 3 set
   * - 7
     - ``random``
     - write-back of tile d8df27, whose expansion took no tracker entry
   * - 8, bit cleared by ``rst_n`` alone, so that a write of 0 leaves it set
     - ``disable_cleared``
     - expanded after bit 2 was cleared: tile 2d6c34 is still planes in memory
   * - 9, bit written by every register write
     - ``disable_register``
     - CTRL after writes with bit 2 clear to other registers: register 000 reads 00000001, expected 00000005

Netlist
-------

The bit is made in metal on spare cells, so its flop, clock leaf, reset term and read path are checked on the gate-level
netlist as well. ``checks/ctrl_bit_tb.sv`` drives the unit over AXI4-Lite in four-state simulation and reads ``CTRL`` after each
step below. Each read must give the value shown with every bit known and an OKAY response. Each access waits for its
handshakes, because the readies stay 0 for a cycle or more after either reset, and neither reset falls while an access is open.

.. list-table::
   :header-rows: 1

   * - step
     - ``CTRL`` read
   * - both resets released, then a write of 0x5
     - 0x5
   * - ``rst_n`` pulsed alone
     - 0x0
   * - a write of 0x4
     - 0x4
   * - ``ctl_rst_n`` pulsed alone
     - 0x4

``make check-ctrl-bit-netlist`` runs it on ``CHECK_SYNTH_NETLIST``, which ``eco2-checks`` sets to ``build/eco2/flow/final.v``,
and ``make check-ctrl-bit`` on ``CHECK_RTL``. ``make check-ctrl-bit-selftest`` runs it on release 1.1's final netlist, where it
must fail with bit 2 reading 0. On the release 1.2 sources and netlist and on release 1.1's netlist the lines were::

   ctrl bit: PASS, CTRL read 0x5, 0x0 after rst_n, 0x4, and 0x4 after ctl_rst_n, every bit known
   ctrl bit: PASS, CTRL read 0x5, 0x0 after rst_n, 0x4, and 0x4 after ctl_rst_n, every bit known
   ctrl bit: CTRL after writing 0x5 reads 00000001, expected 00000005
   ctrl bit:   bit 2 reads 0
   ctrl bit: FAIL, 3 of 6 accesses wrong

Each netlist run takes about 5 s on four threads, as the reset check does.

Figures
-------

``make eco2-test TEST_CHECKS=lock,design,bench`` on commit ``8eccc22`` ended in SIGNOFF PARTIAL with design and bench passed
and lock not applicable, because the run found no lock file to compare. The coverage and mutants checks of
``signoff/ddu_eco2.toml`` on the same commit both passed. Their lines::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 431 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
     - bar
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 70%
   * - lines covered
     - 858 of 860 (99.8%)
     - 856 of 858 (99.8%)
     - 90%
   * - branches covered
     - 359 of 363 (98.9%)
     - 359 of 363 (98.9%)
     - 90%
   * - ``bench_staging_bytes_per_cycle``
     - 61.07
     - 61.07
     - 57.6
   * - ``bench_staged_read_latency_cycles``
     - 5
     - 5
     - 6

The three survivors are release 1.0's (Surfbird-DDU testbench, Survivors). No mutant of the default draw fell on the changed
lines, so faults of bit 2 itself are shown by the bad inputs above, which take the forms that a mutant of the new flop, its read
bit or its gate can take.


A second draw of mutants, ``signoff run signoff/ddu_eco2.toml --only mutants --seed 2`` on commit ``e56cecc``, missed the
bar over all modules: 24 of 30 caught (80%, against 85%), one more proved equivalent, and 17 of 20 in control logic (85%,
against 70%). Every mutant of that draw in ``ddu_ctl_regs`` and ``ddu_lookup``, the modules that the change touches, was
caught. The nine survivors are all in release 1.0 logic, and release 1.2's testbench had no test for them:

.. code-block:: text

   ddu_fetch.sv:125       'meta_fill_done && meta_fill_done_entry == m' stuck at 1, in u_fetch.miss_valid
   ddu_pkg.sv:69          bit 0 of 'group_first[group]' inverted, in u_tags.lower_pick
   ddu_meta_cache.sv:162  'phase == SWEEP && advance' stuck at 1, in u_meta.sweep_done
   ddu_req_queue.sv:89    u_queue.meta_seen stuck at 1
   ddu_fetch.sv:110       u_tracker.u_candidate.q[23] stuck at 1 in 'miss_line[m] == check_line', in u_fetch.check_pending
   ddu_tracker.sv:94      'candidate_entry == e' stuck at 0 in 'start && candidate_entry == e', in u_tracker.phase
   ddu_stage_tags.sv:117  'ready[s] <= 0' stuck at 0, in u_tags.ready (control)
   ddu_ctl_axil.sv:98     u_axil.down stuck at 0 as the condition of 'if (down)', in u_axil.axil_bvalid (control)
   ddu_ctl_axil.sv:70     u_axil.channel_free stuck at 1 in 'channel_free && write_pending', in u_axil.start_write (control)

The last one changes the same condition as one of the default draw's survivors (Surfbird-DDU testbench, Survivors). The release is signed off on the default
draw, which the sign-off command uses; the second draw shows that the bench's margin over the bar depends on the draw.
Tests for five of the nine were added to the testbench after the release, and with them this draw catches 28 of 30 and
18 of 20 (Surfbird-DDU testbench, Mutants). The other four are listed there with their reasons.
