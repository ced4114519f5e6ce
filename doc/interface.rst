Surfbird-DDU interface
======================

Surfbird-DDU serves the sampler's reads of depth tiles. This manual gives what is seen at the block's ports and registers: formats,
handshakes, the effect of each request, reset behaviour and the outcome wherever requests meet on one tile, slot, metadata line or bank.
It is the reference for the testbench and its reference model. Internal structure is in the design specification.

Ports
-----

Every port is timed to the rising edge of its clock. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset of the unit, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl_clk
     - synchronous reset of the AXI4-Lite interface, active low
   * - ``samp_req_valid``
     - in
     - 1
     - clk
     - request present
   * - ``samp_req_data``
     - in
     - 64
     - clk
     - request word
   * - ``samp_req_credit``
     - out
     - 1
     - clk
     - one request credit returned
   * - ``samp_ret_valid``
     - out
     - 1
     - clk
     - return present
   * - ``samp_ret_id``
     - out
     - 8
     - clk
     - request identifier of the return
   * - ``samp_ret_data``
     - out
     - 512
     - clk
     - 16 FP32 samples
   * - ``samp_ret_credit``
     - in
     - 1
     - clk
     - one return credit returned
   * - ``l2_rd_req_valid``, ``l2_rd_req_ready``
     - out, in
     - 1, 1
     - clk
     - read request handshake
   * - ``l2_rd_req_addr``
     - out
     - 32
     - clk
     - line address (units of 64 bytes)
   * - ``l2_rd_req_tag``
     - out
     - 7
     - clk
     - read tag
   * - ``l2_rd_ret_valid``, ``l2_rd_ret_ready``
     - in, out
     - 1, 1
     - clk
     - read return handshake
   * - ``l2_rd_ret_tag``
     - in
     - 7
     - clk
     - tag of the read being returned
   * - ``l2_rd_ret_data``
     - in
     - 512
     - clk
     - the 64-byte line
   * - ``l2_wr_valid``, ``l2_wr_ready``
     - out, in
     - 1, 1
     - clk
     - write handshake
   * - ``l2_wr_addr``
     - out
     - 32
     - clk
     - line address
   * - ``l2_wr_data``
     - out
     - 512
     - clk
     - line data
   * - ``l2_wr_be``
     - out
     - 64
     - clk
     - byte enables, bit ``b`` for byte ``b``
   * - ``epoch_valid``
     - in
     - 1
     - clk
     - epoch notification present
   * - ``epoch_value``
     - in
     - 32
     - clk
     - latest retired epoch
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ctl_clk
     - write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ctl_clk
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ctl_clk
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ctl_clk
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ctl_clk
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - clk, ctl_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - clk, ctl_clk
     - scan chain outputs, 0 in the RTL

Valid/ready handshakes follow AXI rules: a transfer happens on an edge where both are 1, and a valid, once raised, is held with
its payload until the transfer.

Memory layout
-------------

All addresses at the L2 ports are line addresses: one unit is a 64-byte line, and byte ``b`` of a line is bits ``8b+7:8b`` of the
512-bit data. Address sums wrap at 32 bits.

A tile ``t`` (24 bits) is 8 x 8 samples of FP32 depth. Sample ``(x, y)``, column ``x`` and row ``y``, lies in sector ``y / 2``,
at bits ``32i+31:32i`` of that sector's line, with ``i = 8 * (y mod 2) + x``.

.. list-table::
   :header-rows: 1

   * - item of tile ``t``
     - line address
   * - sector ``s`` (rows ``2s`` and ``2s+1``)
     - ``TILE_BASE + 4t + s``
   * - compressed form
     - ``PLANE_BASE + t``
   * - metadata entry
     - ``META_BASE + t / 8``, bytes ``8 * (t mod 8)`` to ``8 * (t mod 8) + 7``

Metadata entry
~~~~~~~~~~~~~~

An entry is 64 bits, at bits ``64k+63:64k`` of its line for ``k = t mod 8``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - state
     - 0 clear, 1 planes, 2 expanded, 3 reserved
   * - 4:2
     - count
     - plane count, 1 to 4 when the state is planes
   * - 7:5
     - reserved
     - written 0 by the write-back
   * - 31:8
     - reserved
     - read as found, never written
   * - 63:32
     - stamp
     - epoch of the backend's last write of the tile

The unit writes only byte 0 of an entry. Its write-back sets byte 0 to ``{3'b000, count, 2'b10}``, with the count read from the
entry.

Compressed form
~~~~~~~~~~~~~~~

A compressed form is one line holding four planes and a 2-bit plane selector for each sample.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``96p+31:96p``
     - base of plane ``p``: unsigned, 32 fractional bits
   * - ``96p+63:96p+32``
     - x slope of plane ``p``: two's complement, 32 fractional bits
   * - ``96p+95:96p+64``
     - y slope of plane ``p``: two's complement, 32 fractional bits
   * - ``384+2j+1:384+2j``
     - selector of sample ``j = 8y + x``

The depth of sample ``(x, y)`` with selector ``p`` is ``base + x * slope_x + y * slope_y``, evaluated exactly (36 bits with sign),
then clamped to [0, 1] and rounded to nearest even in FP32. A clamped value of exactly 0 gives +0.0 (``0x00000000``) and one
of 1 or more gives ``0x3F800000``. A value ``n / 2^32`` with ``0 < n < 2^32`` is normalised and rounded to a 24-bit significand,
and a carry out of rounding raises the exponent, up to 1.0.

Format errors
~~~~~~~~~~~~~

A tile in state planes has a format error if its count is 0 or above 4, or if any selector names a plane at or beyond the count.
Such a tile is still expanded and returned. A sample whose selector is not below the count (every sample, for a count of 0 or
above 4) is returned as +0.0, and the other samples as normal. The tile is never written back, its memory is left unchanged, and
``FORMAT_ERRORS`` counts each expansion of such a tile once. A tile in the reserved state 3 is served as clear, and
``FORMAT_ERRORS`` counts each request that finds it.

Sampler request and return
--------------------------

A request is one word on ``samp_req_data`` in a cycle with ``samp_req_valid`` at 1. The sampler sends a request only while it holds
a request credit.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - tile
     - tile number ``t``
   * - 25:24
     - footprint
     - 0 row pair, 1 column pair, 2 quad, 3 taken as a row pair
   * - 27:26
     - index
     - which row pair, column pair or quad
   * - 35:28
     - id
     - request identifier, returned unchanged
   * - 63:36
     - reserved
     - ignored

Every footprint returns 16 samples as one 512-bit word, sample ``k`` at bits ``32k+31:32k``, the eight samples of even rows first.

.. list-table::
   :header-rows: 1

   * - footprint
     - index ``i``
     - samples ``0..7``
     - samples ``8..15``
   * - row pair
     - sector ``i``
     - row ``2i``, ``x`` = 0 to 7
     - row ``2i+1``, ``x`` = 0 to 7
   * - column pair
     - word column ``i``
     - rows 0, 2, 4, 6, each ``x = 2i`` then ``2i+1``
     - rows 1, 3, 5, 7, likewise
   * - quad
     - ``qx = i[0]``, ``qy = i[1]``
     - rows ``4qy`` and ``4qy+2``, each ``x = 4qx`` to ``4qx+3``
     - rows ``4qy+1`` and ``4qy+3``, likewise

A return is one cycle with ``samp_ret_valid`` at 1, carrying the request's id and data. Returns may leave in any order. The
sampler accepts every return; the unit sends one only while it holds a return credit.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - credit
     - held by
     - at the end of ``rst_n``
     - returned
   * - request
     - sampler
     - 0 at the sampler, then 16 single-cycle pulses on ``samp_req_credit`` once the unit is ready (see Reset)
     - one pulse on ``samp_req_credit`` for each request, in the cycle of its return or later
   * - return
     - unit
     - 16 at the unit
     - one pulse on ``samp_ret_credit`` for each return that the sampler has freed

The sampler's request credit counter takes ``rst_n``. At most 16 requests are outstanding at any time.

Outcome of a request
--------------------

The result of a request is fully defined by memory as the reference model holds it: the returned samples are the tile's depth as
expanded from its compressed form (state planes), as read from its sectors (state expanded), or 16 copies of ``CLEAR_DEPTH``
(state clear). The unit's own write-back never changes what a later request returns, because it writes exactly the expanded depth.
Sampler service never waits on an epoch notification.

L2 traffic of a request, in a quiet unit:

.. list-table::
   :header-rows: 1

   * - tile found
     - L2 reads
     - L2 writes, once the epoch allows
   * - staged in the unit
     - none
     - none
   * - clear, cached metadata
     - none
     - none
   * - planes, cached metadata
     - one compressed form
     - four sectors, then byte 0 of the metadata entry (not after a format error, not when 16 write-backs wait, and
       not while ``WRITEBACK_DISABLE`` is set)
   * - expanded, not staged
     - four sectors
     - none
   * - metadata not cached
     - one metadata line, then as above
     - as above

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more requests for one tile, any footprints, any spacing
     - one compressed form read (or one set of four sector reads) and one expansion; every return holds the same data
   * - requests for tiles in one metadata line while it is missing
     - one metadata line read in flight for the line
   * - a request for a tile whose write-back is in progress
     - served from the staged copy; the write-back goes on
   * - a metadata miss on a line with a metadata write pending in the unit
     - the line read is issued only after the write's handshake at ``l2_wr``
   * - order of returns for different requests
     - free
   * - order of a tile's sector writes
     - sector 0 to 3, then the metadata write; reads and writes to one line reach the L2 in the order given
   * - two write-backs
     - each tile's five writes are contiguous at ``l2_wr``; the order between tiles is free

The unit holds at most 16 tiles waiting for write-back. A planes tile found while all 16 wait is expanded and returned, and stays
planes in memory. The unit stages 64 tiles, and a tile waiting for write-back is never evicted.

L2 ports
--------

Read tags
~~~~~~~~~

``l2_rd_req_tag[5:0]`` identifies one of at most 64 reads in flight. ``l2_rd_req_tag[6]`` gives the kind of read: 1 for a metadata
line, 0 for a compressed form or a sector. The L2 returns the tag unchanged, and the unit identifies the read by ``[5:0]`` alone. A
read is in flight from its request's handshake to its return's handshake, and a return whose tag names no read in flight is
accepted and dropped. The L2 may return reads in any order, except that reads and writes to one line are performed in the order
that the L2 accepted them.

The L2 port for this unit takes ``rst_n``: while it is low, the L2 discards this unit's reads not yet returned and presents no return.
A tag can therefore be reused in the first cycle after a reset. ``l2_rd_ret_ready`` is 0 while the unit is in reset (section Reset), and otherwise may be 0
for any number of cycles.

Writes
~~~~~~

A sector write has all 64 byte enables set. A metadata write enables one byte, byte ``8 * (t mod 8)``. The unit counts the metadata
write's handshake as the point at which the tile is expanded.

Epoch notifications
-------------------

A cycle with ``epoch_valid`` at 1 tells the unit that every epoch up to ``epoch_value`` has retired. Notifications never go back in
serial arithmetic, and no stamp of an unretired epoch is 2^31 or more ahead of the last notification. A tile's write-back starts
only when the unit has seen a notification since the end of ``rst_n`` and ``epoch_value - stamp``, taken as a signed 32-bit number,
is 0 or more. The backend must send its latest retired epoch again after every end of ``rst_n``, since the unit keeps no epoch across
a reset.

Registers
---------

The AXI4-Lite slave decodes ``axil_awaddr[11:2]`` and ``axil_araddr[11:2]``. Every access gets the response OKAY, except as given in
Reset. Reads of unmapped addresses return 0, and writes to them or to read-only registers have no effect. ``axil_wstrb`` is
ignored: every write is of a whole register.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``ENABLE``, bit 1 ``INVALIDATE`` (write 1 to start, reads 0), bit 2 ``WRITEBACK_DISABLE`` (tiles found
       are not written back, from release 1.2; reads 0 and is ignored in releases 1.0 and 1.1), bits 31:3 read 0 and
       ignore writes
   * - 0x004
     - ``STATUS``
     - ro
     - 0
     - bit 0 ``READY`` (request credits issued, stays 1 until the next ``rst_n``), bit 1 ``BUSY`` (invalidation in
       progress), bit 2 ``EPOCH_KNOWN``, bit 3 ``WRITEBACK_PENDING`` (a tile held for write-back, from release 1.1; 0 in
       release 1.0)
   * - 0x008
     - ``TILE_BASE``
     - rw
     - 0
     - line address of tile 0's sector 0
   * - 0x00C
     - ``PLANE_BASE``
     - rw
     - 0
     - line address of tile 0's compressed form
   * - 0x010
     - ``META_BASE``
     - rw
     - 0
     - line address of the metadata of tiles 0 to 7
   * - 0x014
     - ``CLEAR_DEPTH``
     - rw
     - 0
     - FP32 value returned for clear tiles
   * - 0x018
     - ``RETIRED_EPOCH``
     - ro
     - 0
     - value of the last epoch notification
   * - 0x020
     - ``REQUESTS``
     - ro
     - 0
     - requests accepted
   * - 0x024
     - ``EXPANSIONS``
     - ro
     - 0
     - compressed forms expanded
   * - 0x028
     - ``FILLS``
     - ro
     - 0
     - tiles filled from their sectors
   * - 0x02C
     - ``WRITEBACKS``
     - ro
     - 0
     - metadata writes completed
   * - 0x030
     - ``FORMAT_ERRORS``
     - ro
     - 0
     - tiles with a format error
   * - 0x034
     - ``META_MISSES``
     - ro
     - 0
     - metadata lines read

The counters are 32 bits and wrap. A register write has taken effect in the unit when its write response is given.

Start-up and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the unit invalidates its metadata cache and staging tags, which takes 130 cycles or fewer. Software then writes the
base registers and ``CLEAR_DEPTH``, and sets ``ENABLE``. Once both have happened the unit sends its 16 request credits and sets
``READY``. ``ENABLE`` gates only the return of request credits. A request sent while it is 0 is served, and the credits withheld
are returned once it is 1 again.

Between sampler passes software writes ``INVALIDATE``, with no request outstanding. The unit sets ``BUSY``, completes every waiting
write-back (which needs the epoch notifications that allow them), then invalidates the metadata cache and the staging tags, and
clears ``BUSY``. The backend may write a surface again only after software has read ``BUSY`` as 0 following the invalidation. A
request sent while ``BUSY`` is 1 is held until it clears, and belongs to the next pass. ``INVALIDATE`` is ignored while ``BUSY``
is 1 and during the start-up invalidation, which does not set ``BUSY``. ``READY`` is set once the 16 request credits have been sent
after ``rst_n``.

Reads and write-backs use the base registers as they stand, so software changes them only after ``BUSY`` has read 0 following
``INVALIDATE`` and before the next pass's first request is sent.

The backend writes a tile's compressed form and then its metadata entry to the L2 before any sampler request for a tile of the
same metadata line (the same ``t / 8``) can be issued in the pass, and keeps only clean copies of them until the tile's epoch
retires.

Write-back pending
~~~~~~~~~~~~~~~~~~

``WRITEBACK_PENDING`` is added in release 1.1, and release 1.0 reads it as 0. It is 1 while any of the unit's 16 places for tiles
waiting for write-back is held. A planes tile takes a free place in the cycle in which its lookup finds it, before its compressed
form is read. A tile that is written back frees its place after the unit's metadata cache has taken the new state, at least four
cycles after the metadata write's handshake at ``l2_wr`` and later while the cache fills a line. A tile with a format error frees
its place when its expansion ends, before the requests that waited for it return. ``rst_n`` frees every place and ``ctl_rst_n``
none.

.. list-table::
   :header-rows: 1

   * - case
     - ``WRITEBACK_PENDING``
   * - tiles expanded and waiting for their epoch
     - 1
   * - the last waiting tile's metadata write completed
     - 1 for at least four more cycles. ``WRITEBACKS`` counts the tile one cycle after the handshake, so it can count a tile
       before the bit clears.
   * - a planes tile expanded while all 16 places are held
     - unchanged, because the tile takes no place. It is returned, stays planes in memory and is never written back.
   * - ``INVALIDATE`` with tiles waiting for their epoch
     - 1, with ``BUSY``
   * - ``INVALIDATE`` once the waiting write-backs are done
     - 0 no later than ``BUSY``, because the invalidation ends only when no place is held. A planes tile among the requests
       held by ``BUSY`` takes a place once ``BUSY`` clears.
   * - after ``rst_n``
     - 0

With ``BUSY`` at 1, the bit is 1 while a tile waits for its epoch or for its writes at ``l2_wr``, and 0 while the unit waits for
L2 reads or for its own invalidation.

Write-back disable
~~~~~~~~~~~~~~~~~~

``WRITEBACK_DISABLE`` is added in release 1.2. Software sets it for a surface that the backend will render again before the
sampler reads it twice, to save the L2 write bandwidth of the write-back. While it is 1, a planes tile that the lookup finds takes
none of the 16 places for write-back, exactly as when all 16 are held. The tile is fetched, expanded and returned with correct
depth, stays planes in memory and is never written back. Tiles that already hold a place are written back as usual.

Every ``CTRL`` write sets ``ENABLE`` and ``WRITEBACK_DISABLE`` from its data, so a write that starts ``INVALIDATE`` must carry
both bits at the values wanted (0x7 keeps both set). ``rst_n`` clears the bit, as it clears ``ENABLE``, and ``ctl_rst_n``
leaves it unchanged.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bit set in mid-traffic
     - Lookups after the write response see the new value, and a lookup while the write is in progress may see either.
       Tiles that held a place before the bit was set are written back once their epoch allows.
   * - a planes tile found while the bit is 1
     - No L2 write for the tile. ``WRITEBACKS`` does not count it, and ``WRITEBACK_PENDING`` is not set by it. A later request
       for the tile after its slot was replaced reads and expands the compressed form again.
   * - ``INVALIDATE`` while the bit is 1
     - ``BUSY`` waits for the tiles that held a place before the bit was set, as before, and the invalidation completes.
       ``WRITEBACK_PENDING`` is 0 no later than ``BUSY``.
   * - bit cleared in mid-traffic
     - Planes tiles found by lookups after the write response take a place again and are written back.
   * - after ``rst_n``
     - 0
   * - after ``ctl_rst_n``
     - unchanged

Reset
-----

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - every request, return, L2 transfer and write-back in progress; the configuration registers; the counters;
       ``RETIRED_EPOCH`` and ``EPOCH_KNOWN``; the return credits (set to 16); the metadata cache and staging tags (by invalidation
       after the reset)
     - nothing
   * - ``ctl_rst_n``
     - the AXI4-Lite interface: accesses in progress are dropped without a response, and a write among them may or may not
       have taken effect
     - all of the unit's traffic, registers and counters

While ``rst_n`` is 0 the unit accepts nothing. The outputs on ``clk`` are registered, so they follow the reset one edge late:
from the first edge at which ``rst_n`` is sampled 0 until the first edge at which it is sampled 1 again, ``l2_rd_ret_ready`` is
0, and ``samp_req_credit``, ``samp_ret_valid``, ``l2_rd_req_valid`` and ``l2_wr_valid`` are 0. A transfer completed at the edge at
which ``rst_n`` is first sampled 0 belongs to the traffic that the reset drops.

``axil_awready``, ``axil_wready`` and ``axil_arready`` are gated by ``rst_n`` itself, so no AXI4-Lite request is accepted at any
``ctl_clk`` edge at which ``rst_n`` is 0, for the timing of ``rst_n`` that Surfbird-DDU integration notes, Resets, allows. They
stay 0 until the first ``ctl_clk`` edge after the ``clk`` edge at which ``rst_n`` is sampled 1 again. An access presented while
``rst_n`` is 0 waits, and is accepted and performed normally afterwards. An access accepted before ``rst_n`` fell and not yet
answered is answered after ``rst_n`` rises, with SLVERR and no effect, and the ready of its channel stays 0 until that response
has been taken. A write of which only the address or only the data had been accepted is treated alike once its other half
arrives. ``axil_bvalid`` and ``axil_rvalid`` are 0 from the first ``ctl_clk`` edge at which ``rst_n`` is 0 until the first
``ctl_clk`` edge after the ``clk`` edge at which ``rst_n`` is sampled 1 again. ``ctl_rst_n`` holds the AXI4-Lite ready and
valid outputs at 0 from the first ``ctl_clk`` edge at which it is sampled 0.

A write-back cut by ``rst_n`` before its metadata write's handshake leaves the tile in state planes, and its sectors hold either old
data or correct depth, so the tile reads correctly afterwards. A cut after the handshake leaves it expanded.
