Speed grade: clock gates, ctl_clk trim and spare cells
======================================================

The speed grade's pass (``grade_pass.rst``) left four items open in its own build: the tree stage's setup before
repair, ``ctl_clk``'s mean arrival 11 ps ahead of ``clk``'s at SS, spare cells held ``FIRM`` only, and a constraint
check that let the spare flops through by matching report text. Each was fixed in the speed grade's build alone
(commits ``1f4ced7``, ``abfe3d7`` and ``5a22068``). Release 1.0's build sets none of the new settings, and ``make
check-base`` and ``make check-eco-base`` held releases 1.0 and 1.1 byte for byte after them. The figures before are
from the flow of commit ``d3b4685``, the pass's, and those after from release 2.0's closing run on commit ``d6d2e07``
(``release_2.0.rst``), whose layout stages gave the same figures as a development build of the same commit.

Setup before repair
-------------------

At placement, on ideal clocks, the speed grade met 888 ps with +0.65 ps. Once the tree stood, before any repair, the
tree stage read -110.6 ps (TNS -479.8 ps), and repair took it to +17.5 ps. The tree stage now writes the layout
tool's table of failing registers at that point (``cts_tree_failing.tsv``, summed by ``flow/failing_summary.py``).
For commit ``d3b4685`` the same table was written by a copy of its tree stage stopped there.

.. code-block:: text

   17 failing registers, worst -110.6 ps, sum -471.0 ps
     clock gate enable: 10, worst -110.6 ps, sum -347.1 ps
     register: 6, worst -45.3 ps, sum -75.4 ps
     output port: 1, worst -48.5 ps, sum -48.5 ps
      -110.6 u_fetch.u_head.u_gate.u_icg from l2_rd_ret_valid: skew -194.9, wire 160.3 ps, 111 um, setup 100.0 ps
       -88.9 u_fetch.u_skid.u_gate.u_icg from u_fetch.u_head.q[515]$_DFF_P_/CLK: skew -175.1, wire 157.3 ps, 106 um, setup 98.9 ps
       -48.5 scan_out from u_queue.u_replay_request.q[8]$_DFF_P_/CLK: skew -37.4, wire 227.4 ps, 279 um, setup 444.0 ps
       -45.3 u_return.owed from u_return.clear_count[0]$_SDFF_PN0_/CLK: skew -36.1, wire 190.9 ps, 41 um, setup 29.7 ps
       -41.9 u_regs.u_retired_epoch.u_gate.u_icg from rst_n: skew -139.0, wire 119.3 ps, 232 um, setup 77.6 ps
       -37.1 u_writeback.u_out.u_gate.u_icg from l2_wr_ready: skew -196.2, wire 85.7 ps, 94 um, setup 92.4 ps
       -27.8 u_arb.u_wdata.u_gate.u_icg from u_fetch.u_head.q[515]$_DFF_P_/CLK: skew -177.2, wire 128.6 ps, 148 um, setup 93.0 ps

Ten of the 17 failing registers, and the two worst, are clock gates, whose share of the negative slack is 347 of
471 ps. The time went to four causes:

- Gate moves. The tree builder moves each clock gate to the middle of its registers. For the gates of the 512-bit
  fetch head, skid, arbiter write data and write-back output registers that is 94 to 148 um from the enable logic that
  placement had put beside them. The enable then crossed that distance on one wire of 86 to 160 ps, and its slow edge
  raised the gate's setup time from about 66 ps to 92 to 100 ps. This is a setting of the tree.
- Gate insertion. Such a gate reaches its 512 to 609 registers through a subtree of its own, so it is clocked 175 to 196 ps
  ahead of the registers' mean, against which the port budgets and the register paths are timed. This follows from one
  gate for each wide register in the RTL. The tree builder's option to copy clock gates was tried and made no copy.
- ``rst_n`` into the control registers' gates. The reset's budget ends half a period after the registers' mean, and
  the gates of the ``STATUS`` counters and base registers lie 202 to 232 um from the ``rst_n`` pin, which the pin order
  fixes on the west edge.
- Skew and distance on ordinary paths: lanes and the return unit's owed count with 32 to 45 ps of skew against 720
  and 543 ps of logic, and ``scan_out[17]``, whose chain ends on a register 279 um from its pin.

Fix
---

``FLOW_HOLD_CLOCK_GATES=256`` holds every gate of 256 registers or more where placement put it while the trees are
built. That is nine gates: the fetch head and skid, arbiter write data, write-back output and hold, unpack form and
tile, the fill buffer and the return data. An earlier form that held all 334 gates reached -40.2 ps (TNS -344.1 ps)
before repair, but the tree came out 50 ps later, the routed design had 73,613 cells and routed setup was +20.5 ps, so
only the wide registers' gates are held.

.. code-block:: text

   16 failing registers, worst -61.7 ps, sum -298.4 ps
     clock gate enable: 11, worst -61.7 ps, sum -240.7 ps
     output port: 1, worst -31.5 ps, sum -31.5 ps
     register: 4, worst -10.6 ps, sum -26.2 ps
      -61.7 u_regs.u_retired_epoch.u_gate.u_icg from rst_n: skew -155.9, wire 119.3 ps, 232 um, setup 80.5 ps
      -42.5 u_fetch.u_skid.u_gate.u_icg from u_fetch.u_head.q[515]$_DFF_P_/CLK: skew -269.2, wire 47.5 ps, 57 um, setup 69.1 ps
      -36.0 u_fetch.u_head.u_gate.u_icg from l2_rd_ret_valid: skew -272.2, wire 43.3 ps, 83 um, setup 65.8 ps
      -31.5 scan_out from u_queue.u_replay_request.q[8]$_DFF_P_/CLK: skew -21.1, wire 227.4 ps, 279 um, setup 444.0 ps

.. list-table::
   :header-rows: 1

   * - figure, flow's estimates
     - commit ``d3b4685``
     - commit ``d6d2e07``
   * - tree stage before repair: setup at SS, TNS
     - -110.6 ps, -479.8 ps
     - -61.7 ps, -306.8 ps
   * - wide registers' gates before repair: worst, wire
     - -110.6 ps, 86 to 160 ps
     - -42.5 ps, 10 to 48 ps
   * - tree stage after repair: setup SS, hold FF
     - +17.5 ps, +10.0 ps
     - +14.1 ps, +9.8 ps
   * - routed: setup SS, hold FF, hold SS
     - +23.7 ps, +16.2 ps, +38.6 ps
     - +28.9 ps, +16.1 ps, +33.6 ps
   * - cells after the tree stage, routed
     - 67,533, 72,064
     - 68,685, 72,878
   * - ``clk`` tree from the builder, latency at SS
     - 299.1 to 336.8 ps
     - 350.3 to 375.7 ps
   * - routed mean register arrival at SS, ``clk``
     - 268.6 ps
     - 307.4 ps

The wide registers' gates now lose about 270 ps to insertion but almost nothing to wire, and the worst path before
repair is the reset into the control registers' gates. Repair still carries that path, ``scan_out[17]`` and the gates'
insertion; their causes are the pin order, the chain order and the RTL's one gate for each register, not the tree's
settings. Holding the gates makes the ``clk`` tree about 39 ps later at SS, which the port budgets follow.

ctl_clk against clk
-------------------

``ctl_clk`` is ``clk`` halved outside the block, so the two trees' mean arrivals should meet. The tree stage adds
``BUFx4`` delay buffers of about 31 ps after the ``ctl_clk`` port until ``ctl_clk`` is less than 12 ps ahead, and
then sizes them for the sum of the gaps at SS and FF. In the pass the tree left 9.5 ps with no buffer, and sign-off
read ``ctl_clk`` 11.2 ps ahead at SS. With ``FLOW_CTL_CLK_TRIM_PS=3`` the stage adds buffers until ``ctl_clk`` is less
than 3 ps ahead and sizes them for the SS gap alone, in the tree stage and again on global routes:

.. code-block:: text

   cts: ctl_clk 11.0 ps ahead of clk at SS after 2 delay buffers
   cts: ctl_clk -20.4 ps ahead of clk at SS after 3 delay buffers
   balance: clk 0.0 ps after ctl_clk at SS, 7.5 ps at FF, with delay buffers BUFx6f_ASAP7_75t_R, BUFx12f_ASAP7_75t_R, BUFx4_ASAP7_75t_R
   balance: clk 0.3 ps after ctl_clk at SS, 8.6 ps at FF, with delay buffers BUFx6f_ASAP7_75t_R, BUFx6f_ASAP7_75t_R, BUFx4_ASAP7_75t_R

Sign-off's own timing tables give the mean arrivals and the worst register paths between the two clocks
(``flow/clock_crossings.py`` on ``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - figure, sign-off's extraction
     - pass, commit ``e01a28d``
     - closing run, commit ``d6d2e07``
   * - mean register arrival at SS, ``clk`` / ``ctl_clk``
     - 270.6 / 259.5 ps, ``ctl_clk`` 11.2 ps ahead
     - 308.8 / 312.1 ps, ``ctl_clk`` 3.3 ps behind
   * - mean register arrival at TT
     - 195.2 / 187.8 ps, 7.4 ps ahead
     - 224.1 / 222.1 ps, 2.0 ps ahead
   * - mean register arrival at FF
     - 152.4 / 146.3 ps, 6.2 ps ahead
     - 176.4 / 170.4 ps, 6.0 ps ahead
   * - setup at SS, ``ctl_clk`` to ``clk`` / ``clk`` to ``ctl_clk``
     - +211.4 / +258.9 ps
     - +167.7 / +294.0 ps
   * - hold at FF, ``ctl_clk`` to ``clk`` / ``clk`` to ``ctl_clk``
     - +38.8 / +446.4 ps
     - +26.1 / +430.1 ps

The worst path from ``ctl_clk`` to ``clk`` is AXI4-Lite data into the control registers (``u_axil.u_w_data`` to
``u_regs.u_clear_depth``, and ``u_axil.u_access`` to ``u_regs.u_rdata``). Registers cross from ``clk`` to ``ctl_clk``
as well: scan's lockup latch into the first AXI4-Lite address register, the control registers' access acknowledge and
reset-seen flag into the slave's handshake logic, and their read value register ``u_regs.u_rdata`` into
``axil_rdata``. The table's figures for that direction are the lockup latch's. Timed again with sign-off's extraction
on a rebuild of commit ``d6d2e07`` (release 2.0), whose latch path gives the same +294.0 ps, the functional paths from
``clk`` to ``ctl_clk`` have +357.9 ps setup at SS (into ``u_axil.access_request``) and +84.5 ps hold at FF (into
``u_axil.u_rdata``). All the figures keep well over the block's worst slacks, +28.4 ps setup at SS and +11.3 ps hold
at FF. The trim sizes for SS alone, so at FF ``ctl_clk`` stays 6.0 ps ahead, as before.

Spare cells
-----------

The placement stage now marks the 1,920 spare cells and their 160 tie nets untouchable as soon as they are laid down
and held ``FIRM``, so no repair, resizing or buffering can change them. A query on the routed database of the
development build found all 1,920 cells and 160 nets still marked, and the closing run's spare check held the final
layout to the list (11 rules passed, 1,920 cells, the farthest point of the rows 18.32 um from a free spare logic cell).

The spare check now also reads the mark from the layout database in every build of the speed grade. ``make
grade-check-spares`` has the layout tool write the untouchable mark of every cell and net named ``spare_*`` in
``final.odb`` (``checks/spare_marks.tcl``), and a twelfth rule fails where a listed spare cell or a spare net of the final
layout lacks it. Its selftest clears the mark of the first listed spare in a copy of the database
(``checks/spare_unmark.tcl``) and must see the rule fail. Both were run on the build of release 2.0's closing run, whose
layout comes from the sources of commit ``d6d2e07``:

.. code-block:: text

   PASS  untouchable     1920 listed cells and 160 spare nets of the layout, each marked untouchable in the database
   spares: 80 clusters, 1920 cells, 0 used, farthest point of the rows 18.32 um from a free spare logic cell; 12 passed, 0 failed

   spare unmark: spare_00_aoi21_0 untouchable 0
   selftest: spare_unmarked failed on its bad input: FAIL  untouchable
   selftest: 3 passed, 0 failed

The failing line of the selftest reads ``1 not marked, such as cell spare_00_aoi21_0``. A database that the layout tool
cannot read, or a marks line other than a kind, a name and 0 or 1, stops the check with a failure.

The placement stage's constraint check no longer reads the timer's report text. It takes the register clock pins
that no clock reaches from the timer by query, and passes them only if each is the clock pin of a spare flop; the
timer's other constraint checks run as before. ``make grade-check-constraints-selftest`` shows it passing on the
placed layout and failing once a register's clock pin is taken off its net:

.. code-block:: text

   constraints selftest: the placed layout passes
   constraints selftest: u_arb.cmd_id\[0\]$_DFF_P_/CLK unclocked fails the check as it must: the constraints leave 1 register clock pins unclocked, such as {u_arb.cmd_id[0]$_DFF_P_/CLK}

Not done
--------

- The reset into the control registers' gates, ``scan_out[17]`` and the wide registers' gate insertion still need
  repair after the tree; no change to the pin order, the chain order or the RTL was made for them.
- The threshold of 256 registers was set from this design's register widths (the held gates drive 321 to 609
  registers, the next largest 241), not from a sweep.
