Placement: reset paths and reset gates
======================================

The first placement of the full RTL (16 lanes, scan swapped and stitched, SS, 5% derates, 30 ps setup
uncertainty, ideal clocks, estimated wires) missed setup by 23 ps. All five failing endpoints start at
``rst_n``:

.. code-block:: text

   u_regs.u_meta_misses.q[31]$_SDFF_PP0_/D     938.89  962.08  -23.19 (VIOLATED)
   u_regs.u_meta_misses.q[29]$_SDFF_PP0_/D     930.10  945.31  -15.21 (VIOLATED)
   u_regs.u_writebacks.q[31]$_SDFF_PP0_/D      938.71  948.05   -9.34 (VIOLATED)
   u_regs.u_expansions.q[31]$_SDFF_PP0_/D      939.05  947.36   -8.31 (VIOLATED)
   u_tags.ready[27][1]$_SDFFE_PP0P_/D          929.26  932.47   -3.22 (VIOLATED)

The reset arrives at 500 ps (half the period) and passes six inverters and buffers of its tree. The counters
write it as ``rst_n ? count + 1 : 0``, and synthesis merged that choice into the incrementer, so the reset then
ran through an OR chain of the carry logic (OR2, OR3, OR3, OR4, OR3, XOR2) to the counter's top bits.

Synthesis now puts a gate of its own in front of each register that the RTL resets
(``set_reset_gates -as_written``), and the reset reaches the data pin through one gate.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - cells placed
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack at SS (ps)
   * - reset in the logic
     - 47,049
     - 52,414
     - -23.2
     - -77.1
     -
   * - reset gates
     - 48,215
     - 53,704
     - +26.1
     - 0
     - +30.1

The gates cost 1,166 cells (2.5%) and 69 um2. The nearest paths are now inside the lanes
(``g_lane[2].u_lane.carry_1[0]`` to ``one_2``, +26 ps) and from ``l2_rd_req_ready`` to
``u_fetch.free_tag[0]`` (+28 ps). The AXI4-Lite side has 117 ps to spare.

Not yet checked: hold at the fast corner, and slack with a built clock tree and extracted wires.
