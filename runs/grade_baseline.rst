Speed grade baseline at 888 ps
==============================

The speed grade ``ddu_1125`` starts from release 1.2's function written as ordinary sources in ``rtl_1125/`` (commit
``b99c069``): release 1.0's RTL with ``STATUS`` bit 3 and ``CTRL`` bit 2 folded in, 16 lanes. The baseline is that
RTL synthesized and placed at a clk period of 888 ps with scan flops, clock gates, 5% OCV and 30 ps / 8 ps of
uncertainty, on the release 1.2 outline and floorplan (``make grade-place``, 8 threads, 20 s from synthesis to the
placed database). Timing is at SS on ideal clocks and estimated wires, as for release 1.0's placement.

Folded sources
--------------

Before any timing work the folded sources were shown equal to release 1.0's RTL with both change patches applied.
``make grade-fold-equivalence`` proves the speed grade's placed netlist, synthesized from ``rtl_1125/``, equal to a
reference built from the patched sources, with the proof tool's stage hints from the speed grade's synthesis. The
proof ended equivalent with exit 0 in 15 s, with ``scan_en`` held at 0 and the nine SRAMs compared at their pins (the
tool's own log lines are in ``tools/README.rst``).

Its selftest, ``make grade-fold-equivalence-selftest``, runs the same job against release 1.1's sources, which lack
``CTRL`` bit 2, and finds a difference at ``axil_rdata[2]`` (exit 1, 128 s); a later run of the selftest on the speed grade's pass
named ``u_meta.u_ram.u_ram.ce_in`` first, since ``CTRL`` bit 2 reaches the SRAM pins as well. Together with the
grade's own proof of the same netlist against ``rtl_1125/`` (``make grade-equivalence``) this shows the two sets of
sources equal through one netlist. The proof holds only while ``rtl_1125/`` has no change of its own.

The locked testbench, with the testbench parts of both change patches, passes on the folded sources
(``make grade-test``, ``--only lock,design,bench,coverage,mutants``): 16 of 16 bench items, 99.8% of lines and 98.9% of
branches, mutants 28 of 30 and 19 of 20 in control logic, 61.07 bytes per cycle and a staged read in 5 cycles.

Figures
-------

``make grade-paths`` lists every placed endpoint within 44 ps (5% of the period) with its whole path, and names a
cause for each: a port at either end, an SRAM pin at either end, a stage with a fanout of 16 or more, wire delay of a
quarter of the path or more, and logic depth otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at 1000 ps
     - speed grade at 888 ps
   * - synthesized cells, registers
     - 53,949, 14,784
     - 54,067, 14,785
   * - placed cells
     - 59,605
     - 59,885
   * - utilisation of the core (cells, taps and macros)
     - 52.6%
     - 52.7%
   * - SLVT share
     - 3.8%
     - 4.8%
   * - WNS / TNS at SS
     - +19.5 ps / 0
     - +1.7 ps / 0
   * - failing endpoints
     - 0
     - 0
   * - endpoints within 44 ps
     -
     - 41

No endpoint fails, so there is nothing to count by cause among failing ones. The 41 endpoints within 44 ps are
counted instead:

.. code-block:: text

   by unit of the endpoint: u_expand.u_lanes 19, u_expand.u_unpack 11, u_tags 3, u_staging.u_bank4 2, u_arb 2,
                            u_fetch 2, ports 1, u_staging.u_bank6 1
   by cause: logic depth 30, fanout 7, SRAM pin 3, port 1

The ten worst paths, with the cells on each path counted from the launching register:

.. code-block:: text

    slack ps  cells wire ps fanout  cause        start -> end
         1.7     21     1.0      5  logic depth  u_expand.u_unpack.form[34] -> u_expand.u_unpack.cast_triple_x[31]
         5.1     21     1.0      5  logic depth  u_expand.u_unpack.form[34] -> u_expand.u_unpack.cast_triple_x[32]
        17.4      2   234.0      1  port         u_queue.g_entry[14].u_request.q[10] -> scan_out[18]
        19.9     12    52.8     26  SRAM pin     u_arb.cmd_index[1] -> u_staging.u_bank6.u_ram
        24.6     19    59.0     18  SRAM pin     u_arb.cmd_shape[0] -> u_staging.u_bank4.u_ram
        25.5     32     1.9      3  logic depth  u_expand.u_lanes.g_lane[10].u_lane.sum_1[1] -> ...g_lane[10].u_lane.one_2
        25.8     19     2.2      6  logic depth  u_tags.ready[13][3] -> u_tags.victim_slot[2]
        26.5     35     1.8      3  logic depth  u_expand.u_lanes.g_lane[6].u_lane.carry_1[0] -> ...g_lane[6].u_lane.one_2
        28.0     31    17.1     33  fanout       u_expand.u_unpack.phase[2] -> u_expand.u_unpack.cast_origin_first[142]
        28.4     32     1.2      3  logic depth  u_expand.u_lanes.g_lane[3].u_lane.carry_1[1] -> ...g_lane[3].u_lane.one_2

The plan's candidates, by the worst placed slack of each unit's endpoints and of the paths from the named ports:

.. list-table::
   :header-rows: 1

   * - candidate
     - worst slack at placement
   * - lanes' evaluation chain (``u_expand.u_lanes``)
     - +25.5 ps
   * - lookup cycle (``u_lookup``, ``u_meta``)
     - +47.4 ps, +48.4 ps
   * - ``l2_rd_req_ready`` into the fetch unit
     - +65.0 ps, at ``u_fetch.job_count_held[2]``
   * - ``epoch_valid`` to the register logic
     - +173.6 ps, at the retired epoch's clock gate
   * - ``rst_n``
     - +53.3 ps, at ``u_regs.busy``
   * - staging tag search (``u_tags``)
     - +25.8 ps
   * - tracker (``u_tracker``), write-back (``u_writeback``), return (``u_return``)
     - +63.5 ps, +71.7 ps, +54.1 ps
   * - ``ctl_clk`` paths (``u_axil``), ``ctl_rst_n``
     - +121.2 ps, +612.5 ps

Diagnosis
---------

The baseline already meets the target of the RTL rounds (placed WNS of -44 ps or better, TNS small) with 1.7 ps to
spare and no failing endpoint, so no RTL change was made for timing. Synthesis maps for the period that the
constraints give, and at 888 ps it takes 118 more cells and raises the SLVT share by one point, where the plan had
scaled release 1.0's slacks, taken at 1000 ps, by the 112 ps. The ready path that the plan expected at about -84 ps has
+65.0 ps, and the lanes have +25.5 ps without a further stage. The worst path is the unpack unit's cast of a plane's
triple, 21 cells deep, which the plan did not name.

The whole flow was then run on this netlist, with the result in the speed grade's first full pass record.
