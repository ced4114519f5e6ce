Speed grade outline at its RTL freeze
=====================================

The speed grade's RTL is frozen at commit ``b99c069``: the sources in ``rtl_1125/`` are release 1.2's function as
written there, because the baseline and the first full pass met the period without an RTL change (``grade_baseline.rst``,
``grade_first.rst``) and the mutant draws asked for no RTL change. The outline is then derived as release 1.0's was
(``floorplan.rst``, Outline at RTL freeze), from the frozen netlist synthesized at 888 ps: 8,384 um2 of cells with
14,785 flops to scan, and 5,993 um2 of SRAMs (``build/g1125/flow/floorplan.log``).

.. code-block:: text

   A    = (8,384 + 14,785 * 0.0729 + 5,993) / 0.50 = 30,910 um2
   H    = ceil(sqrt(A / 2.2) / 2.16) * 2.16      = 118.80 um
   W    = ceil(A / H / 0.432) * 0.432            = 260.496 um

The core is 260.496 x 118.80 um, an aspect of 2.19, and the die adds the 1.08 um margin on each side, 262.656 x 120.960 um
(31,771 um2). Release 1.2's core of 255.744 x 118.80 um would have started this netlist at 50.9%. The height is that of
release 1.2, so only the east end moves: the bank row, its channels and the south strip keep their places, the metadata SRAM
stays flush with the east edge, and the control cluster between the two grows from 77 to 82 um. The pin sides and the south
pin order are release 1.2's. The feed points on the M7 straps are the same, because the 4.75 um of extra width adds no
strap pair.

``flow/grade.mk`` passes the core as ``FLOW_CORE`` to the floorplan stage, and release 1.0's build keeps its own core. The
outline joins the speed grade's limits as a goal after this run.

Placed again on this outline (``make grade-place``, commit ``9102ca0``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 outline
     - speed grade outline
   * - starting utilisation (cells after scan and macros)
     - 50.9%
     - 49.9%
   * - placed utilisation (cells, taps and macros)
     - 52.7%
     - 51.7%
   * - placed cells, SLVT share
     - 59,885, 4.8%
     - 59,805, 5.4%
   * - WNS / TNS at SS, placed
     - +1.7 ps / 0
     - +0.7 ps / 0
   * - endpoints within 44 ps
     - 41
     - 27

The worst placed endpoint on the new outline is ``scan_out[17]``, with 202.7 ps of wire from its chain's last flop to the
pin on the west edge; the lanes' worst is +19.8 ps. Routed with the even banks' own clock leaves and without spare cells, this
outline gave +24.5 ps of setup at SS and +16.0 ps of hold at FF in the flow's own timing; the pass with spare cells is
``grade_pass.rst``.
