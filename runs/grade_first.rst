Speed grade: first full pass
============================

Because the baseline placement met the period (``grade_baseline.rst``), the whole release 1.0 flow was run next on the
same netlist and the release 1.2 outline, with no change to the flow but the period: clock tree, routing, finish, GDS
(``make grade-gds``, 2 min 13 s on 8 threads to the final layout), then ``signoff run signoff/ddu_1125.toml`` in both
modes on commit ``b99c069`` with its own ``--out``, 8 threads, 20 minutes.

.. code-block:: text

   route: setup SS 20.3 ps (tns 0.0), hold FF 16.0 ps, hold SS 34.9 ps, 69944 cells, 10774 um2, 64 s
   route: 0 violations after detailed routing
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ddu_1125: run once with --record, and commit it
   SIGNOFF FAIL ddu_1125 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults

The one failing class is the record: the configuration records under its own name, and no run has written a row for
``ddu_1125`` yet. Every other check passed.

.. list-table::
   :header-rows: 1

   * - figure, sign-off's extraction
     - first pass
   * - setup slack, ``func``, SS / TT / FF
     - +26.0 / +151.3 / +197.4 ps, worst in lane 14 at SS
   * - hold slack, FF / TT / SS
     - +13.4 / +23.5 / +35.2 ps, on a lane's scan path
   * - port register skew at SS, ``clk`` / ``ctl_clk``
     - 17.7 ps (at most 44.4) / 5.3 ps (at most 88.8)
   * - clock pin slew at TT
     - 28.8 ps (at most 60)
   * - worst slew, capacitance
     - 246.1 ps at SS (at most 320), 3.4 fF
   * - static IR drop, VDD / VSS
     - 2.36% at staging bank 0 / 1.91% at staging bank 3, with the macros at 2.8125 mW and 1.6875 mW (estimates)
   * - power on the workload, TT
     - 65.3 mW, of which the SRAMs 53.3 mW (estimates)
   * - cells, placed / logic
     - 69,944 / 54,002
   * - wire length
     - 509,815 um
   * - DRC, LVS, routing
     - 0 outside the stock classes in the deck's windows, LVS 7 of 7 with the SRAMs as black boxes, 0 router violations
   * - bench, on the gate-level netlists
     - 24 of 24; 61.07 bytes a cycle, a staged read in 5 cycles
   * - mutants, default draw
     - 28 of 30, 19 of 20 in control logic

The flow's own timing read +20.3 ps where sign-off's read +26.0 ps on the same layout. The flow's figure is the more
cautious one, and the gap was not traced further.

The even banks' clock pins were still fed from one leaf net 52.9 to 59.4 um away (``cts.log``), and the flow laid no
spare cells, so the pass was repeated with both, on the outline derived at the freeze (``grade_outline.rst``,
``grade_pass.rst``).
