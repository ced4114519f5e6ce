Speed grade: full pass on its own outline
=========================================

The first full pass (``grade_first.rst``) ran release 1.0's flow unchanged. This pass adds what the plan asks of the
speed grade's own flow, on the outline derived at its RTL freeze (``grade_outline.rst``), and is the pass that sets the
speed grade's record: ``make grade-signoff GRADE_SIGNOFF_ARGS=--record`` on commit ``e01a28d`` from an empty
``build/g1125/flow``, 8 threads, 42 minutes in all, of which the sign-off run took 18.

- Outline: core 260.496 x 118.80 um (``FLOW_CORE``), with release 1.2's arrangement, pin sides and south pin order.
- Spare cells: after detailed placement, the placement stage lays release 1.1's clusters in the free sites and holds
  them ``FIRM`` (``FLOW_SPARES``). The extra clusters' boxes are taken from this layout, the control cluster between the
  bank row and the metadata SRAM, the south strip and a 20 um square round the register logic's median cell, where
  release 1.1's ECO stage keeps its fixed boxes.
- Clock leaves: the four even staging banks, and any SRAM more than 20 um from a leaf buffer, get a ``BUFx6f`` at the
  clock pin fed from the nearest pin one buffer above the registers, a leaf buffer or a clock gate that drives leaf
  buffers (``FLOW_SRAM_LEAVES``). Every register beside the even banks sits behind a lane's clock gate, which is why
  release 1.0's search, over ungated leaves alone, found its nearest leaf 17 to 59 um away.

Release 1.0's build sets none of the three, and ``make check-base`` and ``make check-eco-base`` still hold releases 1.0
and 1.1 byte for byte after the changes.

Sign-off
--------

.. code-block:: text

   spares: 80 clusters (70 grid, 2 control, 4 south, 1 registers, 3 fill), 1920 cells
   spares: every point of the rows lies within 18.45 um of a spare logic cell, the farthest near (1.08, 100.03) um
   final: setup SS 23.7 ps (tns 0.0), hold FF 16.2 ps, hold SS 38.6 ps, 72064 cells, 10986 um2, 7 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddu_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build all passed: the power grid stage's strap shares (M3 0.1%, M4 0.0%, M5 4.8%,
M6 12.1%, M7 6.2%, against 10% and 25%), the floorplan check (24 rules, placed utilisation 51.9%, SLVT
5.3%, the 160 spare flops left out of the scan rules), the scan shift through all 20 chains on the placed netlist, the
four-state simulation after reset on the RTL and the synthesized netlist, the GDS layer check (12,132,455 shapes, none
above M7), the hand-off SDC within 1 ps of sign-off at every endpoint of both modes and three corners, and the spare
check (11 rules, the farthest point of the rows 18.32 um from a free spare logic cell). Port register skew is sign-off's
clocks check, which the project does not repeat. The selftests of the GDS layer,
hand-off SDC and spare checks each failed on their bad inputs.

.. list-table::
   :header-rows: 1

   * - figure, sign-off's extraction
     - first pass, release 1.2 outline
     - this pass
   * - setup slack, ``func``, SS / TT / FF
     - +26.0 / +151.3 / +197.4 ps
     - +25.6 / +124.0 / +177.4 ps, worst from ``epoch_valid`` to the retired epoch's clock gate
   * - hold slack, FF / TT / SS
     - +13.4 / +23.5 / +35.2 ps
     - +16.0 / +23.6 / +36.4 ps
   * - port register skew at SS, ``clk`` / ``ctl_clk``
     - 17.7 / 5.3 ps
     - 22.6 / 5.2 ps (at most 44.4 / 88.8)
   * - mean register clock arrival at SS, ``clk`` / ``ctl_clk``
     - 272.2 / 275.1 ps
     - 270.6 / 259.5 ps
   * - static IR drop, VDD / VSS (estimates)
     - 2.36% / 1.91%
     - 2.36% at staging bank 0 / 2.54% at the metadata SRAM
   * - power on the workload, TT (estimate)
     - 65.3 mW
     - 65.2 mW
   * - cells, placed / logic
     - 69,944 / 54,002
     - 72,064 / 54,002, with 1,920 spare cells
   * - cell area, utilisation of the core in the final layout
     - 10,774 um2, 55.6%
     - 10,986 um2, 55.2%
   * - wire length
     - 509,815 um
     - 512,782 um
   * - die
     - 257.904 x 120.960 um
     - 262.656 x 120.960 um, 31,771 um2
   * - DRC, routing
     - 0, 0
     - 0, 0

In the flow's clock-tree report the even banks' clocks now arrive 1.6 to 6.5 ps before the registers' mean at SS,
where in the first pass they came 5.5 to 11.7 ps after it. The metadata SRAM and banks 5 and 7, which kept release
1.0's way, come 8.6 to 9.3 ps after it. SRAM input hold at FF is 23.9 ps after routing.

Still open
----------

- ``ctl_clk``'s mean arrival is 11 ps ahead of ``clk``'s at SS in this build, where the first pass had it 3 ps behind
  and release 1.0 2 ps ahead. After the tree it was 9.5 ps ahead, and the stage's delay chain adds whole buffers of
  about 31 ps, so it added none. Port skew and every slack still pass.
- VSS drop at the metadata SRAM rose to 2.54% with the SRAM 4.75 um further east, 0.46 points under the limit.
- The spare grid has 80 clusters and 1,920 cells, six clusters more than release 1.1's, because the wider core takes a
  fourteenth column at the 20 um pitch.
- After the clock tree and before repair, setup at SS read -110.6 ps (TNS -480 ps), which repair and routing
  recovered; on the same outline without spare cells and SRAM leaves it read -93.9 ps.
- The DRC deck's windows, the SRAMs' black boxes and typical-only timing, and the rtl check's random cycles are as
  for release 1.2.
