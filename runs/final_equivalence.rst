Equivalence of the final netlists
=================================

``make final-equivalence`` proves release 1.0's final netlist equal to the RTL, and ``make eco-equivalence`` proves
the final netlist of the release 1.1 ECO equal to the changed RTL. The netlists are those that the finish stage
writes without taps and fillers (``build/flow/final.v``, ``build/eco/flow/final.v``). The reference is the RTL as
synthesis reads it, with the kit's clock gate cell for the RTL's gate model, and for the ECO it is the patched copy
in ``build/eco/src/rtl``. Each target first proves the clock gate on its own, as ``make equivalence`` does.

The proofs are set up like the placed proof (Flow checks on bad inputs, section Equivalence after placement).
``scan_en`` is held at 0, and ``scan_out`` is taken off the RTL and off a copy of the netlist
(``checks/proof_netlist.py``), because the RTL ties it to 0. The control rule is off, so glitches on clocks and
resets are not checked. Registers are not paired one to one: the claim is that every state in which the netlist can
power up behaves as some state of the RTL, at every output and SRAM pin, for every input sequence. The stages of a
second synthesis run guide the search. Release 1.0 takes the placed proof's stages, since its netlist comes from the
same synthesis. The ECO takes the stages of its own synthesis run again, which must give ``build/eco/flow/synth.v``
byte for byte. Only exit code 0 passes.

Results
-------

The netlists were the ECO build of 21 December (``final.v`` sha256 ``b059ff55b5e4``, 69,569 cells, with the change
``writeback_pending``) and release 1.0's final netlist (sha256 ``5d64ae036e98``, 69,514 cells). Every run used 4
threads and the 600 s limit.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - result
     - proof
     - target from an empty folder
   * - ``make eco-equivalence``
     - ECO final netlist
     - pass
     - 23 s
     - 43 s
   * - ``make final-equivalence``
     - release 1.0 final netlist
     - pass
     - 21 s
     - 41 s
   * - ``make eco-equivalence-selftest``
     - ECO final netlist, ``u_regs.u_rdata.q[3]`` inverted at its D pin
     - fails as it must, difference at ``axil_rdata[3]``
     - 131 s
     - 132 s

Both passing proofs compared all 2,860 compare points, 1,213 outputs and 645 SRAM pins among them, with none left
open. The RTL holds 15,140 storage bits and each netlist 15,119.

Registers on random cycles in sign-off
--------------------------------------

On release 1.0 the sign-off command's rtl check leaves 101 points without an answer and rests them on 20,000 random
cycles, and on the ECO it reports the same count. They are 54 bits of ``carry_1`` (all 36 of lane 0, bit 0 of every
other lane and bit 1 of lanes 2, 4 and 6), ``depth[30]`` and ``depth[31]`` of every lane, and 15 bits of
``u_queue.u_age.q``. In the ECO netlist the 86 carry and depth bits are flops whose D pin is tied low, and the 15 age
bits are driven by logic.

The final netlist proofs cover these registers. They compare outputs and SRAM pins over every input sequence from
every power-up state, so a register whose value differs in any way that reaches an output or SRAM pin stops the
proof. A register is not a compare point of its own, and a difference that never reaches a pin is not looked for.
With lane 0's ``carry_1[5]`` tied high instead of low, the proof did not pass (exit code 2, no answer after 510 s).
A claim that pairs registers one to one was tried on the ECO netlist and ended with no answer after 93 s, because
29,841 register bits found no partner by name.

Bad inputs
----------

``make eco-equivalence-selftest`` runs the ECO's job on the ECO netlist with an inverter added in front of the D pin
of ``u_regs.u_rdata.q[3]``, the register that the change alters. It passes only if the proof ends with exit code 1
and names a difference at ``axil_rdata[3]``. Exit code 2 does not count, because a proof that runs out of time names
no difference. The proof found a ten-cycle trace in 131 s.

Four other runs ended with exit code 2 and named no difference. Each would fail its target, and none could serve as
a selftest:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release 1.0's final netlist against the changed RTL, with the ECO's stages
     - no answer after 507 s
   * - the same, with release 1.0's stages
     - no answer after 514 s
   * - ECO final netlist with lane 0's ``carry_1[5]`` tied high
     - no answer after 510 s
   * - ECO final netlist without stages
     - no answer after 507 s, although the netlist is equal

Spare cells
-----------

The netlists above hold no spare cells. The ECO build was copied a second time once the ECO stage laid down its
spare cells (``final.v`` sha256 ``20d6b7f7b4d2``, 71,345 cells, 1,776 of them spare in 74 clusters, 148 of those
scan flops). Every spare input is tied by a tie cell and every spare output is open. The same job with the same
reference and stages passed on this netlist in 22 s, with 148 more storage bits on the netlist side, and the
selftest's inverted copy of it failed with a difference at ``axil_rdata[3]`` in 129 s. The spare cells need no
setting of their own in the job.

Release 1.2
-----------

``make eco2-equivalence`` ran in the release 1.2 closing run (``eco2.rst``), on the final netlist of the metal-only
ECO (``final.v`` sha256 ``22a9f21094df``, 71,345 cells, the same cells as release 1.1's) against the sources with both
patches, with the stages of release 1.2's synthesis as hints. The spare flop that became ``CTRL`` bit 2 keeps its
layout name ``spare_34_dff_0``, so the proof's copy of the netlist gives it the register's name from the stage's
``register.txt``. The job compared all 2,860 compare points, 1,213 outputs and 645 SRAM pins among them, and proved
them equal in 17 s on 4 threads, with 15,141 storage bits on the reference side and 15,267 on the netlist side. Its
selftest, the same netlist with the D pin of ``u_regs.u_rdata.q[2]`` inverted, found a difference and failed after
104 s:

.. code-block:: text

   selftest: eco2_selftest failed on its bad input at axil_rdata[2]

What stays unchecked
--------------------

- Glitches on clocks and resets, since the control rule is off.
- The scan path, since ``scan_en`` is held at 0 and ``scan_out`` is left out on both sides.
- A register that differs without reaching an output or SRAM pin.
- The SRAMs themselves, which are compared at their pins alone.
