Releases 1.3 and 2.1
====================

Both grades were laid out afresh from the sources with the ``port_acceptance`` change (``eco/port_acceptance``), the
1.0 GHz grade as ``ddu_1000`` on release 1.0's outline and the 1.125 GHz grade as ``ddu_1125`` on release 2.0's.

Tests before the change
-----------------------

The change's four tests were written from the interface manual against release 1.2's RTL, on which three of them fail
(``make eco3-test-selftest``):

.. code-block:: text

   BENCH FAIL [stray_return_tags] cycle 175: read of line f12ce43c accepted with tag 40 while the read of line f12ce439
   with the same tag, accepted at cycle 172, has not returned
   BENCH FAIL [stray_return_random] cycle 372: read of line f12cf59c accepted with tag 41 while the read of line
   62584f3b with the same tag, accepted at cycle 369, has not returned
   BENCH FAIL [axi_ready_in_reset] cycle 32: write address accepted while rst_n holds the unit in reset

The first version of the RTL change judged a return at its handshake against the tags allocated to reads, leaving out
the read in the request register. It passed ``stray_return_tags`` and ``axi_ready_in_reset`` for seeds 1 to 8, but
``stray_return_random`` still failed at cycle 529 for every seed. A return whose tag repeated that of a read returned a
few cycles before was judged live, because the tag stays allocated until the first return leaves the buffer. A directed
test for that case, ``stray_return_repeated``, passes on release 1.2 and failed on the first version at cycle 224. The
fix that followed (commit ``9d0a56b``) keeps a second flag for each tag, set at the request's handshake and cleared at the
handshake of the read's return, and judges by it. That version is kept as bad input 1 of the selftest, whose eleven
lines all come out as they must.

Sign-off's exceptions check then named the two multicycle paths from ``rst_n`` to the readies as in need of the project's
proof or assertion. ``axi_ready_in_reset`` now asserts that ``rst_n`` changes only in the ``clk`` cycle after a
``ctl_clk`` edge, and bad input 3 shows the assertion failing (commit ``d642b5f``).

First pass
----------

The first pass of both grades from the final RTL ran side by side on 7 threads each in a development build of commit
``24a89e2``, before the testbench's assertion of commit ``d642b5f`` and the constraint's comment about it. ``signoff run
--record`` on each ended in SIGNOFF PASS with 28 checks passed, and the own checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ddu_1000``
     - ``ddu_1125``
   * - placement, WNS at SS
     - +39.3 ps (first RTL version)
     - +30.5 ps (first RTL version)
   * - routed, flow's setup at SS / hold at FF
     - +26.8 / +16.1 ps
     - +18.9 / +16.1 ps
   * - sign-off setup at SS / hold at FF
     - +31.5 / +14.8 ps
     - +22.5 / +14.7 ps
   * - placed cells
     - 73,118
     - 74,391

The path from ``rst_n`` to the readies had +280 ps of setup and +91 ps of hold at placement of the 1.125 GHz grade. The
worst setup path of ``ddu_1125`` at sign-off runs from ``rst_n`` into the clock gate of ``u_regs.u_tile_base``, the
reset path into the control registers' gates that the tree stage repairs (Surfbird-DDU releases, Open items).

Closing run
-----------

The closing run was ``make signoff`` in one piece from a clean clone of commit ``fad16ef`` with an empty build folder
and an empty ``HOME``, on 8 threads, from 00:49 to 02:27 UTC. The make target builds and signs off the 1.0 GHz grade
and then the 1.125 GHz grade, each from its sources through the flow, the hand-off views, ``signoff run --record`` and the
project's own checks. Its exit status was 0. The clone lay outside the project's working folder, so sign-off's lock check
found no lock to compare and was not applicable there. The ``--release`` runs below were made from a clone of the same
commit beside the lock, on the same build, and their lock checks passed.

``signoff run signoff/ddu_1000.toml --record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  bench        16 of 16 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  macros       11 of 11 items passed, 311 s
   PASS  placement    4 of 4 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 501 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  corners      14 of 14 items passed, 502 s
   PASS  power        4 of 4 items passed, 635 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  rtl          7 of 7 items passed, 1078 s
   PASS  exceptions   3 of 3 items passed, 1209 s
   PASS  clocks       16 of 16 items passed, 1210 s
   PASS  constrained  19 of 19 items passed, 1210 s
   PASS  sdc          21 of 21 items passed, 1211 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddu_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/ddu_1125.toml --record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 74 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    2 of 2 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  corners      14 of 14 items passed, 352 s
   PASS  macros       11 of 11 items passed, 437 s
   PASS  power        4 of 4 items passed, 597 s
   PASS  routing      6 of 6 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 999 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  exceptions   3 of 3 items passed, 1125 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  constrained  19 of 19 items passed, 1126 s
   PASS  sdc          21 of 21 items passed, 1127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddu_1125: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both wrote their rows of ``signoff.csv``, 15 figures each. ``ddu_1000`` is new, and ``ddu_1125``'s rows replace
release 2.0's. The figures of both grades equal those of the first pass to the last digit, though the first pass ran on
7 threads.

The project's own checks on each database, from the run's log (1.0 GHz grade / 1.125 GHz grade where they differ):

.. code-block:: text

   1.0 GHz grade
   floorplan: 24 passed, 0 failed   (utilisation 0.530, slvt share 0.036 of 61764 cells)
   scan shift: pass, 20 chains      (742 to 743 flops, 14851 of 14851 scan flops chained, 1 lockup latch)
   xprop: pass, control outputs known at the end of reset and for 200 cycles after it   (RTL and netlist)
   check_gds_layers: pass  11971355 shapes on M1 to M7 and their vias; selftest failed on its bad input
   check_handoff_sdc: pass  6 modes and corners, worst slack and every listed endpoint within 1 ps of the sign-off run
   selftest: check_handoff_sdc failed on its bad input: FAIL  hold func FF
   constraints selftest: the placed layout passes; u_arb.cmd_id[0] unclocked fails the check as it must
   spares: 74 clusters, 1776 cells, 0 used, farthest point of the rows 18.86 um from a free spare logic cell; 12 passed
   selftest: 3 passed, 0 failed
   1.125 GHz grade
   floorplan: 24 passed, 0 failed   (utilisation 0.520, slvt share 0.042 of 61778 cells)
   scan shift: pass, 20 chains      (742 to 743 flops, 14851 of 14851 scan flops chained, 1 lockup latch)
   xprop: pass (RTL and netlist); check_gds_layers: pass  12143860 shapes; selftest failed on its bad input
   check_handoff_sdc: pass  6 modes and corners; selftest failed on its bad input: FAIL  hold func FF
   constraints selftest: the placed layout passes; u_arb.cmd_id[0] unclocked fails the check as it must
   spares: 79 clusters, 1896 cells, 0 used, farthest point of the rows 18.40 um from a free spare logic cell; 12 passed
   selftest: 3 passed, 0 failed

Release runs
------------

``signoff run signoff/ddu_1000.toml --release`` and ``signoff run signoff/ddu_1125.toml --release`` ran on the closing
run's build, from a clone of ``fad16ef`` beside the lock whose ``runs/signoff.csv`` holds the closing run's rows:

.. code-block:: text

   signoff/ddu_1000.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/ddu_1125.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddu_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Unchecked
---------

The tree stages' failing registers were not read for these layouts, and the first pass and the closing run were not
compared cell by cell beyond their figures. The new tests run at 16 lanes only.
