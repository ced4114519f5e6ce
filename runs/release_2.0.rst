Release 2.0
===========

Release 2.0 is the speed grade ``ddu_1125`` at a ``clk`` period of 0.888 ns. Its closing run was ``make signoff`` in one
piece from a clean clone of commit ``d6d2e07`` with an empty build folder, 8 threads, started at 03:30 UTC. The make
target builds and signs off the speed grade first and then rebuilds releases 1.0 to 1.2 (``make signoff-releases``).

A first run of the same command on the same commit was cut off by the machine's shutdown during its second part, and
its build folder was lost. A second run, the two parts of ``make signoff`` (``make grade-signoff
GRADE_SIGNOFF_ARGS=--record`` and ``make signoff-releases``) side by side in another clean clone of ``d6d2e07`` from
01:57 to 03:15, ended as the closing run did, with the same figures to the last digit: its speed grade's final DEF,
netlist and abstract were byte for byte the closing run's, and its GDS and SPEF differed only in the dates that their
writers stamp. Its ``--release`` run, 02:42 to 03:07, also ended in SIGNOFF PASS with 29 checks passed. The records
below are the closing run's.

Speed grade, from its RTL to sign-off
-------------------------------------

The speed grade was synthesized from ``rtl_1125/`` at 03:30 and taken through floorplan, grid, placement with its 80
spare clusters, clock tree, routing, the final stage, GDS, extraction, the hand-off views and the IR drop view.
``signoff run signoff/ddu_1125.toml --record`` then ran in both modes and every corner, from 03:57 to 04:21, and wrote the
``ddu_1125`` rows of ``signoff.csv``, which replace those of the development build of commit ``e01a28d``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  placement    4 of 4 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  power        4 of 4 items passed, 517 s
   PASS  macros       11 of 11 items passed, 561 s
   PASS  parasitics   3 of 3 items passed, 599 s
   PASS  electrical   13 of 13 items passed, 601 s
   PASS  slack        36 of 36 items passed, 606 s
   PASS  corners      14 of 14 items passed, 606 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1023 s
   PASS  rtl          7 of 7 items passed, 1186 s
   PASS  exceptions   3 of 3 items passed, 1393 s
   PASS  clocks       16 of 16 items passed, 1395 s
   PASS  constrained  19 of 19 items passed, 1395 s
   PASS  sdc          21 of 21 items passed, 1397 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_staging_bytes_per_cycle=61.07 bench_staged_read_latency_cycles=5 synth_cells=54058 die_area_um2=31771 core_area_um2=30947 cell_area_um2=11070 wire_length_um=5.1224e+05 power_mw=65.412 period_ns=0.888 setup_slack_ns=0.028433 hold_slack_ns=0.011319 timed_endpoints=63372 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddu_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check held the die, 262.656 x 120.960 um, to the outline goal of the locked limits (31,771 um2, between
31,765 and 31,777), and the bench's throughput and staged read latency to theirs.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +28.4 ps, ``l2_rd_req_ready`` into ``u_fetch.u_head_job``
     - +138.1 ps
     - +185.7 ps
   * - hold slack
     - +33.9 ps
     - +22.6 ps
     - +11.3 ps, ``axil_wdata[0]`` into ``u_axil.u_w_data``
   * - port register skew, ``clk`` / ``ctl_clk`` (at most 44.4 / 88.8 ps)
     - 20.1 / 4.2 ps
     - 12.5 / 5.3 ps
     - 8.2 / 6.9 ps
   * - mean register clock arrival, ``clk`` / ``ctl_clk``
     - 308.8 / 312.1 ps
     - 224.1 / 222.1 ps
     - 176.4 / 170.4 ps

Static IR drop was 2.36% on VDD at staging bank 0 and 2.54% on VSS at the metadata SRAM (limit 3%), with power 65.4 mW,
both estimates that rest on the SRAMs' stated power. The routed design has 72,878 cells, 54,002 of them logic, 11,070
um2 of cells, 512,244 um of wire and 0 router violations, and 55.5% of the core is used with the SRAMs. The DRC deck
ran on 71 of the die's 351 windows. The rtl check proved all 1,213 outputs and 14,789 of 14,890 registers' next states,
and rested 101 of 46,318 compare points on 64 random runs of 20,000 cycles. The mutants check drew release 1.2's
default mutants and left the same three survivors (``tb/README.rst``, Survivors).

The project's own checks on the same database all passed, and each selftest failed on its bad input:

.. code-block:: text

   floorplan: 24 passed, 0 failed
   scan shift: pass, 20 chains
   xprop: pass, control outputs known at the end of reset and for 200 cycles after it
   check_gds_layers: pass  build/g1125/flow/views/ddu.gds.next: 12136560 shapes on M1 to M7 and their vias, none on V7, M8, V8, M9, V9
   check_handoff_sdc: pass  6 modes and corners, worst slack and every listed endpoint within 1 ps of the sign-off run
   constraints selftest: u_arb.cmd_id\[0\]$_DFF_P_/CLK unclocked fails the check as it must: the constraints leave 1 register clock pins unclocked, such as {u_arb.cmd_id[0]$_DFF_P_/CLK}
   spares: 80 clusters, 1920 cells, 0 used, farthest point of the rows 18.32 um from a free spare logic cell; 11 passed, 0 failed

The floorplan check found 51.9% placed utilisation and 5.3% SLVT, the pin sides and south order held, and 14,785
flops on 20 chains of 739 and 740 with one lockup latch; the scan shift ran through all 20 chains on the placed
netlist, and the four-state run after reset passed on the RTL and the synthesized netlist. The grid stage put its
straps on 4.8% of the M5 tracks, 12.1% of M6 and 6.2% of M7. The hand-off views in ``build/g1125/flow/views`` are the
GDS, both netlists, the abstract with its pin order file, Liberty at SS, TT and FF (each written in a session of its
own), the SPEF, the SDC of each mode and corner at 888 ps, the IR drop report, the technology script, the spare list
and the integration notes. The picture ``grade_layout.png`` was drawn from this build's final layout.

Releases 1.0 to 1.2, rebuilt
----------------------------

``make signoff``'s second part, ``make signoff-releases``, ran from 04:25 to 05:44 in the same clone and build
folder. It rebuilt release 1.0 from ``rtl/`` and held it to its record, ran the release 1.1 ECO and held it to its
record, then ran the release 1.2 metal ECO, its views and its timing and signed it off with ``--record``, ending at
05:44, with make's exit status 0:

.. code-block:: text

   PASS  final.def equals release 1.0 (cf44c50eeb3b3fff)
   PASS  final.v equals release 1.0 (5d64ae036e989449)
   check_base: PASS, 2 files and 3 figures compared
   PASS  final.def equals release 1.1 (8eaa303917060273)
   PASS  final.v equals release 1.1 (20d6b7f7b4d252e7)
   check_base: PASS, 2 files and 4 figures compared
   PASS  frozen       12 of 12 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 1261 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_staging_bytes_per_cycle=61.07 bench_staged_read_latency_cycles=5 synth_cells=54224 die_area_um2=31196 core_area_um2=30382 cell_area_um2=10926 wire_length_um=5.1256e+05 power_mw=58.019 period_ns=1 setup_slack_ns=0.033358 hold_slack_ns=0.015477 timed_endpoints=63372 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.2's sign-off gave the figures of its own closing run, so its rows of ``signoff.csv`` were written again
unchanged. Release 1.2's own checks passed as in its closing run: floorplan 23 passed, scan shift through 20 chains,
four-state after reset on the RTL and the netlist, 11,906,452 GDS shapes on M1 to M7 and their vias, the hand-off SDC
within 1 ps of sign-off at every endpoint, the spare check (8 of 1,776 used, 12 rules passed) and the proof of the
ECO netlist against the changed RTL; each selftest failed on its bad input.

The ``--release`` run
---------------------

``signoff run signoff/ddu_1125.toml --release --out build/signoff/ddu_1125_release -j 8`` ran on the speed grade's build
of this closing run, with the ``ddu_1125`` figures that its ``--record`` run had just written to ``signoff.csv``. It ran
from 04:21 to 04:45, 24 minutes on 8 threads, beside the speed grade's own checks for their first minutes and then
beside ``make signoff``'s second part, and ended in SIGNOFF PASS, with the record check holding each recorded figure
to the run's own and the goals check holding the die to the outline goal:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 87 s
   PASS  crossings    2 of 2 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  placement    4 of 4 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 362 s
   PASS  grid         7 of 7 items passed, 422 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 568 s
   PASS  corners      14 of 14 items passed, 569 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 889 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1309 s
   PASS  exceptions   3 of 3 items passed, 1427 s
   PASS  clocks       16 of 16 items passed, 1428 s
   PASS  constrained  19 of 19 items passed, 1428 s
   PASS  sdc          21 of 21 items passed, 1430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ddu_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are the ``--record`` run's to the last digit (setup +28.433 ps at SS, hold +11.319 ps at FF, 72,878 cells
in 11,070 um2, 512,244 um of wire, 65.4 mW). The mutants check drew the same 30 and 20 mutants and left the same three
survivors, and the rtl check again rests 101 of its 46,318 compare points on random cycles. The frozen check does not
apply, because the speed grade is a new layout, not a change of a frozen one.
