Surfbird-DDU design specification
=================================

Surfbird-DDU is the depth decompress-on-read unit beside the L2 slice of each of a desktop GPU's 16 memory partitions. When the sampler
reads a depth surface that the backend is still rendering, a tile still held as plane equations is expanded to FP32 depth in the unit,
staged, returned to the sampler, and written back in place once the backend has retired the epoch that last wrote it.

The block is one flat level, ``ddu``, closed on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with metal layers M1 to M7
only. It holds about 50,000 standard cells and nine SRAM macros. The ports, registers and formats are given in the manual Surfbird-DDU
interface, which is the reference for verification. This document gives the structure behind them.

Operation
---------

A tile is 8 x 8 samples of FP32 depth, 256 bytes, stored in place as four 64-byte sectors. A tile held as planes keeps its
compressed form in its own line of the plane store, and every tile has an 8-byte metadata entry holding its state (clear, planes or
expanded), plane count and 32-bit epoch stamp.

Every sampler request is looked up in the metadata cache and, in the same cycle, in the staging tags.

.. list-table::
   :header-rows: 1

   * - state found
     - action
   * - slot ready
     - footprint read from the staging banks
   * - slot reserved, needed sectors not ready
     - request waits and is replayed
   * - clear
     - 16 copies of ``CLEAR_DEPTH`` returned, no memory access
   * - planes
     - slot and tracker entry reserved, compressed form read, expanded into the slot, footprint read
   * - planes, tracker full or ``WRITEBACK_DISABLE`` set
     - slot reserved unpinned, compressed form read and expanded, footprint read, no write-back
   * - expanded, not staged
     - slot reserved, four sectors read into it (a fill), footprint read
   * - metadata miss
     - metadata line read (one read per line in flight), entries written to the cache, request replayed

A slot and its tracker entry are reserved at lookup, before any L2 read, and the reservation is visible to the next cycle's lookup.
Each slot has a ready bit per sector, set by the fill's write of that sector or, for an expansion, by its last quad write. Two requests
for one tile therefore see the same data, and only one fetch, expansion or fill is made for it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - request queue
     - ``ddu_req_queue``
     - request input register, 16 request entries, credit return, replay of waiting and missed requests
   * - lookup
     - ``ddu_lookup``
     - metadata SRAM read and tag compare in one cycle, outcome
   * - staging tags
     - ``ddu_stage_tags``
     - 64 slot tags with sector ready bits in flops, reservation, pins, replacement
   * - fetch
     - ``ddu_fetch``
     - L2 read requests and tags for metadata lines, compressed forms and fills; return steering
   * - unpack
     - ``ddu_unpack``
     - compressed form register, per-quad plane origins
   * - decoder lanes
     - ``ddu_lane``, ``ddu_lane_array``
     - one sample each: plane select, evaluation, clamp, rounding to FP32
   * - staging
     - ``ddu_staging``, ``ddu_sram_stage``
     - bank map, write permutation, eight bank wrappers
   * - crossbar
     - ``ddu_xbar_half``
     - two 4 x 4 crossbars of 64-bit words to the return and the write data
   * - bank arbiter
     - ``ddu_bank_arb``
     - one bank access a cycle among expansion writes, fill writes, staged reads and write-back reads
   * - tracker
     - ``ddu_tracker``
     - 16 entries (tile, slot, full stamp, phase), epoch compare
   * - write-back
     - ``ddu_writeback``
     - sector writes, metadata state write, cache update
   * - return
     - ``ddu_return``
     - return credits, return arbitration, return register
   * - metadata cache
     - ``ddu_meta_cache``, ``ddu_sram_meta``
     - metadata SRAM wrapper and the choice of its one user each cycle
   * - control
     - ``ddu_ctl_axil``, ``ddu_ctl_regs``
     - AXI4-Lite slave on ``ctl_clk``; registers and counters on ``clk``

Every register bank of eight bits or more with a load enable is clocked through the clock gate wrapper ``ddu_clock_gate``, whose test
enable is ``scan_en``, by way of ``ddu_gated_register``. Synthesis takes the kit's integrated clock gate in place of the wrapper's
latch and AND. Both SRAMs are used only through their wrappers.

Pipeline
--------

A staged read takes 5 cycles from the edge that samples the request to the edge at which the sampler samples the return. The
specification allows 6. The speed grade ``ddu_1125`` has the same pipeline, so every cycle count in this section holds for it too.

.. list-table::
   :header-rows: 1

   * - edge
     - staged read
   * - 0
     - request input register (south boundary)
   * - 1
     - lookup stage: staging tag search result and the metadata port's grant; the metadata SRAM captures the word 0 read
   * - 2
     - outcome on the SRAM output and tag compare; bank command register loaded, return credit taken, request entry freed
   * - 3
     - the staging banks capture the read
   * - 4
     - return register, through the crossbar (south boundary), and the request credit pulse
   * - 5
     - the sampler samples ``samp_ret_valid``

The metadata read and its tag compare share one cycle: SRAM clock to output is 240 ps with derate, which leaves about 700 ps for the
17-bit compare and the outcome.

A planes tile with its metadata cached reserves its slot and tracker entry at edge 2 and queues the compressed form read, and reads
its stamp word at edge 3. The expander takes the returned line one cycle after it lands and emits the four quad writes 7 to 10
cycles later. The last quad write sets the slot's ready bits, and the waiting request wakes, replays and is returned. Counted as
the staged read is, from the edge at which the compressed form is taken at ``l2_rd_ret`` to the edge at which the sampler samples
the return, this takes 18 cycles, and 20 with 12 lanes. A fill issues its four sector reads on consecutive cycles and writes each
returned sector through the bank command register, setting that sector's ready bit. A metadata miss queues a line read, and on its
return the cache takes all eight entries of the line in 16 SRAM writes (word 0, then word 1 of each entry), after which the waiting
requests replay.

The metadata SRAM has one port, shared in this order of priority: stamp reads, the cache's own writes (start-up and invalidation
sweep, line fills, the update after a write-back), then lookups. A lookup that loses the port, or that follows an update of the
same entry, replays. Waiting requests replay oldest first and ahead of new requests, so that a request woken by a line fill looks up
before a younger one can evict that line's entries. A line fill waits until the requests woken by the previous fill have looked up.

The bank arbiter gives expansion writes absolute priority. Staged reads then take turns with fill writes and write-back reads, and a
staged read that loses waits in a four-entry queue. A clear return takes the return register in a cycle without staged data, and a
staged read is held back one cycle when a clear return waits and no gap is coming.

Slots are replaced in round-robin order, skipping pinned slots, slots still filling, and slots with staged reads queued. A write-back
starts from the lowest-numbered tracker entry whose epoch has passed, one tile at a time. Its sector reads take the banks at the
lowest priority, with at most two sectors between the banks and the write port, and the metadata write follows the fourth sector.
After the metadata write's handshake, the cache entry is updated if it still holds the tile, then the slot is unpinned and the entry
freed. A tile with a format error releases its tracker entry at its last quad write and stays staged, with +0.0 at its bad samples.

The L2 read return enters a two-entry buffer with a registered ready. Each AXI4-Lite access crosses to the ``clk`` domain with a
request and acknowledge handshake, and its response is given once the register has been written or read. A write and a read that
wait together are taken write first.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - metadata cache
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 128 direct-mapped entries of two words, tile bits [6:0] as index
   * - staging banks 0 to 7
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 64 tile slots of 256 bytes, four words of each tile per bank

A metadata cache entry's first word holds a valid bit, the tag (tile bits [23:7]), the state and the plane count, and is compared in
the lookup cycle. Its second word holds the full 32-bit stamp, read in the following cycle when a tracker entry is opened.

Word ``wx`` (0 to 3) of row ``y`` of a tile, which holds samples ``2wx`` and ``2wx+1``, is stored in bank ``y XOR f(wx)`` with
``f = 0, 4, 2, 6``, at address ``{slot, wx}``. Every row pair, column pair and aligned quad then uses eight different banks, and its
even-row words all lie in even banks. The even banks feed return words 0 to 3 and the odd banks words 4 to 7, so the crossbar is two
4 x 4 halves.

Every macro is single-ported, with all signal pins on its west edge in M4. The kit's behavioural models OR a write into the old word,
so the project keeps its own models of both macros (``sim/``), which replace the word and read the old word on a write. The only
timing view of the macros is typical, so SRAM timing is an estimate and carries a 10% derate.

Decoder lanes
-------------

A compressed form holds four planes, each a 32-bit unsigned base and two 32-bit two's complement slopes, all with 32 fractional bits,
and a 2-bit plane selector for each sample. The exact value ``base + x * slope_x + y * slope_y`` for ``x, y`` in 0 to 7 lies in
(-7, 8) and needs 36 bits with sign. The unpack stage computes each plane's value at the quad origin, so that a lane adds only
``dx * slope_x + dy * slope_y`` with ``dx, dy`` in 0 to 3. The lane then clamps to [0, 1], counts leading zeros, normalises and rounds
to nearest even.

With 16 lanes, lane ``k`` is fixed to position ``k`` of a quad and a tile takes four cycles, one quad write a cycle. The lane count
``LANES`` may be 12, when a tile takes six cycles and lane results are gathered into the four 64-byte quad writes.

Ordering and write-back
-----------------------

The backend may still hold a compressed tile in its own caches until it retires the tile's epoch. The unit therefore expands a tile for
the sampler at once, but writes it back in place only after an epoch notification at or beyond the tile's stamp, in serial arithmetic
on 32 bits, and only once a notification has been seen since the end of ``rst_n`` (the epoch-known flag).

A write-back issues the four sector writes, then the metadata write, whose byte enables cover only the state byte, then updates the
metadata cache. The metadata write is the commit point, because the compressed form is untouched until then. The cache is updated and
the slot unpinned only after the metadata write's handshake at ``l2_wr``, and no metadata line is read while a write to it is pending
in the unit.

Release 1.1 adds bit 3 of ``STATUS``, ``WRITEBACK_PENDING``, which is the tracker's empty flag inverted, the same flag that the
invalidation's quiet condition uses. An entry is open from the lookup edge that reserves it (edge 2 for a planes tile with its
metadata cached) until its release. For a written-back tile the release follows the cache update, which reads the cache entry,
compares its tag and writes it, so the entry is freed at least four cycles after the metadata write's handshake. The update waits
for a line fill in progress (16 SRAM writes) and gives way to stamp reads, so the release can come over 16 cycles later.
``WRITEBACKS`` counts one cycle after the handshake, through the counters' register, and therefore leads the bit. A tile with a
format error frees its entry at its last quad write. A planes tile reserved while the tracker is full opens no entry, so it never
sets the bit. Because the invalidation waits for an empty tracker before its sweep, the bit is 0 by the time ``BUSY`` clears.

The bit enters the read value register of ``ddu_ctl_regs`` on ``clk``, through the ``STATUS`` term of the read multiplexer. Bit 3
of that multiplexer is shared by all 13 register addresses, and the other addresses keep their own bit 3. Release 1.1's sources are
release 1.0's with the change applied as a patch, and its layout is changed by ECO from release 1.0's.

Release 1.2 adds bit 2 of ``CTRL``, ``WRITEBACK_DISABLE``, a register of ``ddu_ctl_regs`` like ``enable``. It is cleared by
``rst_n``, kept by ``ctl_rst_n``, written from bit 2 of the data of every ``CTRL`` write, and read back through bit 2 of the read
multiplexer. The lookup decides the pin in the cycle of the metadata read and tag compare, and pins a planes tile and opens a
tracker entry for it only while the tracker has a free entry and the bit is 0. With the bit set, a planes tile therefore takes the
full-tracker path, so it is never counted by ``WRITEBACKS`` and never sets ``STATUS`` bit 3. Entries opened earlier run to their
release, and the invalidation waits for them as before. Register and lookup are both on ``clk``, so the bit's path has one 1.0 ns
cycle, and a write takes effect for the lookups after its response. In the layout the register is a spare flop beside the lookup,
so that the bit arrives early in the lookup's cycle. Release 1.1 has no such register, so it reads the bit as 0 and ignores writes
to it. Release 1.2's sources apply the change as a second patch after release 1.1's, and its layout is release 1.1's changed in
metal alone on the spare cells.

The fetch unit gives each L2 read the lowest free tag, marks it allocated when the read is loaded into the request register, and
frees it when the read's return leaves the return buffer (a head register with a skid behind it). A second flag for each tag marks
the reads that the L2 has accepted and not yet returned: it is set at the request's handshake and cleared at the handshake of that
read's return. A return is judged at its own handshake by that flag, and the judgement is kept beside its tag in the head register
and in the skid. Only a return judged live is dispatched to the metadata cache, the expander or the fill path and frees its tag,
and any other is taken from the buffer and dropped. A return taken in the cycle in which its tag is allocated, one whose tag names
a read still waiting for ``l2_rd_req_ready``, and a second return of a tag whose read has already returned, until the tag's next
read is accepted, are therefore all dropped. Both grades of releases 1.3 and 2.1 carry this third change, in the patch
``eco/port_acceptance`` after the two earlier ones and in ``rtl_1125/``, and both are laid out afresh from it.

The following rules keep the order. Each was needed by the protocol models, described with them, or by the plan review.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - A slot and its tracker entry are written at the end of the lookup cycle, so the next lookup sees them without a bypass.
     - two requests for one tile one cycle apart make one fetch (O1)
   * - A metadata line read and a metadata write to that line are never in flight together. A line read waits while a write-back
       of a tile in that line runs (first sector write to the metadata write's handshake), and a write-back does not start while a
       read of its line is outstanding.
     - a line read accepted while the write is pending, or a late return after it, re-installs planes in the cache
   * - The cache is updated after the metadata write's handshake, and only then are the slot unpinned and the tracker entry
       freed.
     - an earlier unpin let another tile evict the slot while the write waited (O2)
   * - A slot is evicted only when it is unpinned and every sector is ready.
     - an incomplete fill or expansion would land in a reused slot
   * - A write-back starts only with the epoch known, the stamp passed, the stamp word loaded and the expansion complete.
     - the stamp word is read the cycle after the reservation
   * - Fill reads are issued in sector order, and their returns may come in any order.
     - each return carries its own tag
   * - Invalidation ends only when the tracker is empty and no L2 read is outstanding.
     - a fill return after the invalidation found no slot
   * - Waiting requests go back to the request queue, and the lookup takes one request a cycle.
     - replays share the lookup with new requests

The specification states these assumptions about the neighbours:

- The L2 performs this unit's reads and writes to one line in the order it accepted them, and a write accepted from this unit is
  ordered before every access that the L2 accepts later from any port.
- The L2 port for this unit takes ``rst_n`` and discards the unit's reads in flight while it is low.
- The backend retires epochs without waiting on this unit, and no unretired stamp is 2^31 or more ahead of the retired epoch.
- The backend sends its latest retired epoch again after every end of ``rst_n``.
- The chip changes ``rst_n`` only in the ``clk`` cycle after a rising edge of ``ctl_clk`` (Surfbird-DDU integration notes,
  Resets).
- The backend writes a tile's compressed form and then its metadata entry to the L2 before any sampler request for a tile of the
  same metadata line (the same ``t / 8``) can be issued in the pass, and keeps only clean copies until the tile's epoch retires.
- The backend never writes a tile again before the sampler pass that reads it has ended and software has seen the unit's
  invalidation complete (``STATUS.BUSY`` clear after ``INVALIDATE``), which first drains every waiting write-back.

Protocol models
---------------

Two Murphi models check the ordering before and beside the RTL (``make model``, outside CI). The message model holds the sampler, the
unit, an L2 that may stall and reorder across lines, and the backend, and fails on a message that a state does not expect. The cycle
model steps the lookup pipeline edge by edge with the boundary registers, the staging tags with their sector ready bits, the tracker
and the metadata cache. Both run at two tiles in one metadata line, two slots, two tracker entries and two outstanding requests, and
check data, ownership, order and progress. They leave out the datapath, credits, registers and the 32-bit epoch arithmetic. A tile
has two sectors in the quick run and four, as in the design, in the full run, which takes about 40 minutes. Their counterexamples are testbench
tests: ``m1_invalidate_held_fill`` and ``m2_line_read_held`` for the two message orders, and ``o1_same_tile`` and
``o2_write_held`` for the two pipeline cases.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - func, speed grade ``ddu_1125``
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 0.888 ns (1.125 GHz)
     - 10 ns
   * - ``ctl_clk``
     - ``ctl_clk``
     - 2.0 ns, ``clk`` divided by 2 outside the block, rising edges aligned
     - 1.776 ns, ``clk`` divided by 2, rising edges aligned
     - 10 ns

The speed grade ``ddu_1125`` pairs the same function with GDDR7 at 36 Gb/s per pin, whose share for one slice is again 64 bytes a
``clk`` cycle. Its throughput and latency are counted in ``clk`` cycles as before. The functional constraints take the period from
``CLK_PERIOD_PS``, so the port budgets in ps stay those of the 1.0 GHz grade and ``rst_n``, ``ctl_rst_n`` and scan keep half their
clock's period.

``ctl_clk`` enters on its own port, so the AXI4-Lite ports are timed to it, and the constraints declare it a generated clock of
``clk``. The domains are synchronous and cross with ordinary timed paths, so no synchronizer exists. A signal from the ``ctl_clk``
domain is seen by ``clk`` logic for two cycles, and ``clk`` logic holds a signal to the ``ctl_clk`` domain for two cycles.

Resets ``rst_n`` (``clk`` domain) and ``ctl_rst_n`` (``ctl_clk`` domain) are synchronous and active low, because ASAP7's scan flops
have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, in mid-traffic
   * - ``rst_n``
     - Every request, return, L2 transfer and write-back in progress is dropped; configuration registers, counters, the retired epoch
       and the epoch-known flag are cleared; the return credits are set to 16. The L2 discards the unit's reads in flight, and the
       sampler's credit counter is cleared. After the reset the metadata cache and the
       staging tags are invalidated, and request credits return once ``ENABLE`` is set again. A write-back cut before its metadata
       write's handshake leaves the tile planes and correct in memory.
   * - ``ctl_rst_n``
     - Only the AXI4-Lite slave is reset: an access in progress is dropped without a response. Traffic, registers and counters are
       kept, and write-backs continue with the same base addresses.

While a domain is in reset its ports accept nothing. Because the registers behind the AXI4-Lite slave are in the ``clk`` domain, the
slave's ready outputs are gated by ``rst_n`` and are 0 while it is low, and an access that the slave accepted before ``rst_n`` fell
is answered with SLVERR once ``rst_n`` rises.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clock ports carry the 100 MHz scan clock. Full scan has
20 chains, balanced to within one flop where the domains allow, and a chain that changes clock tree has a lockup latch. The scan enable
reaches the flops and clock gates through a tree for each band of about 32 um across the core, fed by a trunk that runs east from the
``scan_en`` port, and each clock gate takes it from the nearest leaf once the clock tree has moved the gates to their registers.

Floorplan
---------

The outline is a rectangle of about 2.2:1 at 50% starting utilisation, counting standard cells after scan insertion and the macros.
The first estimate, about 6,100 um2 of cells and 6,000 um2 of macros, gives a core of about 231 x 105 um. It is recomputed from the
first synthesis and fixed at RTL freeze.

The south edge carries all sampler and L2 buses. From the west corner, byte lane ``b`` of the sampler return, the L2 read return and
the L2 write data sit side by side with write enable ``b``, for ``b`` from 0 to 63, in the order of the pin order file
(``flow/south_pins.txt``), over about the western 170 um. The narrow sampler and L2 request buses follow at the east end. The west edge
carries epoch, AXI4-Lite, scan and the resets. Both clocks enter together at the middle of the north edge.

The staging banks stand in one row from the west, even banks under the western half of the byte lanes and odd banks under the eastern
half, above a south strip of about 20 um that holds the boundary registers and the two crossbar halves. Banks are placed in facing
pairs (MY and R0), so that each pair's pins share one channel with room for hold buffers. The lanes sit north of the banks, with the
write permutation just above the bank row and the plane broadcast above the lanes. The metadata SRAM and the control cluster sit at the
east end, above the narrow request pins. Signals use M2 to M7.

The south strip's horizontal tracks, about 820 in 20 um on M2, M4 and M6 after straps and the router's adjustment, carry the two
crossbar halves (256 wires each, about 115 um long) and local wiring, so the write permutation is kept out of the strip.

The speed grade ``ddu_1125`` has its own outline, derived the same way from its netlist at its RTL freeze: a core of 260.496 x
118.80 um. The arrangement is the one above, so the bank row, its channels and the south strip keep their places and the control
cluster between the bank row and the metadata SRAM is 4.75 um wider. The even banks' clock pins take leaves of their own, because
every register beside them is behind a lane's clock gate. The clock gates of the nine registers of 256 bits or more stay where
placement put them, next to their enable logic, while the trees are built, and the ``ctl_clk`` tree is delayed to within 3 ps of
``clk``'s mean register arrival at SS on the flow's estimate; sign-off's extraction put it 3.3 ps behind in release 2.0's
closing run.

The 1.0 GHz grade of release 1.3 keeps release 1.0's outline and arrangement and is laid out by the same flow as the speed
grade, with the same leaves for the even banks, held clock gates, ``ctl_clk`` delay and spare cells, at a period of 1.0 ns.

Spare cells
-----------

From release 1.1 the layout holds spare cells, so that a later change can be made in metal alone. Releases 1.1 and 1.2 added them
in free sites of the routed layout after the fillers were removed (``flow/spares.tcl``), and no placed cell moved. The layouts of
releases 1.3 and 2.1 lay the same clusters in their own placement stage, in the free sites of the legal placement, and hold them in
place and untouched through the later stages. On release 1.0's outline the 20 um grid takes 13 columns and gives 74 clusters and
1,776 cells, and on the 1.125 GHz grade's wider core 14 columns and 79 clusters and 1,896 cells in release 2.1 (80 and 1,920
in release 2.0, whose placement needed one more cluster to fill a gap in reach). The spares come in clusters, each with the
cells below, all RVT, and its own tie cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low
   * - ``nand2``
     - ``NAND2xp33_ASAP7_75t_R``
     - 4
     - high
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - 4
     - low
   * - ``inv``
     - ``INVxp33_ASAP7_75t_R``
     - 4
     - low
   * - ``aoi21``
     - ``AOI21xp33_ASAP7_75t_R``
     - 2
     - low
   * - ``oai21``
     - ``OAI21xp33_ASAP7_75t_R``
     - 2
     - high
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - 2
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - low

Each input is tied to the level at which its gate serves as a smaller one when only some of its inputs are moved: a NAND2 with one
input moved is an inverter, for example. A tie cell (``TIELOx1_ASAP7_75t_R`` or ``TIEHIx1_ASAP7_75t_R``) drives at most 32 inputs,
so a cluster has one ``tielo`` cell for its 32 low inputs and one ``tiehi`` cell for its 14 high inputs. The outputs are on no net. The spare flops have ``CLK``, ``D``, ``SE`` and
``SI`` tied low, so they draw no clock power and are on no scan chain. The combinational spares and the ties are dont_touch. The flops
are not, because a dont_touch flop stops the clock tree builder.

The clusters stand on a grid of about 20 um over the core, 13 by 6 points on the present outline, and a point that lies on a macro is
dropped. Further clusters go to the control cluster (2), the south strip (4) and the register logic (1), each at the point of its
region that lies farthest from the clusters placed before it. Clusters are then added wherever a point of the rows is still out of
reach. Every point of the rows must lie within 20 um, measured along x plus y, of a spare logic cell, and tie cells do not count.

An instance is named ``spare_<cluster>_<kind>_<index>`` (``spare_07_nand2_3``), and the tie nets ``spare_<cluster>_low_<index>`` and
``spare_<cluster>_high_<index>``. The spare list view is a CSV file with a header line and one line for each spare cell:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name
   * - ``cell``
     - cell name
   * - ``x_um``, ``y_um``
     - placed corner as in the DEF, in um
   * - ``cluster``
     - cluster number, as in the name
   * - ``use``
     - ``free``, or for a spare cell that a change in metal has used, the net that its output (``QN`` or ``Y``) drives

``make check-spares`` holds the final layout to the list and to these rules. Release 1.1's list has no ``use`` column,
and every spare cell in it is free. On a layout with used spare cells, ``make check-spares-eco2`` also holds each used
cell's output to its listed net, which must have loads and no other driver, and requires every input of a used cell to
be on a driven net that no tie cell drives. The tie, open-output and tied-flop rules then apply to the free cells, and
the 20 um rule counts only the free logic cells of clusters that still hold a free cell of every kind. Every cell of the
start layout must remain, of its cell and at its place.

Power grid
----------

The grid uses the M1 and M2 rails, M5 straps over the logic and over the banks (joining the banks' M4 supply stripes), M6 straps and
M7 straps, within 10% of the tracks of M3 to M5 and 25% of M6 and M7. Supply enters at feed points on the M7 straps every 20 um,
standing for the chip grid. Static IR drop is at most 3% per rail, with each staging bank taken at 2.5 mW and the metadata SRAM at
1.5 mW.

Technology
----------

A build-time script derives the seven-layer technology from the installed ASAP7 kit. It removes M8, M9 and their vias from the
technology LEF, the routing set-up and the extraction set-up, and changes nothing else, so the kit's DRC and LVS decks still apply.
