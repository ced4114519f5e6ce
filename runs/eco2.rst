ECO for release 1.2
===================

The ECO run is the ``eco2-route`` stage of the release 1.2 closing run, ``make signoff`` from a clean checkout of
commit ``e56cecc`` with an empty build folder. It read the release 1.1 layout that the same run had rebuilt from
release 1.0, which ``make check-base`` held byte for byte to release 1.0 and ``make check-eco-base`` held byte for
byte to release 1.1's final layout and netlist (hashes ``8eaa303917060273`` and ``20d6b7f7b4d252e7``), with sign-off's
71,336 placed cells, 512,378 um of wire, +33.358 ps of setup slack and +15.477 ps of hold slack as recorded. The stage
ran from 13:44:56 to 13:45:35, 39 s on 8 threads: finding the start nets and the spares 12 s, cutting the changed
nets 6 s, the scratch routing session 4 s (its detailed routing 1.9 s), the splice 7 s, and the check and save of the
result 10 s.

Start nets
----------

``eco/writeback_disable/patch.py`` names seven start nets. The two register pins and the port were found by name, and
the three unnamed nets by their function on 1,024 biased random patterns, each matched by exactly one net, and
``pin_free_n`` as the net that carries the complement of ``pin_free``:

.. code-block:: text

   eco_points: ctrl_write: function _048118_
   eco_points: ctrl_select: function _034706_
   eco_points: write_bit_n: register output _001016_
   eco_points: unit_reset_n: port _017294_ _043758_ _045951_ _052498_ ...
   eco_points: pin_free: function net6949
   eco_points: read_bit: register input _046308_
   eco_points: pin_free_n: complement _031058_

``ctrl_write`` is the decode of a ``CTRL`` write (``perform``, ``access_write`` and address 0), ``ctrl_select`` that of
address 0 alone, and ``write_bit_n`` the ``QN`` of write data bit 2. ``pin_free`` is the first net that carries the
tracker's any-entry-free term into the lookup's pin decision, ANDed with the other conditions. No net carries
``tracker_free`` alone, because synthesis merged the OR of the 16 entries' free flags with the next terms. ``rst_n``
has 62 buffered copies, and each gate takes the one nearest to it. The patterns only choose the nets, and
``make eco2-equivalence`` then proves the patched netlist equal to the changed RTL.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - spare
     - cluster
     - function
     - output net
   * - ``spare_34_dff_0`` (SDFHx1)
     - 34, beside the lookup
     - the register, holding the complement of the bit, so that ``QN`` is the bit
     - ``writeback_disable_disable``
   * - ``spare_33_nor2_2`` (NOR2xp33)
     - 33, register logic
     - hold term: neither a ``CTRL`` write nor the bit
     - ``writeback_disable_hold_n``
   * - ``spare_33_aoi21_1`` (AOI21xp33)
     - 33
     - next value: write data bit 2 on a ``CTRL`` write, else the bit
     - ``writeback_disable_disable_next``
   * - ``spare_33_nand2_3`` (NAND2xp33)
     - 33
     - reset: ``rst_n`` low gives 1 at D, so the bit reads 0
     - ``writeback_disable_disable_d``
   * - ``spare_21_nor2_2`` (NOR2xp33)
     - 21, beside the lookup's pin decision
     - the pin term ANDed with the inverted bit
     - ``writeback_disable_pin_enabled``
   * - ``spare_70_aoi21_0`` (AOI21xp33)
     - 70, beside the read value register
     - read multiplexer bit 2 ORed with the bit at address 0
     - ``writeback_disable_read_bit_next_n``
   * - ``spare_70_inv_1`` (INVxp33)
     - 70
     - its inversion, into ``u_regs.u_rdata.q[2]``
     - ``writeback_disable_read_bit_next``
   * - ``spare_33_buf_0`` (BUFx2)
     - 33
     - the bit from cluster 34 to the read gates, 20 um on
     - ``writeback_disable_disable_buffered1``

That is 8 spares: one scan flop, two NOR2, two AOI21, one NAND2, one inverter and one buffer, against the plan's
expected 20 to 40. The plan counted buffers every 20 um on the paths from the register logic to the lookup. The
register logic's gates sit in cluster 33 at x = 168 um and the register in cluster 34 at x = 188 um, 20 um apart, so
the write enable, data and reset terms needed no buffer and the bit's way back to the read multiplexer one. 1,620 spare
logic cells, in all 74 clusters, and their 148 tie cells stay free. ``make check-spares-eco2`` checks the used and the
free ones against the layout.

The start gate ``remap7093``, the inverter that drove ``net6949``, drives nothing now and stays placed. Three start
pins moved:

.. code-block:: text

   eco_points: remap7094/A moves from net6949 to writeback_disable_pin_enabled
   eco_points: u_regs.u_rdata.q[2]$_DFF_P_/D moves from _046308_ to writeback_disable_read_bit_next
   eco_points: u_writeback.u_tile.q[22]$_DFF_P_/SI moves from _000072_ to writeback_disable_disable
   eco_points: chain 13 of 739 takes the register between u_lookup.stage_request[13]$_DFF_P_ and u_writeback.u_tile.q[22]$_DFF_P_
   eco_points: clock leaf clknet_leaf_159_clk; start gates left driving nothing: remap7093

The register takes ``clknet_leaf_159_clk``, an ungated leaf of the ``clk`` tree, which is also the leaf of the flop
before it in chain 13. Its D input is the hold multiplexer above, so it sees every ``CTRL`` write and every cycle of
``rst_n``. Chain 13 had 739 flops and now has 740, as four other chains do.

Routing
-------

22 nets were routed in the scratch session, with every other net held as special wiring:

- 8 new nets, whole.
- 4 start nets that gained pins, each from one of its own segments on M2 to M4: ``_048118_``, ``net7067`` (a copy of
  ``rst_n``), ``clknet_leaf_159_clk``, and ``_046308_``, whose old wire to ``u_regs.u_rdata.q[2]`` on M2 to M6 now
  ends at the read gate in cluster 70 instead.
- 10 changed start nets that lie wholly on M1 to M4, routed again whole: the 5 tie nets of the used spares' clusters,
  the chain net ``_000072_``, the scan enable branch ``scan_en_5_0_59``, and ``_001016_``, ``_031058_`` and
  ``_034706_``. ``net6949`` kept only its driver and has no wire now.

.. code-block:: text

   eco_wires: _046308_: 1 pins cut, 3 shapes removed on M2 M3 M4
   eco_wires: _046308_ keeps a stub of 21 shapes on M2 M3 M4 M5 M6 that reaches no pin
   eco_wires: route _046308_ from its M4 segment [(148401, 81900), (148428, 81900)] to 1 pins
   eco_scratch: 195 violations after detailed routing
   eco: 1 wiring faults
   eco: 0 rule violations in the routed layout, 2 s

The stub of ``_046308_`` is its wire on M2 to M6 from its driver at x = 167 um to the read value register at
x = 148 um. Its end on M4 was chosen as the join of the new branch to the read gate, so the stub reaches a pin again
and no cut net keeps a dangling wire. The one wiring fault is the overlap of the branch's first M4 shape with that
27 nm end segment, which the router's checker and sign-off's routing check accept.

The scratch session's router ended its fifth round with one violation, and its final count was 195. Its report
(``scratch/eco_scratch_drc.rpt`` of the stage) puts 151 of them between a changed net's new branch and the held copy
of that same net's old wiring, which the session names after the net with the prefix ``held_``, so that the two count as different nets:
63 shorts and 63 minimum areas on M1 and 4 on M2 of ``held_net7067``, 8 spacings on M1 at the pin that
``held_clknet_leaf_159_clk`` reaches, and 13 end-of-line and minimum-area faults on M4 where the branches of
``_046308_`` and ``clknet_leaf_159_clk`` meet their old wiring. The other 44 lie on held nets that the change did not
touch (minimum area on M2 to M6, two corner spacings and two end-of-line spacings) and were judged as special wiring.
The count that stands is that of the spliced layout, in which each net is one net again and the held nets are signal
wiring: the router's own checker found 0 rule violations there.

Timing
------

``make eco2-timing`` times every changed pin at the start on the release 1.1 layout, on the patch before routing with
placement estimates, and at the end, each in a session of its own (``timing_start.log``, ``timing_placed.log`` and
``timing_end.log`` of the stage). The start and the end use the flow's extraction, which follows sign-off's (record Flow
SPEF against sign-off's extraction); the flow reads +33.2 ps where sign-off read +33.358 ps on release 1.1.

Setup at SS and hold at FF, in ps, through each changed pin; "untimed" marks a spare whose pins were tied or open at
the start.

.. list-table::
   :header-rows: 1

   * - pin
     - start (release 1.1)
     - patched, before routing
     - end (routed)
   * - ``spare_34_dff_0/QN``
     - untimed
     - +248.1 / +40.4
     - +275.3 / +38.0
   * - ``spare_33_nor2_2/Y``
     - untimed
     - +205.7 / +114.5
     - +222.8 / +116.2
   * - ``spare_33_aoi21_1/Y``
     - untimed
     - +205.7 / +64.2
     - +222.8 / +66.8
   * - ``spare_33_nand2_3/Y``
     - untimed
     - +73.5 / +64.2
     - +88.9 / +66.8
   * - ``spare_21_nor2_2/Y``
     - untimed
     - +22.2 / +142.3
     - +93.4 / +130.9
   * - ``spare_70_aoi21_0/Y``
     - untimed
     - +96.7 / +105.2
     - +73.3 / +110.7
   * - ``spare_70_inv_1/Y``
     - untimed
     - +96.7 / +105.2
     - +73.3 / +110.7
   * - ``spare_33_buf_0/Y``
     - untimed
     - +552.1 / +116.5
     - +557.1 / +110.7
   * - ``spare_34_dff_0/D``
     - untimed
     - +73.5 / +64.2
     - +88.9 / +66.8
   * - ``spare_34_dff_0/SI``
     - untimed
     - +785.3 / +44.3
     - +783.2 / +44.9
   * - ``remap7094/A``
     - +191.8 / +105.6
     - +22.2 / +142.3
     - +93.4 / +130.9
   * - ``u_regs.u_rdata.q[2]$_DFF_P_/D``
     - +201.8 / +73.4
     - +96.7 / +105.2
     - +73.3 / +110.7
   * - ``u_writeback.u_tile.q[22]$_DFF_P_/SI``
     - +758.3 / +28.5
     - +723.5 / +40.4
     - +731.9 / +38.0
   * - worst of the block
     - +33.2 / +15.5
     - +16.8 / -23.6
     - +33.2 / +15.5

Every changed pin keeps at least +73.3 ps of setup and +38.0 ps of hold at the end. The tightest setup is the read
value register's bit 2, through the two read gates in cluster 70 (+201.8 to +73.3 ps), and the pin term at
``remap7094/A`` went from +191.8 to +93.4 ps. The patched layout before routing estimates every net of the block from
placement, the unchanged ones too, so its worst figures for the whole block (+16.8 and -23.6 ps) are those of the
estimate, not of the patch; routed and extracted, the block's worst setup and hold are those of release 1.1. The
shift path into the register's SI pin, from ``u_lookup.stage_request[13]`` on the same ungated leaf, keeps +44.9 ps of
hold at FF.

Sign-off
--------

``signoff run signoff/ddu_eco2.toml --record`` ran on the same build, 28 minutes on 8 threads, ending at 14:48,
and wrote the ``ddu_eco2`` rows of ``signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  bench        16 of 16 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 180 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  frozen       12 of 12 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  macros       11 of 11 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 663 s
   PASS  electrical   13 of 13 items passed, 664 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  corners      14 of 14 items passed, 670 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  gatesim      24 of 24 items passed, 841 s
   PASS  power        4 of 4 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  rtl          7 of 7 items passed, 1659 s
   PASS  exceptions   3 of 3 items passed, 1688 s
   PASS  constrained  19 of 19 items passed, 1690 s
   PASS  clocks       16 of 16 items passed, 1690 s
   PASS  sdc          21 of 21 items passed, 1692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check, against the release 1.1 final DEF, found 0 cells added, removed, moved or resized, 23 nets rerouted
(as many as the 22 nets that the stage routed and ``net6949``, whose wire it removed; the frozen check gives the
count, not the names), 0 changes to the base layers, pins, pin order and outline,
and 0 changes on M5, M6, M7, V4, V5 and V6. The clock tree's one change is the excepted ``spare_34_dff_0``. The shapes
that changed lie on M1 to M4 and the vias between them, V1 to V3: the splice's report counts each routed net's shapes
on M1, M2, M3 and M4, and the scratch session routed with M4 as its top layer. Wire grew from 512,378 um (release 1.1) to 512,559 um, by 181 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, SS, ``clk``
     - +33.358 ps, lane 8
     - +33.358 ps, the same path
   * - hold slack, FF
     - +15.477 ps, a scan path in the fetch tags
     - +15.477 ps, the same path
   * - wire
     - 512,378 um
     - 512,559 um
   * - power, workload at TT
     - 58.017 mW
     - 58.019 mW
   * - static drop, VDD and VSS
     - 2.11% and 1.71%
     - 2.11% and 1.71%
   * - worst slew at SS
     - 218.4 ps
     - 218.4 ps, the same pin
   * - timed endpoints
     - 63,368
     - 63,372
   * - rtl check compare points on random cycles
     - 101 of 46,315
     - 101 of 46,318

The project's own checks on the release 1.2 database (``make eco2-checks``) passed, and each selftest failed on its bad
input:

.. code-block:: text

   floorplan: 23 passed, 0 failed
   scan shift: pass, 20 chains
   xprop: pass, control outputs known at the end of reset and for 200 cycles after it     (RTL and ECO netlist)
   ctrl bit: PASS, CTRL read 0x5, 0x0 after rst_n, 0x4, and 0x4 after ctl_rst_n, every bit known
   check_gds_layers: pass  build/eco2/flow/views/ddu.gds.next: 11906452 shapes on M1 to M7 and their vias, none on V7, M8, V8, M9, V9
   check_handoff_sdc: pass  6 modes and corners, worst slack and every listed endpoint within 1 ps of the sign-off run
   spares: 74 clusters, 1776 cells, 8 used, farthest point of the rows 18.86 um from a free spare logic cell; 12 passed, 0 failed
   selftest: eco2_selftest failed on its bad input at axil_rdata[2]
   selftest: release_1.1 failed on its bad input: bit 2 reads 0

The equivalence proof of the ECO netlist against the changed RTL (``make eco2-equivalence``) passed in 17 s, and its
selftest failed on the netlist with read value bit 2 inverted (``final_equivalence.rst``). The floorplan check counts chains of 739 and 740 flops, chain 13 now of 740, 14,785 of 14,785 scan flops chained, and
147 free spare flops off the chains. The scan shift simulation traced and shifted all 20 chains with 0 mismatches.

The whole closing run, ``make signoff`` from 13:15 to 14:52, took 97 minutes on 8 threads. Release 1.0's stages took
3 minutes, release 1.0 and 1.1 were held to their records by 13:44, the release 1.2 ECO stage took 39 s, its views and
the ECO timing ran until the sign-off run started, which took 28 minutes by its own count, and the own checks took 4.

First layout
------------

The first patch of the development build gave the register the ungated leaf nearest to it and chained it after
``u_tracker.g_entry[10].u_fields.q[29]``, which sits behind a clock gate. That leaf came 27 ps later than the gated
one, and the shift path into the register's SI pin kept only +3.1 ps of hold at FF:

.. code-block:: text

   Startpoint: u_tracker.g_entry[10].u_fields.q[29]$_DFF_P_
   Endpoint: spare_34_dff_0 (rising edge-triggered flip-flop clocked by clk)
                  135.2  135.2   clock network delay (propagated)
                  162.2  162.2   clock network delay (propagated)
                           3.1   slack (MET)

A whole sign-off run of that layout ended in SIGNOFF PASS, 29 passed, with hold +3.104 ps at FF against release
1.1's +15.477 ps, and the pin gate in cluster 34, 37 um from its driver, left +57.0 ps of setup at the lookup's pin
input against +191.8 ps at the start. The stage now chains the register only after a flop on an ungated leaf and
gives the register that flop's leaf, and holds the pin gate within 20 um of its driver, which gave the figures above.
