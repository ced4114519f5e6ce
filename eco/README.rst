Engineering changes
===================

Release 1.0 (commit ``2298687``) is the signed-off layout, and every later change to the block is made on it by an
engineering change order (ECO) that moves no placed cell. The sources in ``rtl/``, ``tb/``, ``flow/`` and the sign-off
configuration ``signoff/ddu.toml`` stay at release 1.0, so that ``make`` still rebuilds the start layout, byte for
byte, and ``make signoff-base`` still signs it off. Each change is a folder here, and the changes are applied in the
order of ``ECO_CHANGES`` in ``eco/eco.mk``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``CHANGE/change.patch``
     - unified diff of the RTL and the testbench against the sources with the earlier changes applied
   * - ``CHANGE/registers.txt``
     - the registers whose next state the change alters, by their RTL names
   * - ``CHANGE/README.rst``
     - the change, its tests and the bad inputs that each test was seen to fail on
   * - ``CHANGE/selftest.patch``, ``CHANGE/selftest.sh``
     - those bad inputs and the script that runs them (``make eco-test-selftest``)
   * - ``design.json``
     - design description of the changed sources, which ``make eco-src`` writes to ``build/eco/src``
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
     - ``STATUS`` bit 3 reads 1 while a tracker entry is open (``doc/interface.rst``, register map)

The stage
---------

No tool computes a functional patch, so the stage copies logic from a synthesis of the changed sources. The changed
sources are synthesized with the release's settings (``make eco-synth``). ``flow/eco_cone.py`` then walks back from the
D pin of each listed register in that netlist and stops at register outputs, macro outputs, ports and tie cells. Only
registers keep their RTL names in both netlists, so the cone's inputs are found in the start layout by register name
and pin. Gate and net names are not compared.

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

The next change
---------------

The next change takes its own folder with its patch and register list, and is added to ``ECO_CHANGES`` after
``writeback_pending``. A change in metal alone must connect spare cells in place of new cells and keep the base
layers of the release 1.1 layout. The stage has no such mode yet: it adds cells, and it starts from release 1.0.
