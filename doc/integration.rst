Surfbird-DDU integration notes
==============================

Surfbird-DDU is the depth decompress-on-read unit that is placed beside each L2 slice of the GPU. It is handed to the
chip as one hard block, ``ddu``, on ASAP7: about 50,000 standard cells (53,940 after synthesis, 69,505 routed) and nine
SRAM macros in a die of 257.904 x 120.96 um, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) on metal layers
M1 to M7. Its behaviour at the ports and registers is given in the manual Surfbird-DDU interface, and its structure in
the Surfbird-DDU design specification.

The block is signed off: the closing run, ``make signoff`` from a clean checkout (run *closing* in the table of Runs,
recorded in Closing sign-off run), ended in SIGNOFF PASS. Figures in these notes are from that run of release 1.0
unless another run is named. Releases 1.3 and 2.1 are the current layouts of the two grades, and their figures are
given in section Releases 1.3 and 2.1.

Pins
----

Coordinates are in um from the lower left corner of the die. A signal pin is a stub 0.2 um long at the die edge,
of the minimum width of its layer, on a routing track with the next track left free.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - pins
     - centres (um)
   * - byte lanes
     - ``samp_ret_data``, ``l2_rd_ret_data``, ``l2_wr_data``, ``l2_wr_be``
     - south
     - M5 and M3 in turn
     - 1,600
     - x from 1.116 to 167.337
   * - requests and handshakes
     - the other ``samp_*`` and ``l2_*`` ports
     - south
     - M5
     - 160
     - x from 169.644 to 256.572
   * - epoch, AXI4-Lite, scan and resets
     - ``epoch_*``, ``axil_*``, ``scan_*``, ``rst_n``, ``ctl_rst_n``
     - west
     - M4
     - 182
     - y from 65.916 to 119.724
   * - clocks
     - ``clk``, ``ctl_clk``
     - north
     - M5
     - 2
     - x 128.844 and 129.036
   * - supplies
     - ``VDD``, ``VSS``
     - top face
     - M7
     - 13 straps each
     - see Power grid

From the west corner the south edge carries the 64 byte lanes in order. Byte lane ``b`` holds, for each bit ``i`` from
``8b`` to ``8b+7``, the pins ``samp_ret_data[i]``, ``l2_rd_ret_data[i]`` and ``l2_wr_data[i]`` side by side, and then
``l2_wr_be[b]``. A lane is 25 pins and about 2.6 um of edge. The pins alternate between M5 and M3, starting on M5 with
``samp_ret_data[0]``. The sampler's return and the L2 slice's read return and write data should reach the edge in the
same byte order, to avoid crossing the 1,600 wires at the boundary.

East of the lanes follow ``samp_ret_valid``, ``samp_ret_id``, ``samp_ret_credit``, ``l2_rd_ret_valid``,
``l2_rd_ret_ready``, ``l2_rd_ret_tag``, ``l2_wr_valid``, ``l2_wr_ready``, ``l2_wr_addr``, ``l2_rd_req_valid``,
``l2_rd_req_ready``, ``l2_rd_req_addr``, ``l2_rd_req_tag``, ``samp_req_valid``, ``samp_req_data`` and
``samp_req_credit``, each bus from bit 0. The pin order file ``ddu.pins``, written by ``flow/south_pins.tcl``, lists
the south pins from west to east as group and port, and is the reference for the order.

The west pins stand above the bank row. From south to north they are ``epoch_valid``, ``epoch_value[0]`` to ``[31]``,
the ``axil_*`` ports in order of name, ``scan_en``, ``scan_in[0]`` to ``[19]``, ``scan_out[0]`` to ``[19]``, ``rst_n``
and ``ctl_rst_n``.

Clocks
------

``ctl_clk`` is ``clk`` divided by two outside the block, with its rising edges aligned to those of ``clk``. The
constraints declare it a generated clock of ``clk``, and the paths between the two domains are timed as an ordinary
synchronous path. The block has no synchronizer, so the alignment is a timing requirement.

.. list-table::
   :header-rows: 1

   * - at the port
     - ``clk``
     - ``ctl_clk``
   * - period, functional mode
     - 1.0 ns
     - 2.0 ns, ``clk`` divided by two
   * - period, shift mode
     - 10 ns, the 100 MHz scan clock
     - 10 ns, the same scan clock
   * - phase
     - reference
     - rising edges aligned with those of ``clk``
   * - duty cycle
     - 50%
     - 50%
   * - uncertainty in the block's timing
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - driver the block was timed with
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_R``
   * - insertion delay, mean arrival at the registers, SS / TT / FF
     - 264.4 / 189.9 / 148.4 ps
     - 262.7 / 189.0 / 146.9 ps

The port budgets below count from the mean clock arrival at the block's registers, not from the clock port. The chip's
clock tree must therefore balance the block's registers, at the insertion delays above, against the registers on the
other side of each interface. Jitter at the ports and any skew between the two ports must fit within the
uncertainty. Inside the block the ``ctl_clk`` tree is padded to end with the ``clk`` tree, so the two means lie within
2 ps of each other at SS, TT and FF.

Port budgets
------------

Input delays give the time taken outside the block before the input pin, and output delays the time needed outside
after the output pin, both in ps from the clock edge at the registers. All inputs are timed with ``BUFx4_ASAP7_75t_R``
driving them and all outputs with a load of 5 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - functional input, max / min
     - functional output, max / min
     - shift, max / min
   * - sampler
     - ``samp_*``
     - ``clk``
     - 550 / 0
     - 550 / 0
     - 2000 / 0
   * - L2 read and write
     - ``l2_*``
     - ``clk``
     - 400 / 0
     - 400 / 0
     - 2000 / 0
   * - epoch notifications
     - ``epoch_*``
     - ``clk``
     - 500 / 0
     -
     - 2000 / 0
   * - AXI4-Lite
     - ``axil_*``
     - ``ctl_clk``
     - 900 / 0
     - 900 / 0
     - 2000 / 0
   * - unit reset
     - ``rst_n``
     - ``clk``
     - 500 / 0
     -
     - 2000 / 0
   * - AXI4-Lite reset
     - ``ctl_rst_n``
     - ``ctl_clk``
     - 1000 / 0
     -
     - 2000 / 0
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 / 0
     - 500 / 0
     - 2000 / 0

With these budgets the worst setup slack is +33.5 ps at SS, inside a decoder lane, and the worst hold slack is
+15.5 ps at FF, on a scan path. The worst hold slack on a port path is +20.2 ps at FF, from ``ctl_rst_n``. The
minimum delay of 0 ps is binding, and a chip path that changes an input more than about 20 ps before the clock edge at
the block's registers breaks hold.

Resets
------

Both resets are synchronous and active low, and the block has no reset synchronizer. Each must be asserted and released
by a register on ``ctl_clk`` within its budget above, counted from a rising edge of ``ctl_clk``, so ``rst_n`` changes only
in the first ``clk`` period of a ``ctl_clk`` period. The reason is that ``rst_n`` gates the AXI4-Lite ready outputs without
a register, so that no access is accepted once the unit is in reset, and the AXI4-Lite master must see them fall within its
budget before the next ``ctl_clk`` edge. A ``clk`` register may drive ``rst_n`` instead if it changes only at the ``clk``
edges at which ``ctl_clk`` rises. Either reset may be asserted alone, in the middle of traffic.

``rst_n``
~~~~~~~~~

#. ``rst_n`` is asserted. The AXI4-Lite ready outputs fall with it. From the first ``clk`` edge at which it is sampled
   0, the unit accepts nothing, its valid and credit outputs and ``l2_rd_ret_ready`` are 0, and the AXI4-Lite valid
   outputs follow from the next ``ctl_clk`` edge. Traffic in progress is dropped, and the configuration registers,
   counters, ``RETIRED_EPOCH`` and ``EPOCH_KNOWN`` are cleared.
#. The same reset must reach the L2 port for this unit, which discards the unit's reads in flight while it is low,
   and the sampler's request credit counter.
#. ``rst_n`` is released. The unit invalidates its metadata cache and staging tags, in 130 cycles or fewer. An
   AXI4-Lite access that was accepted before the reset is now answered with SLVERR and has no effect.
#. The backend sends its latest retired epoch again. Write-back stays held until a notification has been seen.
#. Software writes ``TILE_BASE``, ``PLANE_BASE``, ``META_BASE`` and ``CLEAR_DEPTH``, and sets ``CTRL.ENABLE``. The
   unit then returns its 16 request credits and sets ``STATUS.READY``.

A write-back cut by the reset leaves the tile correct in memory.

``ctl_rst_n``
~~~~~~~~~~~~~

``ctl_rst_n`` resets the AXI4-Lite slave alone. An access in progress is dropped without a response, so the AXI4-Lite
master should be reset with it. The unit's traffic, registers and counters are kept, and no software step is needed
after the release.

Start-up and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules bind the chip and its software:

- No request credit is returned until software has set ``CTRL.ENABLE`` after ``rst_n``, so the unit stays idle until
  it has been configured.
- Between sampler passes software writes ``CTRL.INVALIDATE`` with no request outstanding, and the backend writes a
  surface again only after software has read ``STATUS.BUSY`` as 0. The drain needs the epoch notifications that allow
  the waiting write-backs.
- The backend sends its latest retired epoch again after each end of ``rst_n``, since the unit keeps no epoch across
  the reset.

From release 1.1, ``STATUS`` bit 3 (``WRITEBACK_PENDING``) reads 1 while a tracker entry is open. When
``INVALIDATE`` waits with ``BUSY`` at 1, the bit is 1 while a tile waits for its epoch or for its writes at
``l2_wr``, and 0 while the unit waits for L2 reads or for its own invalidation. Release 1.0 reads the bit as 0.

The full rules are in Surfbird-DDU interface, sections Start-up and invalidation, Reset and Epoch notifications.

Power grid
----------

``VDD`` and ``VSS`` enter the block only on its M7 straps, which run the height of the core from y = 1.071 to
119.889 um. Each strap is 0.544 um wide. The 13 ``VSS`` straps are centred at x = 6.08 + 20k um and the 13 ``VDD``
straps at x = 16.08 + 20k um, for k from 0 to 12. The block was analysed with ideal supplies at feed points every 20 um
along each strap, at y = 11.08 + 20j um for j from 0 to 5, 78 points for each net. The chip grid must connect to every
M7 strap at least at these points. The points are listed under ``[power]`` in ``signoff/ddu.toml``, and
``flow/pdn.tcl`` stops when they differ from the grid it builds.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - share of the tracks (limit)
   * - M1, M2
     - along the rows
     - rails of 0.018 um on each row
     -
   * - M5
     - vertical
     - VDD and VSS pairs 0.12 um wide, 0.072 um apart, every 10.8 um, and over the SRAMs 0.216 um wide every 5.4 um,
       crossing their M4 supply stripes
     - 4.9% (10%)
   * - M6
     - horizontal
     - VDD and VSS pairs 0.576 um wide, 0.096 um apart, every 10.8 um
     - 12.2% (25%)
   * - M7
     - vertical
     - 0.544 um, VDD and VSS in turn 10 um apart, each net every 20 um
     - 6.3% (25%)

M3 and M4 carry no straps. The shares are those that ``make pdn`` printed on the widened grid.

The specification limits the block's static drop to 3% per rail, counted from ideal feed points, with each staging
bank taken at 2.5 mW and the metadata SRAM at 1.5 mW. Sign-off found 14.7 mV (2.11%) on ``VDD`` at staging bank 0 and
11.9 mV (1.71%) on ``VSS`` at staging bank 3, both taken against the typical corner's 0.7 V. The drop in the chip grid up to the feed points
adds to that in the block, so the chip's limit per rail must be shared out between the chip grid and the block. The
block claims 3% of it and uses 2.11% on ``VDD``.

Sign-off put the block's power at 58.0 mW at TT on the testbench's ``workload`` test, of which 47.5 mW is in the SRAMs
by their typical Liberty views.

Routing over the block
----------------------

The block uses all metal layers up to M7 for signals and supply, and its abstract carries obstructions on M1 to M7,
so the chip routes its signals around the block. The block holds no shape above M7 and no V7 cut. Its parasitics were
extracted with nothing above M7, so chip wiring over the block on M8 or M9 would add coupling that the block's timing
does not include. The connection from the chip grid down to the M7 straps belongs to the chip.

Scan
----

The block has full scan in 20 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted while ``scan_en`` is 1.
``scan_en`` must be 0 in functional mode. In releases 1.0 and 1.1 chains 0 to 3 hold 740 flops and chains 4 to 19 hold
739, 14,784 in all.
Chains 0 to 18 lie on the ``clk`` tree. Chain 19 passes from the ``clk`` tree to the ``ctl_clk`` tree through the
lockup latch ``scan_lockup_19_0``, a ``DLLx1_ASAP7_75t_R`` on the ``clk`` tree that is transparent while ``clk`` is
low.

In shift mode both clock ports carry the same 100 MHz scan clock with their rising edges aligned, and ``scan_en`` opens
the clock gates. The shift budgets are those of the table above.

The 148 spare flops of release 1.1 are on no chain, and a change that uses one must stitch it in. Release 1.2
stitches the one that becomes ``CTRL`` bit 2 into chain 13, between ``u_lookup.stage_request[13]`` and
``u_writeback.u_tile.q[22]``, so that chains 0 to 3 and 13 hold 740 flops, the others 739, and 14,785 in all; the
other 147 spare flops stay off the chains. The chains are
stitched after global placement and exist only in the netlist. The RTL ties ``scan_out`` to 0, and no
separate scan chain description is written. The shift through all 20 chains is simulated on the placed netlist by
``make check-scan``. Sign-off compares the routed netlist with synthesis only with ``scan_en`` at 0 and ``scan_out``
left out, so the routed chains are covered by timing alone.

Release 1.1 layout
------------------

Release 1.1 is the release 1.0 layout with one change made by an ECO (``eco/README.rst``). No placed cell of
release 1.0 moved, and pins, pin order, outline and clock tree are unchanged, so a chip floorplan, power grid and
clock plan made for release 1.0 still hold. The ECO adds 61 cells for ``STATUS`` bit 3 and removes the 6 gates of
the old bit 3 logic, all in the register logic and beside the tracker, and the router rewired the nets around them.
The views must still be exchanged as a set, because the netlist, the parasitics and the timing models have changed.

The ECO also laid down 1,776 spare cells in 74 clusters of 22 logic cells and 2 tie cells (Surfbird-DDU
specification, section Spare cells), so that the next change can be made in metal alone. Every point of the rows lies
within 20 um, along x plus y, of a spare logic cell. Their inputs are tied to their own cluster's tie cells, their
outputs are open, and the two spare flops of each cluster have their clocks tied low, so they draw leakage only and are
on no scan chain and no clock tree. The spare list ``ddu_spares.csv`` gives each spare cell's instance, cell, origin
and cluster, and ``make check-spares`` holds it to the layout and to the 20 um rule.

Release 1.2 layout
------------------

Release 1.2 adds ``CTRL`` bit 2, ``WRITEBACK_DISABLE``. While it is 1, planes tiles that the unit finds are expanded and
returned but never written back, which saves the L2 write bandwidth for a surface that the backend will render again
before the sampler reads it twice. ``rst_n`` clears the bit, so software sets it again with ``ENABLE`` after the reset,
and every ``CTRL`` write must carry it, ``INVALIDATE`` included. Releases 1.0 and 1.1 read the bit as 0 and ignore it.
Its outcome is given in Surfbird-DDU interface, section Write-back disable.

The change is made in metal alone on the release 1.1 layout. No cell is added, removed, moved or resized, and pins, pin
order and outline are unchanged. The spare flop that becomes the register joins the ``clk`` tree as its one new sink and
is stitched into a chain of 739 flops, between two ``clk`` flops. Only the masks of M1 to M4 and V1 to V3 are cut
again, and M5 to M7, V4 to V6 and the base layers are those of release 1.1. The views must still be exchanged as a set.

Release 1.2 uses 8 of the 1,776 spare cells, in four clusters beside the lookup, the register logic and the read
value register: the scan flop ``spare_34_dff_0`` (SDFHx1) as the register, two NOR2xp33, two AOI21xp33, one NAND2xp33,
one INVxp33 and one BUFx2. Left for later changes are 1,620 spare logic cells in all 74 clusters, with their 148 tie
cells:

.. list-table::
   :header-rows: 1

   * - cell
     - used in release 1.2
     - free
   * - INVxp33
     - 1
     - 295
   * - BUFx2
     - 1
     - 147
   * - NAND2xp33
     - 1
     - 295
   * - NOR2xp33
     - 2
     - 294
   * - AOI21xp33
     - 2
     - 146
   * - OAI21xp33
     - 0
     - 148
   * - XOR2xp5
     - 0
     - 148
   * - SDFHx1
     - 1
     - 147

The spare list ``ddu_spares.csv`` of the release 1.2 views gives each used spare the net that it drives in place of
``free``, and ``make check-spares-eco2`` holds the list to the layout: the used spares' inputs and outputs on their
nets, the free ones tied and open, and the 20 um rule on the free logic cells. The release 1.2 ECO run record
(``runs/eco2.rst``) names the net that each used spare serves.

Speed grade ddu_1125
--------------------

The speed grade ``ddu_1125`` runs ``clk`` at 0.888 ns (1.125 GHz) and ``ctl_clk`` at 1.776 ns, still ``clk`` divided
by two with rising edges aligned, and scan shift at 100 MHz as before. Its function, registers, pins, pin order, pin
layers, metal stack and strap shares are those of release 1.2. The port budgets in ps are unchanged, because the
neighbours' delays are the same (400 ps for L2, 550 ps for the sampler, 500 ps for epoch notifications, 900 ps for
AXI4-Lite), so the block's own share of each port cycle is 112 ps shorter. ``rst_n`` and the scan ports keep half the
``clk`` period, 444 ps, and ``ctl_rst_n`` half the ``ctl_clk`` period, 888 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, closing run (``runs/release_2.0.rst``)
   * - die, core
     - 262.656 x 120.960 um, core 260.496 x 118.80 um; the pin sides and the south pin order are release 1.2's, the
       request pins east of the lanes spread over the wider edge, and the clock pins sit at the middle of the north edge
   * - insertion delay, mean register arrival of ``clk``, SS / TT / FF
     - 308.8 / 224.1 / 176.4 ps
   * - insertion delay, mean register arrival of ``ctl_clk``, SS / TT / FF
     - 312.1 / 222.1 / 170.4 ps
   * - port register skew at SS, ``clk`` / ``ctl_clk``
     - 20.1 / 4.2 ps
   * - static IR drop, VDD / VSS, with each staging bank at 2.8125 mW and the metadata SRAM at 1.6875 mW
     - 2.36% at staging bank 0 / 2.54% at the metadata SRAM (estimates), in ``ddu_ir.rpt``
   * - spare cells
     - 80 clusters, 1,920 cells, all free and marked untouchable, listed in ``ddu_spares.csv``

The speed grade's ``clk`` tree is 44 ps later at SS than release 1.2's, about 39 ps of it because the clock gates of its
widest registers stay beside their enable logic while the tree is built (``runs/grade_tree.rst``). The ``ctl_clk`` tree is delayed to meet it at SS, so
the top's ``ctl_clk`` divider must deliver its edges aligned with ``clk``'s at the ports, as for release 1.2.

``make grade-views`` builds the speed grade's views into ``build/g1125/flow/views/``, the same files as release 1.2's
with the spare list, and ``make signoff`` builds them from a clean checkout as part of release 2.0's closing run.

Releases 1.3 and 2.1
--------------------

Releases 1.3 (1.0 GHz, ``ddu_1000``) and 2.1 (1.125 GHz, ``ddu_1125``) are new layouts of both grades with a third
change: the unit drops every L2 return whose tag names no read in flight, and the AXI4-Lite ready outputs are gated by
``rst_n``. Release 1.3 keeps release 1.0's die, pin sides, pin order, pin layers, metal stack and straps, and release
2.1 keeps release 2.0's. Neither is a change of an earlier layout, so every view must be replaced as a set. The chip
must drive ``rst_n`` as Resets requires, since the readies follow it without a register.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, closing run
     - release 2.1, closing run
   * - die, core
     - 257.904 x 120.960 um, core 255.744 x 118.80 um
     - 262.656 x 120.960 um, core 260.496 x 118.80 um
   * - insertion delay, mean register arrival of ``clk``, SS / TT / FF
     - 297.1 / 211.0 / 162.7 ps
     - 322.2 / 232.6 / 182.5 ps
   * - insertion delay, mean register arrival of ``ctl_clk``, SS / TT / FF
     - 297.0 / 213.8 / 165.9 ps
     - 324.6 / 232.0 / 179.2 ps
   * - port register skew at SS, ``clk`` / ``ctl_clk``
     - 23.8 / 2.8 ps
     - 20.8 / 3.3 ps
   * - static IR drop, VDD / VSS (estimates, in ``ddu_ir.rpt``)
     - 2.11% at staging bank 0 / 1.71% at staging bank 3
     - 2.36% at staging bank 0 / 2.56% at the metadata SRAM
   * - spare cells, all free and marked untouchable, listed in ``ddu_spares.csv``
     - 74 clusters, 1,776 cells
     - 79 clusters, 1,896 cells

``make grade-views GRADE=1000`` and ``make grade-views GRADE=1125`` build the views of releases 1.3 and 2.1 into
``build/g1000/flow/views/`` and ``build/g1125/flow/views/``, the same files as release 2.0's with the spare list, and
``make signoff`` builds both from a clean checkout (``runs/release_2.1.rst``).

Hand-off views
--------------

``make grade-views`` builds the views of releases 1.3 and 2.1 (section Releases 1.3 and 2.1). At commit ``e3dfa47``,
``make eco2-views`` builds the release 1.2 views into ``build/eco2/flow/views/`` from a clean checkout, ``make
eco-views`` those of release 1.1 into ``build/eco/flow/views/``, and ``make views`` those of release 1.0 into
``build/flow/views/``. The three sets hold the same files, and releases 1.1 and 1.2 add the spare list. The make targets in the table are those of release 1.0. Rebuilding needs the environment given
in Surfbird-DDU, section Building and testing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - checked by
   * - layout
     - ``ddu.gds``
     - ``make gds``
     - ``checks/check_gds_layers.py``, which fails on a shape above M7 (shown failing by ``make check-gds-selftest``),
       and sign-off's DRC and LVS, which compare it with the database
   * - netlist without physical cells
     - ``ddu.v``
     - ``make build/flow/views/ddu.v``
     - sign-off proves the routed database equal to the synthesized netlist, and the file itself is not compared
   * - netlist with taps and fillers
     - ``ddu_physical.v``
     - ``make build/flow/views/ddu_physical.v``
     - not checked
   * - abstract
     - ``ddu.lef``
     - ``make final``
     - ``flow/finish.tcl`` stops if its south pins leave the order of the pin order file
   * - pin order file
     - ``ddu.pins``
     - ``make build/flow/views/ddu.pins``
     - the same check
   * - timing models at SS, TT and FF
     - ``ddu_SS.lib``, ``ddu_TT.lib``, ``ddu_FF.lib``
     - ``make build/flow/views/ddu_SS.lib`` (and TT, FF)
     - not checked
   * - parasitics
     - ``ddu.spef``
     - ``make build/flow/views/ddu.spef``
     - not checked by the flow. On the release layout it equals sign-off's extraction except for its date line
   * - constraints for each mode and corner
     - ``ddu_func.sdc`` and ``ddu_shift.sdc`` for SS, ``ddu_func_TT.sdc``, ``ddu_func_FF.sdc``, ``ddu_shift_TT.sdc``,
       ``ddu_shift_FF.sdc``
     - ``make handoff``
     - ``make check-handoff-sdc``: worst setup and hold slack per mode and corner within 1 ps of the sign-off run's,
       in OpenSTA alone (shown failing by ``make check-handoff-sdc-selftest``)
   * - static IR drop for each rail
     - ``ddu_ir.rpt``
     - ``make build/flow/views/ddu_ir.rpt``
     - not checked against a limit. The report says how it differs from sign-off's IR check
   * - spare cells (releases 1.1 and 1.2)
     - ``ddu_spares.csv``
     - ``make eco-views``, ``make eco2-views``
     - ``make check-spares`` (release 1.1): the list equals the layout's spare cells, ties and open outputs, and every
       point of the rows is within 20 um of a spare (shown failing by ``make check-spares-selftest``).
       ``make check-spares-eco2`` (release 1.2) adds the used spares, each on its listed net, and every start cell
       kept (shown failing by ``make check-spares-eco2-selftest``)
   * - seven-layer technology
     - ``tech7.tcl``, a copy of ``flow/tech7.tcl``, which writes ``build/tech/``
     - ``make tech``
     - the script fails if a written file still names a removed layer

The GDS holds the routed layout with the cells' layouts merged in. The SRAMs have no layout, so each is an empty
cell placed from its abstract, and sign-off's DRC and LVS take them as black boxes with their LEF pins. The chip's DRC
and LVS must treat them in the same way until layouts exist.

``ddu.v`` leaves out taps and fillers, which carry no signal, and ``ddu_physical.v`` holds every cell of the
layout.

The abstract gives the pins, the M7 straps as ``VDD`` and ``VSS`` pins and obstructions on M1 to M7. The pin order file
beside it is the copy of ``flow/south_pins.txt`` that the abstract was checked against.

The SPEF is extracted from the final DEF by ``flow/parasitics.tcl`` in OpenROAD, with the seven-layer extraction
rules and the kit's via resistances, as sign-off extracts it. One SPEF serves all corners, since the kit has one set
of extraction rules. On the release layout the file equals sign-off's but for its date line, and times to sign-off's
worst setup slack of +33.5 ps at SS. The view handed off with release 1.0 came from the layout tool's own extraction,
which read 7.9% more wire capacitance and put the worst setup slack at +26.6 ps. The record Flow SPEF against sign-off's
extraction gives the figures.

Each timing model is written in a session for its corner, from the functional constraints and that SPEF. The
constraints' port drivers are left out, because the model would otherwise count the clock port's driver into every
arc. There is no timing model of shift mode.

The constraints in ``constraints/`` use procedures of the sign-off installation to find the register nearest the mean
clock arrival, from which the port budgets count. The hand-off SDC is generated from them by ``flow/handoff_sdc.tcl`` as
plain SDC, with every clock, uncertainty, derate, case value, driver, load and port budget given as a number, and the
chosen registers' clock pins named as ``-reference_pin``. That register differs between corners, so each corner has a
file of its own. The files are timed on the parasitics and Liberty that the sign-off timing reads, and match its worst
slack within 1 ps. In the kit's own Liberty of the sequential cells, the clock gates' CLK to GCLK fall arc has a
condition, and the timer then drops that arc in shift mode, which leaves shift-mode paths through the 334 clock gates
untimed: the chip's timing must read the clock gates with that arc unconditional, as sign-off does.

``flow/ir_report.tcl`` writes the drop of each rail with its place and the feed points. It takes the power of each
instance from the sign-off command's power check, run alone by ``make`` into ``build/flow/signoff_power``, which
simulates the testbench's ``workload`` test on the final netlist at TT. Each SRAM gets its Liberty power on that
workload with the specification's 2.5 mW or 1.5 mW on top, as in sign-off. The power run takes about 11 minutes and
the drop analysis about 4. The configuration is ``SIGNOFF_CONFIG`` of ``flow/handoff.mk``, ``signoff/ddu.toml`` by
default.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off
     - ``ddu_ir.rpt``
     - ``ddu_ir.rpt`` of release 1.0
   * - ``VDD``
     - 14.745 mV (2.106%)
     - 14.824 mV (2.118%)
     - 11.59 mV (1.66%)
   * - ``VSS``
     - 11.935 mV (1.705%)
     - 11.980 mV (1.711%)
     - 11.72 mV (1.67%)
   * - power
     - 58.01 mW
     - 58.01 mW
     - 64.19 mW

The figures are from the closing run's layout, with the view built by ``make views`` with the flow of commit
``1fb96c7``. Both find the worst point of ``VDD`` at staging bank 0 and that of ``VSS`` at staging bank 3. The view
reads up to 0.012 percentage point above sign-off. The one difference left between the two analyses is that the view
hands the solver the feed points as a source file, where sign-off makes them pins of each net. The view of release 1.0
took the cells at the timer's default activity and the SRAMs at the specification's power alone, and read 0.45
percentage point below sign-off on ``VDD``.

``flow/tech7.tcl`` derives the seven-layer technology from the installed ASAP7 kit. It takes M8, M9 and their vias
(V7, V8, V9, with Pad) out of the technology LEF, the track set-up, the layer resistances and the extraction rules,
writes the global router's layer range as M2 to M7 for signals and M4 to M7 for clocks, and changes nothing else, so
the kit's DRC and LVS decks still apply.

Estimates
---------

The SRAMs have timing views at the typical corner only, which are used at all corners with a derate of 10%, and they
have no layout. Each figure that rests on them is an estimate:

- timing of the paths through an SRAM, in sign-off and in the timing models of all three corners
- the SRAMs' power, both the 2.5 mW and 1.5 mW of the drop analysis and the 47.5 mW of the power check
- the static drop near the SRAMs, which includes the worst point of both rails
- DRC and LVS inside the SRAMs' outlines, which were not checked
