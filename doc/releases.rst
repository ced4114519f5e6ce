Surfbird-DDU releases
=====================

Surfbird-DDU is the depth decompress-on-read unit beside each L2 slice of a desktop GPU, one flat block ``ddu`` of about
50,000 ASAP7 standard cells and nine SRAM macros on metal layers M1 to M7. It comes in two speed grades with the same
function and pins, both closed at the slow corner: the 1.0 GHz grade ``ddu_1000`` of release 1.3
(``signoff/ddu_1000.toml``) and the 1.125 GHz grade ``ddu_1125`` of release 2.1 (``signoff/ddu_1125.toml``).

Releases 1.3 and 2.1 carry a third functional change and are both laid out afresh from their RTL by the same flow. The
1.0 GHz grade's sources are release 1.0's in ``rtl/`` with each change as a patch under ``eco/`` that make applies to a
copy in the build folder, and the 1.125 GHz grade's are ``rtl_1125/``, which holds the same function as ordinary RTL.
Before them, releases 1.0 to 1.2 were the 1.0 GHz grade on release 1.0's layout, with the first two changes made on it
by ECOs, and release 2.0 was the 1.125 GHz grade without the third change.

A clone of this repository holds no release tags, so the releases are named by their commits. Each release records its
figures in ``runs/signoff.csv`` under a name of its own: release 1.0 under ``ddu``, release 1.1 under ``ddu_eco``,
release 1.2 under ``ddu_eco2``, release 1.3 under ``ddu_1000`` and releases 2.0 and 2.1 under ``ddu_1125``, whose rows
release 2.1's closing run rewrote.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - configuration
     - RTL
     - die
   * - 1.0
     - ``229868714da0e05b24f98c26afd96477e21cd837``
     - ``signoff/ddu.toml``
     - ``rtl/``, frozen at ``5c2ed13``
     - 257.904 x 120.960 um
   * - 1.1
     - ``2d233d946108ab8a8ab3177160066844adaf240d``
     - ``signoff/ddu_eco.toml``
     - ``rtl/`` with ``eco/writeback_pending``
     - release 1.0's
   * - 1.2
     - ``e56cecc3aeda95f816d9e49cae68e7d23160b197``
     - ``signoff/ddu_eco2.toml``
     - ``rtl/`` with both change patches
     - release 1.0's
   * - 2.0
     - ``d6d2e07ee94da38203d14c1a38602cadc1a28da1``
     - ``signoff/ddu_1125.toml``
     - ``rtl_1125/``, frozen at ``b99c069``
     - 262.656 x 120.960 um
   * - 1.3
     - ``fad16ef4bb0e6fa51db5d21071b849222f933383``
     - ``signoff/ddu_1000.toml``
     - ``rtl/`` with the three change patches
     - release 1.0's
   * - 2.1
     - ``fad16ef4bb0e6fa51db5d21071b849222f933383``
     - ``signoff/ddu_1125.toml``
     - ``rtl_1125/`` with the third change
     - release 2.0's

Release 1.0
-----------

Release 1.0 is the first layout of the 1.0 GHz grade, from the RTL in ``rtl/``. The RTL is frozen at commit
``5c2ed13``, on a die of 257.904 x 120.960 um around a core of 255.744 x 118.800 um. The outline is the one that 50%
starting utilisation gives for the frozen netlist, and the floorplan holds it. ``runs/layout.png`` and
``runs/route.png`` show release 1.0's layout.

The closing run was ``make signoff`` in one piece in a fresh clone of commit ``2298687`` with an empty build folder, on
8 threads, 85 minutes in all. ``signoff run signoff/ddu.toml --record`` ended in SIGNOFF PASS with 28 checks passed
after 38 minutes. Every own check passed but the selftest of the hand-off SDC check, which passed its bad input. That
check now also times every endpoint that sign-off lists (commit ``6cd2245``), and run again on the build it passed and
failed its bad input (``runs/signoff_closure.rst``). ``signoff run signoff/ddu.toml --release`` on the closing run's
build took 35 minutes on 8 threads and ended in SIGNOFF PASS with 29 checks passed, the record check included
(``runs/release.rst``).

The closing run's figures, from ``runs/signoff_closure.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, closing run
   * - setup slack, ``func`` at SS
     - +33.548 ps
   * - worst hold slack, every mode and corner
     - +15.477 ps at FF, at the scan input of ``u_fetch.g_tag[60].u_entry.q[6]``
   * - static drop, VDD / VSS (estimates)
     - 2.11% / 1.71%
   * - cells after synthesis / routed
     - 53,940 / 69,505
   * - cell area routed, utilisation of the core with the SRAMs
     - 10,762 um2, 55.5%
   * - wire length
     - 509,207 um
   * - power, ``workload`` at TT (estimate)
     - 58.0 mW
   * - DRC
     - 0 V1.S.2 markers, in the 68 of 338 windows that the deck checks
   * - GDS layers
     - 11,851,500 shapes on M1 to M7 and their vias, none above
   * - strap tracks, M5 / M6 / M7
     - 4.9% / 12.2% / 6.3%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
   * - lines / branches covered
     - 99.8% / 98.9%

Between the release 1.0 and 1.1 commits the ECO was added and the flow's SPEF and IR drop view were changed, with the
release 1.0 layout and netlist kept byte for byte (``make check-base``). On the release 1.1 closing run's build,
``make signoff-base`` without ``--record`` ended in SIGNOFF PASS with 29 checks passed and the record check holding 16
of 16 figures to release 1.0's (``runs/eco.rst``).

Release 1.1
-----------

Release 1.1 added ``STATUS`` bit 3 (``WRITEBACK_PENDING``) by an ECO that added cells and moved none, with 1,776 spare
cells (``eco/README.rst``). The change is ``eco/writeback_pending/change.patch`` on release 1.0's sources, and the
layout is release 1.0's. The ECO copied the changed register's 61-cell cone from the changed netlist, removed the 6
gates of the old bit 3 logic, and laid down the spare cells in 74 clusters (``runs/eco.rst``). ``runs/eco_layout.png``
shows release 1.1.

The closing run was ``make signoff`` from a clean checkout of commit ``2d233d9`` with an empty build folder, 87 minutes
on 8 threads. ``signoff run signoff/ddu_eco.toml --record`` ended in SIGNOFF PASS with 29 checks passed. Its frozen check
counted 1,837 cells added, 6 removed, 0 resized, 0 moved and 441 nets rerouted, with the 148 spare flops and the 6 dead
gates as its two excepted groups (``runs/eco.rst``). ``signoff run signoff/ddu_eco.toml --release`` on that build took
40 minutes on 8 threads and ended in SIGNOFF PASS with 30 checks passed, the frozen check passing against the release
1.0 final DEF (``runs/release_1.1.rst``).

The closing run's figures, from ``runs/eco.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, closing run
   * - setup slack at SS
     - +33.358 ps, release 1.0's path in lane 8
   * - hold slack at FF
     - +15.477 ps
   * - placed cells, cell area
     - 71,336, 10,926.4 um2
   * - wire
     - 512,378 um
   * - power on the workload (estimate)
     - 58.017 mW
   * - static drop, VDD and VSS (estimates)
     - 2.106% and 1.705%
   * - worst slew at SS
     - 218.4 ps, on the new net from the tracker's reduction
   * - spare cells
     - 1,776 in 74 clusters, the farthest point of the rows 18.86 um from a spare logic cell
   * - final utilisation with the spare cells and the SRAMs
     - 55.7%

Between the release 1.1 and 1.2 commits the release 1.2 change, the stage's metal mode and their checks were added,
with the release 1.1 layout and netlist rebuilt byte for byte (``make check-eco-base``).

Release 1.2
-----------

Release 1.2 added ``CTRL`` bit 2 (``WRITEBACK_DISABLE``) in metal alone on eight of release 1.1's spares
(``eco/README.rst``). The change is ``eco/writeback_disable/change.patch`` on top of release 1.1's, and the layout is
release 1.1's with only M1 to M4 and their vias changed (``runs/eco2.rst``). ``runs/eco2_layout.png`` shows release 1.2.

The closing run was ``make signoff`` in one piece from a clean checkout of commit ``e56cecc`` with an empty build
folder, 97 minutes on 8 threads, of which the ECO stage took 39 s. ``signoff run signoff/ddu_eco2.toml --record`` ended
in SIGNOFF PASS with 29 checks passed (``runs/eco2.rst``). ``signoff run signoff/ddu_eco2.toml --release`` on that build
took 32 minutes on 8 threads and ended in SIGNOFF PASS with 30 checks passed, the frozen check passing against the
release 1.1 final DEF (``runs/release_1.2.rst``). Release 2.0's closing run signed release 1.2 off again, SIGNOFF PASS
with 29 checks and the figures of release 1.2's own closing run (``runs/release_2.0.rst``).

Release 1.2 figures
~~~~~~~~~~~~~~~~~~~

The figures are from the closing run (``runs/eco2.rst``). The run column names the step that measured each figure
where it is not sign-off itself. The checks and bench runs that it names ran in the closing run. Figures that rest on
the SRAMs' typical-only timing view or on their stated power are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - run
   * - setup slack, ``clk`` at SS, functional mode
     - +33.4 ps, in lane 8, as in release 1.1. At the changed pins at least +73.3 ps, at the read value register's
       bit 2, on the flow's extraction.
     - closing 1.2 and ``make eco2-timing``
   * - hold slack, every mode and corner
     - +15.5 ps at FF, on a scan path, as in release 1.1. At the changed pins at least +38.0 ps at FF, on the flow's
       extraction.
     - closing 1.2 and ``make eco2-timing``
   * - port budgets and skew at port registers
     - all ports timed, port register skew 20.4 ps and 4.5 ps at SS (at most 50 and 100)
     - closing 1.2
   * - static IR drop per rail
     - VDD 2.11% at staging bank 0, VSS 1.71% at staging bank 3 (estimates, SRAM power)
     - closing 1.2
   * - DRC
     - 0 outside the stock classes, in the 68 of 338 windows that the deck checks
     - closing 1.2
   * - LVS
     - 0 opens, shorts, ports and wells, SRAMs taken as black boxes
     - closing 1.2
   * - slew, capacitance
     - 0 pins over, worst slew 218.4 ps at SS
     - closing 1.2
   * - equivalence
     - Sign-off's equiv check proves the ECO netlist equal to the changed RTL's synthesis. Its rtl check rests 101 of
       46,318 compare points (the lanes' ``carry_1`` and ``depth`` bits and 15 bits of ``u_queue.u_age``) on random
       cycles, not on a proof. ``make eco2-equivalence`` proves every output and SRAM pin of the ECO netlist equal to
       the changed RTL (``runs/final_equivalence.rst``).
     - closing 1.2 and ``make eco2-equivalence``
   * - frozen layout: no start cell added, removed, moved or resized, M5 to M7 and V4 to V6 unchanged
     - 0 added, removed, moved or resized, 23 nets rerouted, 0 changes on M5 to M7 and V4 to V6
     - closing 1.2
   * - spare cells: used ones on their nets, free ones tied and open, every point of the rows within 20 um of a free one
     - 8 of 1,776 spares used, the farthest point of the rows 18.86 um from a free spare logic cell
     - ``make check-spares-eco2``
   * - SLVT share
     - 3.6% of the final cells
     - ``make check-floorplan``
   * - strap tracks
     - M5 4.9%, M6 12.2%, M7 6.3% (release 1.0's ``make pdn``), M5 to M7 unchanged since
     - ``make pdn``
   * - GDS layers
     - 11,906,452 shapes on M1 to M7 and their vias, none above
     - ``check_gds_layers.py``
   * - pin sides and order
     - 1,760 pins south in the order of ``flow/south_pins.txt``, 182 west, 2 clocks north
     - ``make check-floorplan``
   * - die area, 31,190 to 31,200 um2
     - 31,196 um2, 257.904 x 120.960 um (2.13:1)
     - closing 1.2
   * - utilisation
     - 52.2% placed (release 1.0), 55.7% final with the spare cells and the SRAMs
     - ``make check-floorplan``
   * - scan chains
     - 20 chains of 739 and 740 flops, 14,785 flops with ``CTRL`` bit 2, one lockup latch, shift simulated through
       every chain, the 147 free spare flops on no chain
     - ``make check-scan``
   * - staged read latency
     - 5 cycles
     - bench ``uncontended``
   * - staging throughput
     - 61.07 bytes per cycle, with ``CTRL`` bit 2 at 0
     - bench ``workload``
   * - coverage
     - 99.8% of lines, 98.9% of branches
     - closing 1.2
   * - mutants
     - 28 of 30 (93.3%), 19 of 20 (95%). With the testbench of commit ``84504cb`` the same, and 27 to 29 of 30 and 18
       to 20 of 20 with ``--seed 2`` to ``--seed 6`` (Testbench below).
     - closing 1.2
   * - cells
     - 71,336 placed cells (release 1.1's)
     - closing 1.1

Between the release 1.2 and 2.0 commits the testbench gained tests, and the speed grade added ``rtl_1125/`` and its
own settings to the constraints and the flow, none of which release 1.0's build sets. Release 2.0's closing run
rebuilt releases 1.0 and 1.1 byte for byte, their final DEF and netlist equal to release 1.0's
(``cf44c50eeb3b3fff``, ``5d64ae036e989449``) and release 1.1's (``8eaa303917060273``, ``20d6b7f7b4d252e7``), and signed
release 1.2 off again (``runs/release_2.0.rst``).

Release 2.0
-----------

Release 2.0 is the speed grade ``ddu_1125``, the same function closed at a ``clk`` period of 0.888 ns (1.125 GHz), for
a part whose GDDR7 runs at 36 Gb/s per pin, so that one slice's share is again 64 bytes a cycle. It is judged by
``signoff/ddu_1125.toml`` with the locked limits of ``signoff/ddu_1125.limits.toml``, whose die area goal holds the
outline set at its RTL freeze. The speed grade's RTL is frozen at commit ``b99c069``, on a die of 262.656 x 120.960 um
around a core of 260.496 x 118.80 um, the outline that 50% starting utilisation gives for its frozen netlist, which the
floorplan holds.

- Sources: ``rtl_1125/`` holds release 1.2's function as ordinary RTL, release 1.0's sources with ``STATUS`` bit 3 and
  ``CTRL`` bit 2 written in, and ``design_1125.json`` describes it. ``rtl/`` stays release 1.0's. The speed grade is
  judged by release 1.2's testbench: the locked ``tb/`` files with both changes' testbench patches applied, in the same
  twelve runs. ``make grade-fold-equivalence`` proves the speed grade's placed netlist equal to release 1.0's RTL with
  both change patches, and its selftest finds a difference against release 1.1's sources.
- Constraints: ``constraints/ddu_func.sdc`` serves both grades and takes the period from ``CLK_PERIOD_PS`` (1000 ps
  when unset), so the port budgets stay those of the 1.0 GHz grade in ps. ``constraints/ddu_shift.sdc`` is shared as it
  stands.
- Flow: ``flow/grade.mk`` runs release 1.0's stages in ``build/g1125/flow`` at 888 ps with the speed grade's own
  settings, none of which release 1.0's build makes: its core (``FLOW_CORE``), spare clusters laid down and marked
  untouchable in the placement stage (``FLOW_SPARES``), the even staging banks on clock leaves of their own
  (``FLOW_SRAM_LEAVES``), the clock gates of 256 registers or more held where placement put them while the trees are
  built (``FLOW_HOLD_CLOCK_GATES``), and the ``ctl_clk`` delay chain trimmed to within 3 ps of ``clk`` at SS
  on the flow's estimate (``FLOW_CTL_CLK_TRIM_PS``, 3.3 ps behind on sign-off's extraction in the closing run).

``runs/grade_layout.png`` shows the final layout of release 2.0 without its wires: the eight staging banks in one row
above the south strip and the metadata SRAM at the east end (green), the standard cells (blue), the 1,920 spare cells
(orange), and the pins (red, drawn larger than they are) on the south edge for the sampler and L2 buses, on the west
edge for epoch, AXI4-Lite, scan and resets, and the two clock pins at the middle of the north edge.

``make signoff`` builds release 2.0 from a clean checkout and signs it off with ``signoff/ddu_1125.toml``, then rebuilds
releases 1.0 to 1.2 as release 1.2's closing run did (``make signoff-releases``): release 1.0 and release 1.1 held
byte for byte to their final layouts and to their recorded figures, and release 1.2's metal ECO and views signed off
with ``signoff/ddu_eco2.toml``. The project's own checks run on both grades' databases.

The closing run was ``make signoff`` in one piece from a clean checkout of commit ``d6d2e07`` with an empty build
folder, on 8 threads from 03:30 to 05:44. It built the speed grade from ``rtl_1125/`` to its views and ended in
SIGNOFF PASS for ``signoff/ddu_1125.toml`` with ``--record``, 28 checks passed, the outline goal met with a die of
31,771 um2, and the project's own checks on its database passed. It then rebuilt releases 1.0 and 1.1 byte for byte to
their records and signed release 1.2 off again (SIGNOFF PASS, 29 checks). ``signoff run signoff/ddu_1125.toml
--release`` on that build ended in SIGNOFF PASS with 29 checks passed, after 24 minutes on 8 threads
(``runs/release_2.0.rst``).

Release 2.0 figures
~~~~~~~~~~~~~~~~~~~

The figures are from the closing run (``runs/release_2.0.rst``). The run column names the step that measured each
figure where it is not sign-off itself. The checks and bench runs that it names ran in the closing run. Figures that
rest on the SRAMs' typical-only timing view or on their stated power are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - release 2.0
     - run
   * - setup slack, ``clk`` at SS, functional mode
     - +28.4 ps, from ``l2_rd_req_ready`` into the fetch unit's job register. +138.1 ps at TT, +185.7 ps at FF.
     - closing 2.0
   * - hold slack, every mode and corner
     - +11.3 ps at FF, from ``axil_wdata[0]``. +22.6 ps at TT, +33.9 ps at SS.
     - closing 2.0
   * - port budgets and skew at port registers
     - all ports timed, port register skew 20.1 ps and 4.2 ps at SS (at most 44.4 and 88.8)
     - closing 2.0
   * - static IR drop per rail
     - VDD 2.36% at staging bank 0, VSS 2.54% at the metadata SRAM (estimates, SRAM power scaled with the clock)
     - closing 2.0
   * - DRC
     - 0 outside the stock classes, in the 71 of 351 windows that the deck checks
     - closing 2.0
   * - LVS
     - 0 opens, shorts, ports and wells, SRAMs taken as black boxes
     - closing 2.0
   * - slew, capacitance
     - 0 pins over, worst slew 211.8 ps at SS
     - closing 2.0
   * - equivalence
     - Sign-off's equiv check proves the final netlist equal to its synthesis. Its rtl check proves all 1,213 outputs
       and rests 101 of 46,318 compare points (the lanes' ``carry_1`` bits among them) on 64 random runs of 20,000
       cycles. ``make grade-equivalence`` proves the placed netlist equal to ``rtl_1125/``.
     - closing 2.0 and CI
   * - spare cells: free ones tied and open, every point of the rows within 20 um of a free one
     - not a change of a frozen layout. 1,920 spare cells in 80 clusters, all free, untouchable and as listed, the
       farthest point of the rows 18.32 um from a free spare logic cell. The mark of every spare cell and spare net
       was read from the final database by the spare check of commit ``ecc9867`` on the closing run's build.
     - ``make grade-check-spares``
   * - SLVT share
     - 5.3% of the placed cells
     - ``make grade-check-floorplan``
   * - strap tracks
     - M5 4.8%, M6 12.1%, M7 6.2%
     - ``make grade-pdn``
   * - GDS layers
     - 12,136,560 shapes on M1 to M7 and their vias, none above
     - ``check_gds_layers.py``
   * - pin sides and order
     - 1,760 pins south in the order of ``flow/south_pins.txt``, 182 west, 2 clocks north
     - ``make grade-check-floorplan``
   * - die area, 31,765 to 31,777 um2
     - 31,771 um2, 262.656 x 120.960 um (2.17:1)
     - closing 2.0
   * - utilisation
     - 49.9% at the start, 51.9% placed, 55.5% final with the spare cells and the SRAMs
     - ``make grade-check-floorplan``
   * - scan chains
     - 20 chains of 739 and 740 flops, 14,785 flops, one lockup latch, shift simulated through every chain, the 160
       spare flops on no chain
     - ``make grade-check-scan``
   * - staged read latency
     - 5 cycles
     - bench ``uncontended``
   * - staging throughput
     - 61.07 bytes per cycle
     - bench ``workload``
   * - coverage
     - 99.8% of lines, 98.9% of branches
     - closing 2.0
   * - mutants
     - 28 of 30 (93.3%), 19 of 20 (95%), the same mutants as release 1.2's. 27 to 29 of 30 and 18 to 20 of 20 with
       ``--seed 2`` to ``--seed 6`` (``runs/bench_draws.rst``).
     - closing 2.0
   * - cells, power
     - 72,878 placed cells, 54,002 of them logic, 65.4 mW (estimate)
     - closing 2.0

Releases 1.3 and 2.1
--------------------

Releases 1.3 (1.0 GHz) and 2.1 (1.125 GHz) carry a third change to the function, ``port_acceptance``
(``eco/port_acceptance/README.rst``), and are both laid out afresh from sources that hold it. The change mends two
ports that accepted a transfer they must not take:

- The return buffer judged an L2 return only when it left the head register, by the tags allocated to reads, which are
  marked when a read is loaded. A return taken in the cycle in which its tag was allocated, one that waited in the skid
  while the tag was allocated, or one whose tag named a read still waiting for ``l2_rd_req_ready``, was taken as that
  read's data, and the tag was freed while the read was out. A return is now judged at its handshake against the reads
  that the L2 has accepted and not yet returned, and the judgement travels with it through the head register and the
  skid (Surfbird-DDU interface, L2 ports).
- The AXI4-Lite readies were registered on ``ctl_clk`` from the unit's reset, so after a reset first sampled at the
  ``clk`` edge between two ``ctl_clk`` edges they stayed 1 for one more ``ctl_clk`` edge. They are now gated by
  ``rst_n``, and the chip changes ``rst_n`` only just after a rising edge of ``ctl_clk`` (Surfbird-DDU interface,
  Reset, and Surfbird-DDU integration notes, Resets).

Both faults were in every earlier release. The change costs 66 flops (14,851 registers).

- Sources: the 1.0 GHz grade's are release 1.0's in ``rtl/`` and ``tb/`` with the three change patches, which ``make
  eco3-src`` writes to ``build/eco3/src``, described by ``eco/port_acceptance/design.json``. ``rtl_1125/`` holds the same
  RTL change, and ``make grade-fold-equivalence`` proves the 1.125 GHz grade's placed netlist equal to the patched
  sources. Both grades are judged by the locked testbench with the three testbench patches, in the same twelve runs,
  to which the change adds four tests.
- Layout: a metal change on release 1.2 could not carry the judgement, which needs a 64-way select on the return tag
  and 66 flops, far beyond the spares within reach of the fetch unit. Both grades are therefore laid out from their
  RTL by ``flow/grade.mk`` with the speed grade's settings (spares in placement, leaves for the even banks, held clock
  gates, ``ctl_clk`` trim): ``GRADE=1000`` at 1.0 ns on release 1.0's outline, judged by ``signoff/ddu_1000.toml`` with
  the locked limits of release 1.0, and ``GRADE=1125`` at 0.888 ns on release 2.0's outline, judged by
  ``signoff/ddu_1125.toml``. Pins, pin order and outlines are unchanged.
- Constraints: the path from the ``rst_n`` pin to the three readies is timed from the ``ctl_clk`` edge that launches
  ``rst_n`` (a multicycle path of 2 ``clk`` periods for setup), and ``axi_ready_in_reset`` asserts on its own stimulus
  that ``rst_n`` changes only in the ``clk`` cycle after a ``ctl_clk`` edge.
- ``make signoff`` builds and signs off the two grades. Releases 1.0 to 1.2, the ECO stages and their checks are
  outside the build and CI from commit ``24a89e2`` on, and run at commit ``e3dfa47e4b71c894e4941c9302e2a0d98ebed912``.

The closing run was ``make signoff`` in one piece from a clean clone of commit ``fad16ef`` with an empty build folder
and an empty ``HOME``, on 8 threads, from 00:49 to 02:27 UTC (``runs/release_2.1.rst``). Both grades ended in
SIGNOFF PASS with ``--record`` and 27 checks passed, the lock check being not applicable where the clone lay, and the
project's own checks passed on both databases.
``signoff run --release`` on that build ended in SIGNOFF PASS with 29 checks passed for each grade, the lock
and the record held: ``signoff/ddu_1000.toml`` from 01:37 to 02:03 on 6 threads and ``signoff/ddu_1125.toml`` from
02:30 to 02:47 on 8 threads.

Release 1.3 and 2.1 figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the closing run. The run column names the step that measured a figure where it is not sign-off
itself. Figures that rest on the SRAMs' typical-only timing view or on their stated power are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3, ``ddu_1000``
     - release 2.1, ``ddu_1125``
     - run
   * - setup slack, ``clk`` at SS, functional mode
     - +31.5 ps, inside decoder lane 15 (``sum_1`` into ``one_2``). +201.1 ps at TT, +253.6 ps at FF.
     - +22.5 ps, from ``rst_n`` into the clock gate of ``u_regs.u_tile_base``. +127.8 ps at TT, +187.7 ps at FF.
     - closing
   * - hold slack, every mode and corner
     - +14.8 ps at FF, on a scan path in ``u_arb.u_wdata``. +19.8 ps at TT, +34.5 ps at SS.
     - +14.7 ps at FF, on a scan path in ``u_fetch.u_head``. +22.7 ps at TT, +28.9 ps at SS.
     - closing
   * - port budgets and skew at port registers
     - all ports timed, port register skew 23.8 ps and 2.8 ps at SS (at most 50 and 100)
     - all ports timed, port register skew 20.8 ps and 3.3 ps at SS (at most 44.4 and 88.8)
     - closing
   * - static IR drop per rail
     - VDD 2.11% at staging bank 0, VSS 1.71% at staging bank 3 (estimates)
     - VDD 2.36% at staging bank 0, VSS 2.56% at the metadata SRAM (estimates, SRAM power scaled with the clock)
     - closing
   * - DRC
     - 0 outside the stock classes, in the 68 of 338 windows that the deck checks
     - 0 outside the stock classes, in the 71 of 351 windows that the deck checks
     - closing
   * - LVS
     - 0 opens, shorts, ports and wells, SRAMs taken as black boxes
     - the same
     - closing
   * - slew, capacitance
     - 0 pins over, worst slew 269.5 ps at SS
     - 0 pins over, worst slew 215.5 ps at SS
     - closing
   * - equivalence
     - Sign-off's equiv check proves the final netlist equal to its synthesis. Its rtl check proves all 1,213 outputs and
       rests 101 of 46,516 compare points (the lanes' ``carry_1`` bits among them) on 64 random runs of 20,000 cycles.
       ``make grade-equivalence`` proves the placed netlist equal to the sources.
     - the same, and ``make grade-fold-equivalence`` proves the placed netlist equal to release 1.0's sources with the
       three patches
     - closing and CI
   * - spare cells: free ones tied and open, every point of the rows within 20 um of a free one
     - 1,776 spare cells in 74 clusters, all free, untouchable and as listed, the farthest point of the rows 18.86 um
       from a free spare logic cell
     - 1,896 spare cells in 79 clusters, likewise, 18.40 um
     - ``make grade-check-spares``
   * - SLVT share
     - 3.6% of the placed cells
     - 4.2% of the placed cells
     - ``make grade-check-floorplan``
   * - strap tracks
     - M5 4.9%, M6 12.2%, M7 6.3%
     - M5 4.8%, M6 12.1%, M7 6.2%
     - ``make grade-pdn``
   * - GDS layers
     - 11,971,355 shapes on M1 to M7 and their vias, none above
     - 12,143,860 shapes, none above
     - ``check_gds_layers.py``
   * - pin sides and order
     - 1,760 pins south in the order of ``flow/south_pins.txt``, 182 west, 2 clocks north
     - the same
     - ``make grade-check-floorplan``
   * - die area
     - 31,196 um2, 257.904 x 120.960 um (2.13:1), goal 31,190 to 31,200 um2
     - 31,771 um2, 262.656 x 120.960 um (2.17:1), goal 31,765 to 31,777 um2
     - closing
   * - utilisation
     - 53.0% placed, 56.7% final with the spare cells and the SRAMs
     - 52.0% placed, 56.1% final
     - ``make grade-check-floorplan``, closing
   * - scan chains
     - 20 chains of 742 and 743 flops, 14,851 flops, one lockup latch, shift simulated through every chain, the 148
       spare flops on no chain
     - the same, with 158 spare flops
     - ``make grade-check-scan``
   * - staged read latency
     - 5 cycles
     - 5 cycles
     - bench ``uncontended``
   * - staging throughput
     - 61.07 bytes per cycle
     - 61.07 bytes per cycle
     - bench ``workload``
   * - coverage
     - 99.8% of lines, 98.9% of branches
     - the same
     - closing
   * - mutants
     - 28 of 30 (93.3%), 19 of 20 (95%), the same three survivors as before
     - the same. With ``--seed 3`` to ``--seed 6``: 29, 27, 28 and 29 of 30, and 20, 19, 20 and 20 of 20
       (development build of commit ``fad16ef``'s sources)
     - closing
   * - cells, power
     - 73,118 placed cells, 54,310 of them logic, 58.5 mW (estimate)
     - 74,391 placed cells, 54,209 of them logic, 65.7 mW (estimate)
     - closing

Testbench
---------

The testbench in ``tb/`` has gained tests since release 1.2 (commit ``e56cecc``), and every release's bench runs them.
Release 1.2 was signed off on the default draw of mutants, and a second draw (``--seed 2``) fell under the bar of 85%
over all modules. Six draws on release 1.2's sources, the default and ``--seed 2`` to ``--seed 6``, left 35 survivors on
release 1.2's testbench, and two draws missed that bar. Thirteen tests and one check of the L2 model, which applies
in every run, were added for them, each written from the specification or the interface manual and checking through
the ports alone. Each test joins one of the twelve sign-off runs of every release. With the testbench of commit
``84504cb`` every draw passes both bars (Surfbird-DDU testbench, Mutants, and ``runs/bench_draws.rst``):

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before
     - control logic, before
     - all modules, ``84504cb``
     - control logic, ``84504cb``
   * - default
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
   * - ``--seed 2``
     - 24 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20
   * - ``--seed 3``
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 20 of 20
   * - ``--seed 4``
     - 25 of 30
     - 17 of 20
     - 27 of 30
     - 18 of 20
   * - ``--seed 5``
     - 26 of 30
     - 19 of 20
     - 28 of 30
     - 20 of 20
   * - ``--seed 6``
     - 26 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20

``make bench-mutants`` writes the 19 survivors that the new tests answer into a copy of release 1.2's sources and
shows each test failing on its mutant, while the unchanged design passes. No new test failed on a release's RTL, so no
design fault was found. The new tests pass on release 1.0's, 1.1's and 1.2's sources, coverage stays at 99.8% of lines
and 98.9% of branches, and the bench's recorded figures did not move. The protocol models now also run with the four
sectors of a tile, and neither finds an error (``model/README.rst``). The whole sign-off run of the release 1.2 build
with the new testbench, gate-level runs of the new tests included, ended in SIGNOFF PASS with 30 checks passed and the
record's 16 figures held, and the new tests also pass at gate level on release 1.0's and 1.1's netlists
(``runs/bench_draws.rst``).

The speed grade's sources were drawn with the default seed and with ``--seed 2`` to ``--seed 6``. Every draw picked
the same mutants as release 1.2's draw with the same seed, caught 27 to 29 of 30 and 18 to 20 of 20 in control logic,
and left release 1.2's survivors. None of them changes a behaviour that the specification or the interface manual
defines, so no check was added and the speed grade's bench list is the locked one (Surfbird-DDU testbench, Mutants,
and ``runs/bench_draws.rst``).

Speed grade runs
----------------

The speed grade's runs each have a record under ``runs/``:

- Baseline (``grade_baseline.rst``, commit ``b99c069``): synthesized and placed at 888 ps on the release 1.2 outline,
  +1.7 ps at SS with no failing endpoint, so no RTL change was made for timing. The RTL is frozen at that commit.
- Outline (``grade_outline.rst``): a core of 260.496 x 118.80 um in a die of 262.656 x 120.960 um, 49.9% at the start.
- First full pass (``grade_first.rst``) with release 1.0's flow unchanged, and the pass on the speed grade's outline
  with spares and the banks' own leaves (``grade_pass.rst``, commit ``e01a28d``), SIGNOFF PASS from a development build.
- Clock gates, ``ctl_clk`` trim and spare cells (``grade_tree.rst``): the tree stage's setup before repair went from
  -110.6 ps to -61.7 ps, ``ctl_clk``'s mean arrival from 11.2 ps ahead of ``clk``'s at SS to 3.3 ps behind it, and the
  spares became untouchable. ``make grade-check-spares`` now also reads that mark from the final database and fails
  where a listed spare cell or a spare net lacks it. On the build of release 2.0's closing run it found all 1,920 cells
  and 160 nets marked (12 rules passed), and its selftest failed on a copy with one spare's mark cleared.
- Release 2.0's closing run and ``--release`` run (``release_2.0.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - baseline, placed, release 1.2 outline
     - pass, commit ``e01a28d``, sign-off
     - release 2.0, closing run, sign-off
   * - setup slack at SS (WNS), TNS
     - +1.7 ps, 0
     - +25.6 ps, 0
     - +28.4 ps, 0
   * - hold slack at FF
     - +29.1 ps at SS, on ideal clocks
     - +16.0 ps
     - +11.3 ps
   * - ``ctl_clk`` mean arrival ahead of ``clk``'s at SS
     -
     - 11.2 ps
     - -3.3 ps, ``ctl_clk`` later
   * - cells
     - 54,067 synthesized, 59,885 placed
     - 54,002 logic, 72,064 placed with 1,920 spare cells
     - 54,002 logic, 72,878 placed with 1,920 spare cells
   * - utilisation
     - 50.9% at the start, 52.7% placed
     - 49.9% at the start, 51.9% placed, 55.2% final
     - 49.9% at the start, 51.9% placed, 55.5% final
   * - SLVT share
     - 4.8%
     - 5.3% placed
     - 5.3% placed
   * - static IR drop (estimates)
     -
     - VDD 2.36%, VSS 2.54%
     - VDD 2.36%, VSS 2.54%
   * - staging throughput, staged read latency
     - 61.07 bytes a cycle, 5 cycles
     - 61.07 bytes a cycle, 5 cycles
     - 61.07 bytes a cycle, 5 cycles

Open items
----------

Clock tree
~~~~~~~~~~

Release 2.0's tree stage still needs repair for the reset into the control registers' clock gates (half a period
for ``rst_n``, 202 to 232 um from its pin), for ``scan_out[17]``, whose chain ends on a register 279 um from the pin,
and for the wide registers' clock gates, which their own subtrees clock about 270 ps ahead of their registers. Their
causes are the pin order, the chain order and the RTL's one gate for each register, and none was changed. Holding the
gates made the ``clk`` tree about 39 ps later at SS, and the threshold of 256 registers was taken from the design's
register widths, not from a sweep (``runs/grade_tree.rst``). Releases 1.3 and 2.1 use the same settings, and their
tree stages' failing registers were not read again. The worst setup path of release 2.1 at sign-off is of the first
kind, from ``rst_n`` into the clock gate of ``u_regs.u_tile_base``.

Clock trim and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ctl_clk`` trim aims at SS alone: at FF ``ctl_clk``'s mean arrival is 6.0 ps ahead of ``clk``'s. VSS drop at the
metadata SRAM is 2.54% against the limit of 3%. The metadata SRAM and staging banks 5 and 7 are clocked up to about
9 ps after the registers' mean, and the even-bank list and the 20 um reach of the SRAM leaves are fixed in
``flow/cts.tcl``.

Folded sources
~~~~~~~~~~~~~~

``make grade-fold-equivalence`` shows the 1.125 GHz grade's sources equal to release 1.0's sources with the three
change patches only while ``rtl_1125/`` has no change of its own.

Surviving mutants
~~~~~~~~~~~~~~~~~

Nine mutants survive release 2.0's draws with ``--seed 3`` to ``--seed 6``, the same as release 1.2's, and three
its default draw. On release 2.1's sources the same draws caught 29, 27, 28 and 29 of 30 and 20, 19, 20 and 20 of 20 in
control logic, and left eight of those nine survivors. The ninth, the open and release of tracker entry 11, was not
drawn, because the changed text of ``ddu_fetch.sv`` moved the draw with ``--seed 4`` onto other control mutants. The
default draws of both grades leave the same three survivors as before. Each is listed with the reason why no check written from the specification sees it (``tb/README.rst``,
Survivors). ``make grade-survivors`` writes each of the nine into its own copy of ``rtl_1125/`` and runs the port
traces and the watches behind their reasons over the twelve runs. In its runs on release 2.0's and release 2.1's sources no watch was
reached, and only the read tag past tag 21 changed an output, ``l2_rd_req_tag``, as its reason allows
(``runs/grade_survivors.rst``). The mutants are written into the RTL by hand from the draws' netlists, and only one of
them prints a line that shows it in place. Draws beyond ``--seed 6`` were not run. Sixteen mutants survive the six
draws on release 1.2's sources in all.

DRC windows
~~~~~~~~~~~

The DRC deck checks 71 of the speed grade's 351 windows and 68 of release 1.2's 338 in each sign-off run, and the
other windows were not checked.

SRAM views
~~~~~~~~~~

The SRAMs have no layout and a typical-only timing view. DRC and LVS take them as black boxes, and their timing,
their power and the drop near them are estimates.

Random compare points
~~~~~~~~~~~~~~~~~~~~~

Sign-off's rtl check rests 101 of 46,318 compare points on random cycles in both grades. The project's own proofs
cover them only where they reach an output or SRAM pin, and they do not compare registers one to one
(``runs/final_equivalence.rst``).

Hand-off views
~~~~~~~~~~~~~~

The hand-off SDC matches sign-off's slack only on sign-off's own extraction and its copies of the sequential cells'
Liberty, in which the clock gates' CLK to GCLK fall arc has no condition (``doc/integration.rst``). The release 1.0
views of commit ``2298687`` still carry the older SPEF, about 7 ps pessimistic in setup.

Release 1.2 grid
~~~~~~~~~~~~~~~~

These two items concern release 1.2's layout alone, which releases 1.3 and 2.1 replace. No check of the project's own
measures the straps of release 1.2. Its grid is release 1.1's: sign-off's frozen
check holds every shape on M5 to M7 and V4 to V6 to release 1.1, and sign-off's grid and ir checks judge it.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 used 8 spare cells against the plan's 20 to 40 (``runs/eco2.rst``). The cone mode's own log times its
start on sign-off's extraction and its end on the layout tool's; ``make eco-timing`` and ``make eco2-timing`` time
both ends on the flow's extraction.

Testbench limits
~~~~~~~~~~~~~~~~

The testbench bounds ``STATUS`` bit 3 by a window rather than the exact release cycle, ``cache_fill_pace`` passed
the design with 2 cycles to spare in its four-waiter form, and ``slot_replacement_order`` sees its two mutants only
because the replacement order starts at slot 0 after ``rst_n``. ``make bench-mutants`` cannot carry the gated clock
of one read tag entry, since its table holds only mutants that must fail. ``make grade-survivors`` writes that survivor
with a guard on the instance's name and compares it at the ports.

Reset timing and stray returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readies' timing from ``rst_n`` rests on the chip changing ``rst_n`` only in the ``clk`` cycle after a ``ctl_clk``
edge (Surfbird-DDU integration notes, Resets). Only ``axi_ready_in_reset`` drives ``rst_n`` that way and asserts it. The
other tests drive it at any falling edge of ``clk``, which the zero-delay simulation accepts. That the return of
``stray_return_tags`` waits in the skid behind a line is inferred from its timing alone, and the new tests run at 16
lanes only (``eco/port_acceptance/README.rst``).

Protocol models
~~~~~~~~~~~~~~~

The protocol models send two footprints, row pair 0 and the column pair; the other footprints rest on the
staged-data check (``model/README.rst``).

CI
~~

CI (``.ci/run``) took 859 s, 18 steps passed, at commit ``a240e9d`` in a fresh clone with an empty ``HOME``. It runs
the test command on the 1.0 GHz grade's sources, ``make bench-mutants``, the selftests of the three changes' tests, the
bench of the 1.125 GHz grade, both grades' flows through placement with their proofs, early checks, floorplan checks
and the constraint check's selftest, and the 1.125 GHz grade's fold proof, but no mutant draw other than the default
one and no layout beyond placement.

Make targets
------------

The sign-off tool is the installed command ``signoff``, and the environment that the build needs is given in
Surfbird-DDU, section Building and testing. The grade targets take ``GRADE=1000`` or ``GRADE=1125`` (the default).

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make test``
     - the test command: design, testbench, coverage and mutants of the 1.0 GHz grade's sources, through the
       sign-off command
   * - ``make signoff``
     - both grades from a clean checkout: ``make grade-signoff`` with ``--record`` for ``GRADE=1000`` and then for
       ``GRADE=1125``
   * - ``make grade-signoff``
     - the grade's views, the whole sign-off run of ``signoff/ddu_1000.toml`` or ``signoff/ddu_1125.toml`` and the
       project's own checks on its layout, spare list included (``GRADE_SIGNOFF_ARGS=--record`` writes its record)
   * - ``make grade-place``, ``make grade-views``
     - the grade's flow to placement, or to every hand-off view and the spare list in ``build/gGRADE/flow/views``;
       ``make grade-STAGE`` runs any stage of the flow (``synth floorplan pdn place early cts route final gds``)
   * - ``make grade-test``
     - design, testbench, coverage and mutants of the grade's sources, through the sign-off command
   * - ``make grade-check-floorplan``, ``grade-check-scan``, ``grade-check-xprop``, ``grade-check-xprop-netlist``
     - the project's own checks of floorplan and scan targets, the scan shift and unknown outputs after reset, on the
       grade's build (the GDS layer check runs with ``make grade-gds``, the hand-off SDC check with ``make
       grade-check-handoff-sdc``)
   * - ``make grade-check-spares``
     - the grade's spare cells against their list and the 20 um rule, and the untouchable mark of every spare cell and
       spare net in the final database (``make grade-check-spares-selftest`` runs it on its bad inputs)
   * - ``make grade-check-constraints-selftest``
     - the placement stage's constraint check on the grade's placed layout, and once more with a register's clock
       pin taken off its net, where it must fail
   * - ``make grade-paths``
     - the grade's worst placed paths at SS, with the endpoints within 5% of the period by unit and cause
   * - ``make grade-equivalence``, ``make grade-fold-equivalence``
     - the grade's placed netlist proved equal to its sources, or the 1.125 GHz grade's to release 1.0's sources with
       the three change patches (``make grade-fold-equivalence-selftest`` shows the latter failing against release
       1.2's sources)
   * - ``make picture-grade``
     - the grade's layout picture, ``runs/grade_1000_layout.png`` or ``runs/grade_layout.png``
   * - ``make eco3-src``, ``make eco3-test-selftest``
     - the 1.0 GHz grade's sources, release 1.0's with the three change patches, in ``build/eco3/src``; the third
       change's tests on release 1.2's RTL and on their bad inputs
   * - ``make eco-test-selftest``, ``make eco2-test-selftest``
     - the tests of the first and second changes on their bad inputs
   * - ``make bench-mutants``
     - the survivors of the mutant draws written into a copy of release 1.2's sources, each failing its test
   * - ``make grade-survivors``
     - the nine survivors of release 2.0's draws with ``--seed 3`` to ``--seed 6``, each written into its own copy
       of ``rtl_1125/``, with port traces and state watches over the twelve runs, outside CI (about 3 minutes on 12
       threads, ``GRADE_SURVIVORS_THREADS=12``)
   * - ``make model``
     - the protocol models with two and then four sectors a tile, about 40 minutes, outside CI (Debian package
       ``rumur``)

Releases 1.0 to 1.2 and their ECO stages are built and signed off at commit
``e3dfa47e4b71c894e4941c9302e2a0d98ebed912`` by the targets of that commit: ``make signoff-releases`` (release 1.0
rebuilt and held to its record, the release 1.1 ECO held to its record, the release 1.2 ECO in metal mode, its views,
sign-off and own checks), ``make signoff-eco``, ``make signoff-base``, ``make eco-test``, ``make eco2-test``, ``make
eco-views``, ``make eco2-views``, ``make check-spares-eco2`` and ``make picture-eco2``. Their scripts stay in the tree
(``flow/eco*``, ``eco/eco.mk``, ``checks/``) and are not run at later commits, where the constraints hold an exception
for a path that release 1.0's netlist does not have.
