Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A second review of the
plan and the requirements followed, release 1.1's change was reviewed after release 1.0, release 1.2's after release 1.1, and the third change of
releases 1.3 and 2.1 after its RTL and tests were written. Each
fault found is listed with its failing case, its severity, the fix taken into the specification, and the test or run that covers
it. Tests are runs of the top-level testbench, listed with the testbench, and every test that the first two reviews name passes on
the frozen RTL.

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
     - The AXI4-Lite ready outputs are gated by ``rst_n``, so they are 0 at every ``ctl_clk`` edge at which either reset is
       active, and the chip changes ``rst_n`` only just after a ``ctl_clk`` edge. An access accepted before ``rst_n`` fell is
       answered with SLVERR and no effect.
     - tests ``r6_axi_in_reset`` and ``axi_ready_in_reset``

Release 1.1 review
------------------

The release 1.1 part of the plan, bit 3 of ``STATUS`` added to the signed-off layout by ECO with spare cells, was reviewed once
against the requirements, the plan and the repository at release 1.0. Its tests run on the release 1.1 sources and are listed in
Release 1.1 change: WRITEBACK_PENDING (Tests). The runs named for E2 to E5 are checks of the release 1.1 closing run (``runs/eco.rst``), in which each passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``STATUS`` bit 3 cleared later than its definition said. The tracker frees an entry only after the metadata cache's update,
       at least four cycles after the metadata write's handshake and over 16 while the cache fills a line, and ``WRITEBACKS``
       counts one cycle after the handshake, so a test that read ``WRITEBACKS`` and then ``STATUS`` saw bit 3 still set.
     - serious
     - The bit is defined by the entry's release, the same flag that the invalidation's quiet condition uses, and the interface
       manual states that ``WRITEBACKS`` can lead it.
     - tests ``e1_pending_invalidate`` (epoch withheld with entries open: bit 3 set with ``BUSY``; epoch sent: bit 3 clear no
       later than ``BUSY``) and ``e1_pending_full`` (a tile expanded while the tracker is full does not set it)
   * - E2
     - The change script could not find its objects. In the flat netlist only registers keep their RTL names. The tracker's empty
       net is merged away, and bit 3 of the read multiplexer is one net shared by all 13 addresses, whose ``STATUS`` term synthesis
       removed as a constant 0. ORing the bit into the input of ``u_regs.u_rdata.q[3]`` would have set bit 3 of every register
       read.
     - serious
     - The patched RTL is synthesized and the fan-in cone of ``u_regs.u_rdata.q[3]`` is copied, anchored on register names, then
       dead gates are swept.
     - the sign-off's equiv and rtl checks on the ECO netlist, and test ``e2_pending_every_register`` (bit 3 of every register
       while entries are open)
   * - E3
     - The frozen clock tree check fails on the spare flops, because each spare flop's clock pin counts as an added sink.
     - serious
     - ``[frozen] except`` names the spare flops and the old cone's dead gates, each with its reason, and nothing else.
     - the frozen check of the release 1.1 closing run, which passed with the except list (0 cells moved, 148 spare
       flops and 6 dead gates excepted)
   * - E4
     - Allow entries for the spare cells would fail the structure check. ``constant_output`` is a top-level output driven by a
       constant, and an ``[[allow]]`` name that matches no finding fails the check.
     - serious
     - No ``[[allow]]`` entry for spare cells.
     - the structure check on the ECO netlist, which passes with no allow entry for spare cells
   * - E5
     - The ECO overwrote release 1.0's sources and record. With the change in ``rtl/`` and ``signoff/ddu.toml``, ``make`` would no
       longer rebuild the starting database, and a recorded run named ``ddu`` would replace release 1.0's figures.
     - serious
     - ``rtl/``, ``flow/`` and ``signoff/ddu.toml`` stay at release 1.0. The change is a patch under ``eco/`` with its own sign-off
       configuration, ``signoff/ddu_eco.toml``, which records under its own name.
     - ``make check-base`` in the release 1.1 closing run found the rebuilt release 1.0 layout and netlist byte for
       byte equal to release 1.0's, with its recorded cells and slack, and that run recorded under ``ddu_eco``

The review's minor remarks concern the layout change. The new read path has the full ``clk`` period of 1.0 ns, and sign-off's
slack check times it. The spare cell grid of about 65 clusters, with distances measured along x plus y, is held by ``make
check-spares``. The router moves neighbours of the changed nets, which the ECO stage routes again with them and the frozen check
counts among its rerouted nets.

Release 1.2 review
------------------

The release 1.2 part of the plan, bit 2 of ``CTRL`` added to the release 1.1 layout in metal alone on the spare cells, was
reviewed once against the requirements and the plan. The bit's behaviour through tiles, slots, tracker, invalidation, ``STATUS``
bit 3, counters, both resets and format errors follows the full-tracker path, and no failing case was found there. The four faults
below concern how the change is wired into the layout, and the runs named for them are checks of the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The new register was joined to the nearest ``clk`` leaf, and most leaves are gated. Behind a counter's clock gate, a write
       of ``CTRL = 0x5`` gives the flop no edge and the bit reads 0. ``rst_n`` clears it only if that gate opens in reset, so the
       bit and ``reserve_pin`` are unknown in four-state simulation, and equivalence fails on the register's enable.
     - serious
     - The flop takes an ungated ``clk`` leaf with a hold multiplexer in front of D, or the leaf of a clock gate whose enable
       covers exactly the ``CTRL`` writes and every cycle of ``rst_n``.
     - the bit's write, read-back and reset tests on the ECO netlist in four-state simulation (``make check-ctrl-bit-netlist``
       on the release 1.2 layout), and sign-off's equiv check of the ECO netlist
   * - F2
     - Incremental rerouting could not hold M5 to M7. About ten existing nets change pins (the ``clk`` leaf, a scan enable
       branch, the cut chain net, ``tracker_free``, the write decode, read multiplexer bit 2 and the reset term). Destroying and
       routing them again, as release 1.1's stage does, moves neighbours and clock trunks whatever their wire type and drops the
       changed nets' own shapes above M4, and lowering the top layer on a routed database stops at the old guides.
     - serious
     - Only the new branches are routed, with M4 as the top layer, in a scratch session from a DEF in which every held net is
       special wiring, and their wiring is spliced into the patched DEF.
     - sign-off's frozen check with ``layers`` M5 to M7 and V4 to V6 and the base layers kept (``signoff/ddu_eco2.toml``)
   * - F3
     - With the register in the register logic, its wire to the lookup runs tens of um to about 200 um through the weakest spare
       buffers, and reaches ``reserve_pin`` in the cycle of the 240 ps metadata read and tag compare. A start path there with
       less than about 0.1 ns of slack then fails, and no start cell can be resized.
     - serious at SS
     - The flop is a spare in a cluster beside the lookup. The write enable, data and reset terms travel to it, and its value
       back to the read multiplexer, on flop-to-flop paths with the whole cycle, buffered about every 20 um (about 20 to 40
       spares).
     - the ECO stage's setup and hold at every changed endpoint (``runs/eco2.rst``), and sign-off's slack check
   * - F4
     - Stitching into the nearest chain broke the scan targets. The 14,784 flops give chains of 739 and 740, and the new flop in
       a 740 chain makes 741 against 739. A chain segment near the register logic can be on ``ctl_clk``, where a ``clk`` flop
       between ``ctl_clk`` flops needs lockup latches that the spares lack, and breaks shift hold.
     - moderate
     - The flop is stitched between two ``clk`` flops of a 739 chain, and the chain list and the scan shift simulation are
       updated.
     - the scan shift simulation through every chain (``make check-scan``) and the floorplan check's chain rules
       (``make check-floorplan``) on the release 1.2 layout

In the release 1.2 closing run, ``make signoff`` from a clean checkout of commit ``e56cecc`` (``runs/eco2.rst``), every
run named for F1 to F4 passed: ``make check-ctrl-bit-netlist`` read ``CTRL`` as written and reset on the ECO netlist,
every bit known, and its selftest failed on release 1.1's netlist; sign-off's equiv and frozen checks passed, the latter
with 0 changes on M5 to M7 and V4 to V6 and the base layers; the changed pins kept at least +73.3 ps of setup at SS and
+38.0 ps of hold at FF (``make eco2-timing``), and sign-off's slack check passed; the register sits on chain 13, now of
740 flops, between two ``clk`` flops, on the ungated leaf of the flop before it, and the scan shift simulation and the floorplan check's
chain rules passed.

Release 2.0 review
------------------

The release 2.0 part of the plan, the speed grade ``ddu_1125`` with a ``clk`` period of 0.888 ns, was reviewed once against the
requirements, the plan, the locked limits and the repository at release 1.2. Throughput with one more lane stage, port budgets,
SRAM timing, IR drop with the macros' power scaled by the clock, the cell ceiling, SLVT share, crossings, hold and scan shift
were worked and held. The three faults below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A retiming register on ``rst_n`` keeps ``l2_rd_req_valid``, ``l2_wr_valid``, ``samp_ret_valid`` and the credits up one
       edge longer than the interface's Reset section allows after a reset in mid-traffic, keeps the AXI4-Lite readies up one
       ``ctl_clk`` cycle too long, leaves every output unknown for an edge at power-up, and drops an epoch notification in the
       first cycle after reset, after which write-back and ``INVALIDATE`` can wait for ever.
     - serious
     - No register at the port. ``rst_n`` has half the period, 444 ps, and loses 56 ps, and its tree is closed by placement
       and buffering.
     - the locked testbench's reset runs on the speed grade's RTL (``make grade-test``) and netlists (sign-off's gatesim
       check), the four-state simulation after reset (``make grade-check-xprop``, ``grade-check-xprop-netlist``), and
       sign-off's slack check on the ``rst_n`` paths
   * - G2
     - Release 1.0 placed at 52.6% on its outline, and the floorplan check holds placement to 45 to 55%. One more lane stage,
       spare clusters laid down in the flow and the upsizing that 112 ps needs would start the frozen netlist near 51.5% on the
       release 1.2 outline, not 50%.
     - serious
     - The die area stays out of the speed grade's limits until its RTL freeze. The outline is then set from that netlist at
       50% starting utilisation, about 2.2:1, with the same pin sides and south pin order, and joins the limits as a goal.
     - the floorplan check's utilisation on the first placement at 0.888 ns, and the outline's derivation at the freeze
       (``runs/grade_outline.rst``)
   * - G3
     - A lookup split over two cycles moves a staged hit's bank command from edge 2 to edge 3, so an uncontended staged read
       takes all 6 cycles, and one more stage between the banks and the return register makes 7. An interlock that holds a
       lookup behind another tile's reservation breaks the rule that two tiles reserved one cycle apart read their forms as
       soon as one tile alone.
     - moderate
     - A staged hit loads its bank command at edge 2 from the tag search alone, any interlock is limited to the same tile, and
       a split lookup and a stage between the banks and the return register exclude each other.
     - ``uncontended``, ``line_staged_beside_miss`` and ``track_reserve_pairs`` on the speed grade's RTL (``make grade-test``),
       and the pipeline protocol model at two and four sectors if the lookup changes

On release 2.0's closing run, ``make signoff`` from a clean checkout of commit ``d6d2e07`` (``runs/release_2.0.rst``),
the runs named for G1 to G3 passed. For G1 the RTL has no register at ``rst_n``: the locked testbench's reset runs
passed on the RTL and in sign-off's gate-level runs (24 of 24), the four-state simulation after reset passed on the RTL
and the synthesized netlist, and sign-off's slack check passed with +28.4 ps at SS. The reset's paths into the control
registers' clock gates are the worst before repair in the tree stage, -61.7 ps, and repair closes them
(``runs/grade_tree.rst``). For G2 the outline set at the freeze, a core of 260.496 x 118.80 um, started the netlist at
49.9% and placed it at 51.9%, and it is now a goal of the speed grade's limits, which the closing run met with a die of
31,771 um2 (``runs/grade_outline.rst``). For G3 the lookup was not changed, because the baseline met the period without
an RTL change, so a staged read still takes 5 cycles and the pipeline protocol model needed no change;
``uncontended``, ``line_staged_beside_miss`` and ``track_reserve_pairs`` passed on the speed grade's RTL in the closing
run's bench check.

Third change review
-------------------

The third change of releases 1.3 and 2.1, the L2 return judged at its handshake and the AXI4-Lite readies gated by
``rst_n``, was reviewed once against the requirements, the specification, the interface manual, the integration notes and
the RTL change, after both were written. Returns taken in the cycle in which their tag is allocated, while their read waits for
``l2_rd_req_ready``, at the edge of that read's handshake, repeated at the next edge, and across every head and skid move
were worked through, as were resets in the middle, the uniqueness of tags, ``idle`` and ``BUSY``, ``rst_n`` pulses and
releases under the integration notes' rule, half-accepted writes and ``ctl_rst_n``. No failing case was found in the
design. The timing exception was checked with the timer on a small netlist at 888 ps: without it setup fails by 508 ps,
with it setup passes and hold stays at the launching ``ctl_clk`` edge. The four faults below are in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A write and a read accepted at one ``ctl_clk`` edge with ``bready`` and ``rready`` at 0, then ``rst_n`` low for one
       ``ctl_clk`` period: both valids return with SLVERR before any ready, while the interface manual had the valids wait
       for the readies.
     - minor
     - The valids return at the first ``ctl_clk`` edge after ``rst_n`` is sampled 1, and a channel that holds an aborted
       access keeps its ready at 0 until its response is taken.
     - interface manual, Reset
   * - D2
     - ``rst_n`` falls just after a ``ctl_clk`` edge: ``l2_rd_ret_ready`` keeps its registered 1 for the rest of that ``clk``
       cycle, while the L2 ports section said it is 0 whenever ``rst_n`` is 0.
     - minor
     - The L2 ports section refers to Reset, which counts from the first edge at which ``rst_n`` is sampled 0.
     - interface manual, L2 ports
   * - D3
     - A return of tag t repeated after t's next read has been accepted is judged live and taken as that read's data, while
       the specification said every second return of a returned tag is dropped.
     - minor
     - Dropped until the tag's next read is accepted, as the interface manual's reads in flight imply.
     - specification, the fetch unit's paragraph
   * - D4
     - The ``rst_n`` timing rule, on which the readies and the exception rest, was missing from the specification's
       assumptions about the neighbours, and the readies' gating was stated twice in the specification.
     - minor
     - The rule is listed with the assumptions and given once in the integration notes, and the gating once in the
       specification.
     - specification, integration notes
