ECO for release 1.1
===================

The ECO run is the ``eco-route`` stage of the release 1.1 closing run, ``make signoff`` from a clean checkout of commit
``2d233d9`` with an empty build folder. It read the release 1.0 database that the same run had rebuilt, which
``make check-base`` found byte for byte equal to release 1.0's final layout and netlist, with sign-off's 69,505 placed
cells, +33.548 ps of setup slack and +15.477 ps of hold slack as recorded. The stage ran on 8 threads in 33 s, of
which 28 s after the libraries were read.

Change
------

The changed netlist, synthesized from the patched sources with the release's settings, has one register whose logic
differs, ``u_regs.u_rdata.q[3]``. Its fan-in cone there is 61 cells with 53 inputs, all register outputs: the 32
``u_tracker.phase`` bits, the ten ``u_axil.u_access.q`` address bits and bit 3 of eleven registers of the register
file. The stage copied the 61 cells, moved the register's D pin onto the copy, and removed the 6 gates of the old
bit 3 cone, which then drove nothing:

.. code-block:: text

   eco: u_regs.u_rdata.q[3]$_DFF_P_/D moved from _046312_ to eco_writeback_pending_net113
   eco: writeback_pending: 61 cells copied from the changed netlist
   eco: removed _085988_ (INVx1_ASAP7_75t_R)
   eco: removed _085987_ (AND3x1_ASAP7_75t_R)
   eco: removed _074961_ (OA332x1_ASAP7_75t_R)
   eco: removed _085986_ (OA332x1_ASAP7_75t_R)
   eco: removed _085985_ (OA331x1_ASAP7_75t_R)
   eco: removed _074960_ (OA332x1_ASAP7_75t_R)
   eco: repair sized 0 new cells and added 0 buffers

The new cells went where their pins are (``runs/eco_layout.png``, changed cells red): the reduction of the tracker's
32 phase bits into one net beside the tracker at x = 195 to 205 um in the east control cluster, the decode of the
access address beside the ``u_axil.u_access`` registers at x = 17 to 47 um, y = 81 um, and the read multiplexer beside
the register file's bit 3 registers at x = 142 to 172 um. Ten inverters of the address bits settled halfway, at
x = 100 um. Repair had nothing to do, since the new path to ``u_regs.u_rdata.q[3]``
kept 145.7 ps of setup slack at SS and 82.6 ps of hold slack at FF.

Spare cells
-----------

.. code-block:: text

   spares: grid of 13 x 6 at 19.67 x 19.80 um, 14 points off the rows
   spares: 74 clusters (64 grid, 2 control, 4 south, 1 registers, 3 fill), 1776 cells
   spares: every point of the rows lies within 18.99 um of a spare logic cell, the farthest near (1.08, 100.03) um

Three clusters fill the channels between the staging banks, which the grid left more than 20 um away. The plan's 65
clusters and 1,400 cells assumed fewer grid points. Each cluster has 22 logic cells and one tie cell of each level,
which with the 32 inputs tied low and 14 tied high keeps each tie at 32 loads or fewer. ``make check-spares`` measured
18.86 um on the same layout with its finer sampling (``runs/eco_layout.png``, spare cells orange).

Routing
-------

The stage destroyed the wires of the 125 nets whose pins had changed and routed them and the 148 new tie nets again:

.. code-block:: text

   eco: 0 violations after detailed routing
   eco: 0 wiring faults
   eco: 61 cells added and 1776 spare cells, 6 removed, 273 nets rerouted, setup SS 26.8 ps (start 33.4), hold FF 15.1 ps (start 15.5), 28 s

The stage's start figures are timed on the start layout's SPEF, which is sign-off's extraction, and its end figures on
the layout tool's own extraction, which reads about 7 ps pessimistic in setup (``spef_gap.rst``). Sign-off's figures
below compare like with like. ``make eco-timing`` (commit ``1c82ee3``, on the build of this closing run) times both
ends on the flow's extraction, ``flow/parasitics.tcl``, which equals sign-off's:

.. code-block:: text

   eco_timing: start worst setup SS 33.4 ps, hold FF 15.5 ps
   eco_timing: start u_regs.u_rdata.q[3]$_DFF_P_/D setup SS 265.6 ps to u_regs.u_rdata.q[3]$_DFF_P_/D hold FF 78.5 ps ...
   eco_timing: end worst setup SS 33.2 ps, hold FF 15.5 ps
   eco_timing: end u_regs.u_rdata.q[3]$_DFF_P_/D setup SS 204.6 ps to u_regs.u_rdata.q[3]$_DFF_P_/D hold FF 79.3 ps ...

On one extraction the ECO cost 0.2 ps of worst setup slack, not 6.6 ps, and 61 ps at the changed register's input,
where the new cone is longer than release 1.0's bit 3 logic was.

Sign-off
--------

``signoff run signoff/ddu_eco.toml --record`` on that build ended in SIGNOFF PASS (``build/signoff_eco.log``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 92 s
   PASS  slack        36 of 36 items passed, 535 s
   PASS  frozen       6 of 6 items passed, 538 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 148 changes
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1965 s
   PASS  mutants      2 of 2 items passed, 2014 s
   PASS  rtl          7 of 7 items passed, 2425 s
   SIGNOFF PASS ddu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 1,837 cells added, 6 removed, 0 resized, 0 moved and 441 nets rerouted. It counts more
rerouted nets than the stage's 273, because it also counts the neighbours whose wires the router moved. Its two
excepted groups are the ones that ``signoff/ddu_eco.toml`` names with their reason: the 148 spare flops, new sinks
of no clock, and the 6 dead gates. The structure check passed with no ``[[allow]]`` entry for the spare cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closing run, ``2298687``)
     - release 1.1 (closing run, ``2d233d9``)
   * - setup slack at SS
     - +33.548 ps
     - +33.358 ps
   * - hold slack at FF
     - +15.477 ps
     - +15.477 ps
   * - placed cells
     - 69,505
     - 71,336
   * - cell area
     - 10,762.5 um2
     - 10,926.4 um2
   * - wire
     - 509,207 um, 676,013 vias
     - 512,378 um, 683,310 vias
   * - power on the workload
     - 58.014 mW
     - 58.017 mW
   * - static drop, VDD and VSS
     - 2.106% and 1.705%
     - 2.106% and 1.705%

The worst setup path is release 1.0's, in lane 8, 0.19 ps slower. The changed register's input has +204.7 ps of
setup slack at SS, from ``u_axil.u_access.q[6]``, and the worst slew of the layout, 218.4 ps at SS, is on the new
net that carries the tracker's reduction to the register file, within the 320 ps limit. The wire grew by 3,171 um,
most of it the spare cells' tie nets, the cell area by 164 um2 and the power by 0.003 mW.

The project's own checks then passed on the ECO's layout (``make eco-checks``):

.. code-block:: text

   floorplan: 23 passed, 0 failed
   scan shift: pass, 20 chains
   xprop: pass, control outputs known at the end of reset and for 200 cycles after it
   check_handoff_sdc: pass  6 modes and corners, worst slack and every listed endpoint within 1 ps of the sign-off run
   spares: 74 clusters, 1776 cells, farthest point of the rows 18.86 um from a spare logic cell; 9 passed, 0 failed

The xprop line stands for the changed RTL and for the ECO's final netlist. The equivalence proof of the ECO's
final netlist against the changed RTL (``make eco-equivalence``) passed in 26 s. The floorplan check notes the final
utilisation of 55.7% without judging it, since its target is the placed design's, and it leaves the 148 spare flops
out of its scan rules. Each check's selftest failed its bad input: the GDS with a shape on V7, the hand-off SDC with
one port's hold budget 20 ps lower, the base record check with a report 1 ps worse in setup, the spare list with a
cell moved and the layout with a cluster deleted, and the ECO netlist with the input of ``u_regs.u_rdata.q[3]``
inverted, which the proof found at ``axil_rdata[3]``.

The whole ``make signoff`` took 87 minutes, from 05:55 to 07:22 on 8 threads.

Release 1.0 configuration
-------------------------

``make signoff-base SIGNOFF_ARGS=`` then ran on the same build, at the same commit, without ``--record`` so that
release 1.0's recorded figures stay as they are. It reused the release 1.0 layout that the closing run had rebuilt,
built the release 1.0 views with the new SPEF and IR view, and took 73 minutes. Sign-off ended in
``SIGNOFF PASS ddu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check
holding 16 of 16 figures to release 1.0's, and the release 1.0 own checks passed (floorplan 24 rules, scan shift,
reset on RTL and netlist, GDS layers, hand-off SDC, each selftest failing its bad input). The IR view of release 1.0
now reads 2.12% on ``VDD`` and 1.71% on ``VSS``, against sign-off's 2.11% and 1.71%.
