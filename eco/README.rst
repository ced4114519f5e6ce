Engineering changes
===================

Release 1.0 (commit ``2298687``) is the first signed-off layout of the 1.0 GHz grade. The sources in ``rtl/``, ``tb/``
and ``flow/`` stay at release 1.0, and every later change to the block's function is a folder here whose patch make applies to
copies of ``rtl/`` and ``tb/``, in the order of ``ECO_CHANGES`` (release 1.1), ``ECO2_CHANGES`` (release 1.2) or
``ECO3_CHANGES`` (the third change) in ``eco/eco.mk``. Releases 1.1 and 1.2 made their changes on the release 1.0 layout by
engineering change orders (ECO) that moved no placed cell, as described below. The third change, ``port_acceptance``, is not an
ECO. The 1.0 GHz grade is laid out afresh from the sources with all three patches, by the flow of the 1.125 GHz grade on release
1.0's outline (``make grade-signoff GRADE=1000``, signed off as ``ddu_1000``). The ECO stages, the rebuilt releases 1.0 to 1.2
and their checks (``make signoff-base``, ``make signoff-releases`` and the targets they call) are outside the build and CI
from then on, and run at commit ``e3dfa47e4b71c894e4941c9302e2a0d98ebed912``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``CHANGE/change.patch``
     - unified diff of the RTL and the testbench against the sources with the earlier changes applied
   * - ``CHANGE/registers.txt``
     - for a cone copy, the registers whose next state the change alters, by their RTL names
   * - ``CHANGE/patch.py``
     - for a patch at the point of change, the start nets that the new logic reads, the pins that move and the new
       gates on spare cell types
   * - ``CHANGE/README.rst``
     - the change, its tests and the bad inputs that each test was seen to fail on
   * - ``CHANGE/selftest.patch``, ``CHANGE/selftest.sh``
     - those bad inputs and the script that runs them (``make eco-test-selftest``)
   * - ``design.json``
     - design description of the changed sources, which ``make eco-src`` writes to ``build/eco/src``
   * - ``CHANGE/design.json``
     - from release 1.2, the design description of the sources with this change and the earlier ones, which
       ``make eco2-src`` writes to ``build/eco2/src``
   * - ``release_1.0.txt``
     - hashes of the release 1.0 final layout and netlist, and the closing run's figures that ``make check-base``
       holds a rebuilt start layout to
   * - ``release_1.1.txt``
     - hashes of the release 1.1 final layout and netlist, and the closing run's cells, wire and slack, to which
       ``make check-eco-base`` holds the rebuilt release 1.1 layout, the start of release 1.2

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - release
     - registers
     - description
   * - ``writeback_pending``
     - 1.1
     - ``u_regs.u_rdata.q[3]``
     - ``STATUS`` bit 3 reads 1 while a tracker entry is open (Surfbird-DDU interface, Registers)
   * - ``writeback_disable``
     - 1.2
     - a new register on a spare flop
     - ``CTRL`` bit 2 stops the write-back of tiles found while it is set (Surfbird-DDU interface, Write-back disable)
   * - ``port_acceptance``
     - 1.3 and 2.1
     - ``u_fetch.u_head``, ``u_fetch.u_skid`` one bit wider
     - an L2 return is judged at its handshake, and the AXI4-Lite readies are gated by ``rst_n`` (Surfbird-DDU interface,
       L2 ports and Reset)

The stage
---------

No tool computes a functional patch, so the ECO stage works from a synthesis of the changed sources, in one of two
modes. The cone copy (release 1.1) copies whole register cones into new cells placed in free sites. It fits while
cells can still be added, that is before the base masks are cut, and where a change touches few registers with small
cones. The patch at the point of change (release 1.2) wires the new logic from spare cells in metal alone, and fits
once the base masks are cut.

Cone copy
~~~~~~~~~

The changed sources are synthesized with the release's settings (``make eco-synth``). ``flow/eco_cone.py`` then
walks back from the D pin of each listed register in that netlist and stops at register outputs, macro outputs,
ports and tie cells. Only registers keep their RTL names in both netlists, so the cone's inputs are found in the
start layout by register name and pin. Gate and net names are not compared.

``flow/eco.tcl`` (``make eco-route``) reads the release 1.0 database and its parasitics and then works as follows:

1. The fillers are removed and incremental global routing is opened.
2. Each cone is copied in as new cells named ``eco_CHANGE_N``, and each listed register's D pin is moved to the
   copy. Gates whose outputs then reach nothing are removed, back from the old D nets.
3. Each new cell starts at the mean of the placed pins that it connects to, over a few rounds, so that a reduction
   goes beside its registers and a multiplexer beside its load. Every start cell is locked while detailed placement
   legalises the new cells into free sites, and the stage stops if a start cell moved.
4. Spare cells are laid down in free sites (see below).
5. Repair may size new cells and buffer new nets only, because every start cell and every untouched start net is
   marked do-not-touch.
6. The nets whose pins changed lose their wires and are routed again, global and then detailed. Fill is restored,
   the stage stops on any router violation or wiring fault, and the result is saved as ``route``.

The finish stage, the GDS, the timing views and the hand-off views then run with the release 1.0 rules in
``build/eco/flow`` (``make eco-views``), and ``signoff/ddu_eco.toml`` signs the result off under the name ``ddu_eco``.
Its ``[frozen]`` table starts from the release 1.0 final DEF, keeps placement, pins, pin order, outline and clock tree,
and excepts only the spare flops and the dead gates of the old cones.

Patch at the point of change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch starts from the release 1.1 layout. No cell is added, removed, moved or resized, fill included, and only
M1 to M4 and V1 to V3 change. The change's ``patch.py`` names the start nets that the new logic reads, the start
pins that move to new nets, and the new gates on spare cell types, and ``make eco2-route`` runs these steps:

1. ``flow/eco_points.py`` finds each start net in the release 1.1 netlist: a register's pin or a port by name, and
   an unnamed net by its function, evaluated from the registers on 1,024 random patterns biased so that the
   function is neither rare nor common. The patterns only choose the net. ``make eco2-equivalence`` then proves the
   patched netlist equal to the changed RTL for every input sequence. Start gates that the patch leaves driving
   nothing stay in place and are listed.
2. The same script gives each new gate the free spare of its type with the least total wire, within the distances
   that ``patch.py`` sets for gates on a binding path. The register takes a spare flop beside the lookup, joins a
   chain of the shortest length between two ``clk`` flops, and takes the ungated leaf of the flop before it, so
   that it sees every edge and the shift path into it has no skew. New nets that reach farther than 20 um get spare
   buffers. The spare list with each spare's use goes to ``spares.csv``.
3. ``flow/eco_wires.py`` moves the pins in the DEF. The wiring of each moved pin is taken back to the rest of its
   net on M1 to M4 and V1 to V3. Where the rest of a net lies on M5 to M7, it stays, and a stub that no longer
   reaches a pin is reported. A changed net that lies wholly on M1 to M4 loses its wiring and is routed again.
4. ``flow/eco_scratch.tcl`` routes the branches with M4 as the top layer, in a scratch session from the patched DEF
   in which every other net is special wiring. A start net that gains pins is joined at its segment on M2 to M4
   nearest to them, or at the end of its stub, which that segment stands for as a pin. The routed branches are then
   spliced into the patched DEF.
5. ``flow/eco.tcl`` in its metal mode reads the result, checks placement, antennas, the router's rules and the
   wiring, and saves it as ``route``.

``make eco2-views`` then runs the finish stage and the views with the release 1.0 rules in ``build/eco2/flow``, and
``make eco2-timing`` reports setup and hold through every changed pin at the start, before routing on placement
estimates, and at the end, the start and the end on the flow's extraction.

Release 1.1's cone copy re-created an address decode that the start layout already held, and placed ten inverters
halfway between driver and load at about x = 100 um. The patch at the point of change reads the start layout's own
nets where the change enters, so it avoids both. For release 1.2 a cone copy would also have taken hundreds of
spare cells, because ``tracker_free`` reaches the lookup's and the tracker's registers.

``signoff/ddu_eco2.toml`` signs the result off under the name ``ddu_eco2``. Its ``[frozen]`` table starts from the
release 1.1 final DEF, keeps the base layers, pins, pin order, outline and clock tree and every shape on M5 to M7 and
V4 to V6, and excepts only the spare flop that becomes the new register. That flop keeps its spare name in the layout,
so the project's proof gives it the register's name in its own copy of the netlist.

The next change
---------------

The next change takes its own folder with its patch, and is added after ``port_acceptance``, in ``rtl_1125/`` as well.
