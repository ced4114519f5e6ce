Runs
====

Timing is at SS with 5% derates and 30 ps of setup uncertainty, on ideal clocks and estimated wires until the
clock tree is built. Hold is read at SS until the fast corner is run. Area is that of the standard cells, taps
and fill aside. Overflow and DRC wait for routing.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - stub
     - flow stub, 5,861 flops
     - placement
     - -93.9
     - -730
     -
     -
     -
     - 4,097
     -
   * - first placement
     - RTL, 16 lanes
     - placement
     - -23.2
     - -77.1
     -
     -
     -
     - 9,058
     - ``place_reset_gates.rst``
   * - reset gates
     - RTL, 16 lanes
     - placement
     - +26.1
     - 0
     - +30.1
     -
     -
     - 9,158
     - ``place_reset_gates.rst``
   * - first route
     - RTL before freeze
     - detailed route
     - +23.9
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 9,722
     - ``route_first.rst``
   * - frozen RTL
     - RTL of ``5c2ed13``
     - detailed route
     - +39.3
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 10,252
     - ``route_first.rst``
   * - first sign-off
     - RTL of ``5c2ed13``
     - sign-off
     - +46.7
     - 0
     - +7.0 (FF)
     - 0
     - 508 (V1.S.2)
     - 10,252
     - ``signoff_first.rst``
   * - widened grid
     - RTL of ``5c2ed13``, grid of ``2506608``
     - sign-off
     - +20.9
     - 0
     - +6.3 (FF)
     - 0
     - 501 (V1.S.2)
     - 10,204
     - ``signoff_second.rst``
   * - no full adder
     - RTL of ``5c2ed13``, ``FAx1`` kept out
     - sign-off of slack, electrical and drc
     - +14.0
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 10,678
     - ``drc_v1.rst``, ``hold_margin.rst``
   * - scan_en by region
     - as above, scan_en tree by region, hold margins 10, 15, 16
     - sign-off of slack and electrical
     - +8.1
     - 0
     - +15.3 (FF)
     - 0
     - not run
     - 10,763
     - ``scan_en.rst``, ``hold_margin.rst``
   * - setup margin
     - as above, setup margins 15, 15, 10
     - sign-off of slack and electrical
     - +33.5
     - 0
     - +15.5 (FF)
     - 0
     - not run
     - 10,762
     - ``hold_margin.rst``
   * - closing
     - ``make signoff`` from a clean checkout
     - sign-off, SIGNOFF PASS
     - +33.5
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,762
     - ``signoff_closure.rst``
   * - release 1.0
     - build of the closing run, ``--release``
     - sign-off, SIGNOFF PASS
     - +33.5
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,762
     - ``release.rst``
   * - closing 1.1
     - ECO of ``STATUS`` bit 3 and spare cells on release 1.0, ``make signoff`` from a clean checkout
     - sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,926
     - ``eco.rst``
   * - release 1.1
     - build of the closing 1.1 run, ``--release``
     - sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,926
     - ``release_1.1.rst``
   * - first layout 1.2
     - ``CTRL`` bit 2 in metal alone on release 1.1, register on the nearest ungated leaf, development build
     - sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 10,926
     - ``eco2.rst``
   * - closing 1.2
     - ``CTRL`` bit 2 in metal alone on release 1.1's spare cells, ``make signoff`` from a clean checkout
     - sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,926
     - ``eco2.rst``
   * - release 1.2
     - build of the closing 1.2 run, ``--release``
     - sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 10,926
     - ``release_1.2.rst``
   * - speed grade baseline
     - ``rtl_1125/`` at 888 ps, release 1.2 outline
     - placement
     - +1.7
     - 0
     - +29.1
     -
     -
     - 9,909
     - ``grade_baseline.rst``
   * - speed grade first pass
     - ``rtl_1125/`` at 888 ps, release 1.2 outline, release 1.0's flow
     - sign-off, SIGNOFF FAIL (record only)
     - +26.0
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 10,774
     - ``grade_first.rst``
   * - speed grade outline
     - ``rtl_1125/`` at 888 ps, core 260.496 x 118.80 um
     - placement
     - +0.7
     - 0
     - +20.3
     -
     -
     - 9,907
     - ``grade_outline.rst``
   * - speed grade pass
     - ``rtl_1125/`` at 888 ps on its outline, spare cells, the even banks' own clock leaves, ``--record``
     - sign-off, SIGNOFF PASS
     - +25.6
     - 0
     - +16.0 (FF)
     - 0
     - 0
     - 10,986
     - ``grade_pass.rst``
   * - speed grade tree stage
     - commit ``abfe3d7``: clock gates of wide registers held, ``ctl_clk`` trimmed at SS, spares untouchable
     - route
     - +28.9
     - 0
     - +16.1 (FF)
     - 0
     - 0
     - 11,070
     - ``grade_tree.rst``
   * - release 2.0 closing
     - ``make signoff`` from a clean checkout of ``d6d2e07``, ``--record``
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 11,070
     - ``release_2.0.rst``
   * - release 2.0
     - build of the closing 2.0 run, ``--release``
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 11,070
     - ``release_2.0.rst``
   * - port acceptance, first pass
     - both grades from the changed sources (commit ``24a89e2``), 7 threads each; ``ddu_1000`` / ``ddu_1125``
     - sign-off, SIGNOFF PASS
     - +31.5 / +22.5
     - 0
     - +14.8 / +14.7 (FF)
     - 0
     - 0
     - 11,135 / 11,242
     - ``release_2.1.rst``
   * - releases 1.3 and 2.1 closing
     - ``make signoff`` from a clean checkout of ``fad16ef``, ``--record``; ``ddu_1000`` / ``ddu_1125``
     - sign-off, SIGNOFF PASS
     - +31.5 / +22.5
     - 0
     - +14.8 / +14.7 (FF)
     - 0
     - 0
     - 11,135 / 11,242
     - ``release_2.1.rst``
   * - releases 1.3 and 2.1
     - build of the closing run, ``--release``; ``ddu_1000`` / ``ddu_1125``
     - sign-off, SIGNOFF PASS
     - +31.5 / +22.5
     - 0
     - +14.8 / +14.7 (FF)
     - 0
     - 0
     - 11,135 / 11,242
     - ``release_2.1.rst``

The stub's miss is its own path from ``rst_n`` straight to ``l2_rd_ret_ready``, which the RTL registers.
``tech7.rst``, ``cell_counts.rst``, ``floorplan.rst`` and ``flow_checks.rst`` record the runs that set the
technology, the lane count figures, the outline and the flow's checks. The record Flow SPEF against sign-off's
extraction compares the flow's parasitics with sign-off's on the release layout. From the first route on, WNS and hold are
sign-off's or the flow's figures after extraction, with propagated clocks, and the DRC column counts the deck's
faults of a class that stock blocks do not have.

Equivalence of the final netlists records the proofs of release 1.0's and the ECOs' final netlists against their RTL,
which also cover the registers that the sign-off command's rtl check rests on random cycles.

The speed grade's records (``grade_baseline.rst``, ``grade_outline.rst``, ``grade_first.rst``, ``grade_pass.rst``,
``grade_tree.rst``) follow its sources from the baseline placement at 888 ps to the pass that set its first record and
the tree stage's fixes, and ``release_2.0.rst`` records release 2.0's closing run and its ``--release`` run.
``release_2.1.rst`` records the tests of the third change before and after it, the first pass of both grades from the
changed sources, and the closing and ``--release`` runs of releases 1.3 and 2.1.

``bench_draws.rst`` records six draws of mutants on release 1.2's sources before and after the tests added for their
survivors, the speed grade's draws with ``--seed 3`` to ``--seed 6``, and the protocol models' runs at four
sectors. No layout was run for it.
``grade_survivors.rst`` records ``make grade-survivors`` on the nine survivors of the speed grade's draws.
