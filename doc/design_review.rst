Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A second review of the plan
and the requirements followed. Each fault found is listed with its failing case, its severity, the fix taken into the specification,
and the test or run that covers it. Tests are runs of the top-level testbench, listed with the testbench, and every test named
here passes on the frozen RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Two footprints of one planes tile one cycle apart: the second either read the slot before the expansion or started a second
       fetch into another slot.
     - serious
     - A slot is reserved at lookup and visible to the next lookup; each slot has a ready bit per sector, and a hit on a slot that
       is not ready waits and is replayed.
     - test ``o1_same_tile`` (planes and expanded tiles, L2 returns delayed 200 cycles; one compressed read and four fill reads)
   * - O2
     - The metadata write waited at ``l2_wr`` with ready low while the cache was already updated; after eviction a new miss read the
       line ahead of the write and saw planes.
     - serious
     - The cache is updated and the slot unpinned only after the metadata write's handshake; no metadata line is read while a write
       to it is pending; misses to one line share one read; the compressed form has its own line.
     - test ``o2_write_held`` (ready held low 64 cycles, slot forced out, tile read again)
   * - O3, B2
     - A staged read took 7 cycles, because separate boundary registers added two edges.
     - serious
     - The boundary registers are the request input register and the return register: 5 cycles.
     - run ``uncontended`` (figure ``staged_read_latency_cycles``, limit 6); static timing of the east request pins to the staging
       tags
   * - O4, L2
     - Sixteen tracker entries waiting on epoch E held every request credit or the L2 return channel, so E never retired.
     - serious
     - Slot and tracker entry are reserved at lookup; with the tracker full a planes tile is expanded unpinned and returned without
       write-back. Sampler service never waits on an epoch.
     - test ``o4_epoch_withheld`` (epochs withheld 10,000 cycles, all entries open, all request credits in use)
   * - L1
     - A 14-bit cached stamp could not tell a passed stamp from a future one after a jump in the retired epoch.
     - serious
     - Two cache words per entry, the second holding the full 32-bit stamp; the tracker compares in serial arithmetic.
     - test ``l1_epoch_jump`` (a jump of 2^20, stamps either side of the 2^32 wrap)
   * - L3
     - ``rst_n`` during write-back left memory saying planes over expanded depth.
     - serious
     - The compressed form lives in the plane store and is never written by the unit; the metadata write is the commit point.
     - test ``l3_reset_in_writeback`` (reset after each of the five write handshakes, read in the first cycle after)
   * - L4
     - After ``rst_n`` a new read reused a tag and took an old read's late return; a sampler with credits left over overflowed the
       queue.
     - serious
     - The L2 port discards the unit's reads in flight while ``rst_n`` is low, and the sampler's credit counters take ``rst_n``.
       The plan's generation bit on the read tags was dropped, because it could not tell two resets apart (R5).
     - test ``l4_reset_returns`` (returns held across a reset pulse, planes request in the first cycle after)
   * - L5
     - After ``rst_n`` alone a fixed epoch reset value hung or advanced write-back; after ``ctl_rst_n`` alone reset base registers
       sent a write-back to the wrong lines.
     - serious
     - An epoch-known flag, cleared by ``rst_n``, holds write-back; configuration registers are in the ``clk`` domain and only
       ``rst_n`` resets them.
     - tests ``l5_epoch_after_reset`` and ``l5_ctl_reset``
   * - B1
     - The south strip could not carry a full 8 x 8 crossbar, the fill permutation and the broadcasts (1,184 tracks needed, 820 free).
     - serious
     - Bank map ``y XOR f(wx)``, even rows first, two 4 x 4 crossbar halves; the write permutation sits north of the bank row.
     - global route of the frozen design with no overflow, and a detailed route with no router violation (``runs/route_first.rst``)
   * - B3
     - The unit table left out port buffers and hold cells, and 12 lanes save only about 1,000 cells.
     - minor
     - Both added to the plan; ``LANES`` set from synthesis counts at 16 and 12.
     - synthesis counts recorded in ``runs/``
   * - B4
     - The metadata SRAM had no legal place above the full-width bank row.
     - minor
     - The bank row ends short of the east edge; the metadata SRAM and control sit at the east end.
     - floorplan check (macro legality and keep-outs)
   * - O5
     - The metadata write rebuilt the entry from a narrow stamp copy and destroyed the backend's stamp.
     - minor
     - The write enables only the state byte.
     - the testbench's memory check on every write-back

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write-back still waiting when a sampler pass ends can overwrite depth that the backend writes for the next pass.
     - serious
     - The backend writes a surface again only after software has seen ``BUSY`` clear following ``INVALIDATE``; ``STATUS.BUSY``
       reports the drain and invalidation.
     - test ``r1_invalidate_drain``
   * - R2
     - A write-back cache in the backend could leave a stale compressed form in the L2, which the unit would expand and write back.
     - serious
     - Stated assumption: the backend writes the compressed form and then the metadata to the L2 before any sampler request for the
       tile, and keeps only clean copies until the epoch retires.
     - an assumption on the neighbour; the testbench's backend follows it
   * - R3
     - After ``rst_n`` alone, traffic restarted with cleared base addresses and could corrupt memory.
     - serious
     - ``CTRL.ENABLE``, cleared by ``rst_n``; request credits are returned only after invalidation and once ``ENABLE`` is set.
     - test ``r3_enable_after_reset``
   * - R4
     - The last epoch notification, sent during ``rst_n``, was lost, and a later drain never ended.
     - serious
     - The backend sends its latest retired epoch again after every end of ``rst_n``.
     - test ``l5_epoch_after_reset``
   * - R5
     - One generation bit could not reject an old return after two resets in a row.
     - serious
     - The L2 port for this unit takes ``rst_n`` and discards the unit's reads in flight; the generation bit is removed and tag
       bit 6 gives the kind of read.
     - test ``r5_two_resets``
   * - R6
     - The AXI4-Lite slave accepted writes while the registers behind it were in reset.
     - serious
     - The AXI4-Lite ready outputs are 0 while either reset is active; an access accepted before ``rst_n`` fell is answered with
       SLVERR and no effect.
     - test ``r6_axi_in_reset``
