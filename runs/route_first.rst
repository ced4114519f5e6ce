First routed runs
=================

The clock tree, repair and routing stages were first run on the placement of the full RTL before freeze (the
working tree on top of ``af9be77``), then on the frozen RTL (commit ``5c2ed13``, outline of ``564c08a``).
Figures are the flow's own, at SS for setup and FF for hold, with 5% derates; sign-off's extraction follows in
``signoff_first.rst``.

.. list-table::
   :header-rows: 1

   * - stage (frozen RTL)
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - area (um2)
   * - placement, ideal clocks
     - +24.0
     -
     - 56,613
     -
   * - clock tree, before repair
     - -183.5
     - -23.3
     - 57,860
     - 9,797
   * - clock tree, repaired
     - +27.4
     - +7.2
     - 62,257
     - 10,158
   * - global route
     - +33.0
     - -2.1
     - 62,257
     - 10,158
   * - repaired on global routes
     - +34.9
     - +7.8
     - 63,417
     - 10,252
   * - detailed route, extracted
     - +39.3
     - +7.1
     - 63,417
     - 10,252

Global routing left no overflow, and detailed routing ended with 0 violations, 0 antenna violations and a clean
``check_drc``.

Clock gates
-----------

Right after the tree the setup slack fell to -184 ps. The design has 320 clock gates, which the tree builder
clocks at about 120 ps at SS against about 300 ps at the registers, so the paths into the gates' enables lose
about 180 ps. Timing repair after the tree, with the constraints read again, closed them. No gate was cloned.

Clock balance
-------------

The tree builder left ``ctl_clk`` about 90 ps ahead of ``clk`` on the first run, which the paths between the
two domains see as skew. ``flow/cts.tcl`` now adds delay buffers after the ``ctl_clk`` port until the mean
register arrivals match, and sizes them again on global routes. On the frozen RTL the means are 292.9 and
278.9 ps at SS, 161.6 and 150.5 ps at FF.

Other faults found and fixed
----------------------------

- The top ``scan_en`` buffer drove 24 loads across the die and reached 394 ps of slew after routing, against a
  limit of 320 ps, while placement showed 53 ps, because ``scan_en`` is constant in the functional constraints
  and excluded from repair. ``flow/route.tcl`` now sizes the tree's drivers up (worst 228 ps). Splitting the top
  net by location in the stitch would be the better fix, and is not done.
- Timing repair folded the port buffers of three ``epoch_value`` bits into logic, which sign-off's port buffer
  check fails. A buffer is put back behind any bare input after each repair.
- Reading the cell LEFs by relative paths silently dropped every signal via from the GDS. ``flow/gds.py`` now
  stops on any reader warning about vias or LEF cells.

Hold repair added 5,284 buffers on the first run, about 9% of the cells, with a margin of 5 ps. The SRAMs'
clock pins hang on the register tree, and their inputs keep +17.7 ps of hold slack at FF beyond the 50 ps
that their view asks for.
