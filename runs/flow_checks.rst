Flow checks on bad inputs
=========================

The flow through placement stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply. Each was shown once by giving a stage a damaged input, in scratch
folders under ``build/flow/ci``, with the netlist and databases of the full RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - damaged input
     - stage
     - where it stops
   * - unconstrained endpoint
     - func SDC without the output delays of the L2 outputs
     - floorplan
     - ``check_setup -verbose`` lists 650 outputs without delay and 650 unconstrained endpoints
   * - constraint that matches nothing
     - func SDC with ``get_ports epochs_*`` for ``epoch_*``
     - floorplan
     - the empty query is an error while the SDC is read
   * - illegal macro
     - ``pdn.odb`` with bank 2 moved to 0.54 um east of bank 0
     - place
     - ``check_macros`` on the database read in
   * - unconnected supply
     - ``pdn.odb`` with the global connections cleared and one flop's VDD cut
     - place
     - ``check_supplies`` after ``global_connect``, on the cut pin and the cells that placement added

The messages were:

.. code-block:: text

   Warning: There are 650 unconstrained endpoints.
   Error: floorplan.tcl, 8 the constraints leave gaps (check_setup)

   Error: ddu_func.sdc, 52 get_ports epochs_* matches nothing

   Error: place.tcl, 8 macro u_staging.u_bank2.u_ram overlaps the keep-out of u_staging.u_bank0.u_ram

   Error: place.tcl, 54 1263 supply pins on no net, such as _053780_/VDD scan_lockup_19_0/VDD ...

Each stage ends with exit code 1. The same checks run on every build: ``flow/setup.tcl`` holds them, the
floorplan checks the constraints and the macros, the grid checks every supply pin and ``check_power_grid``
on VDD and VSS, and placement checks macros, supplies and constraints again after the scan chains are
stitched. A macro moved off the site grid (0.5 um) stopped at the grid rule of ``check_macros`` before the
keep-out rule was reached.

Not shown on a bad input: a grid that ``check_power_grid`` finds in pieces.

Equivalence after placement
---------------------------

``make equivalence`` proves the netlist of the placed database, written from ``build/flow/place.odb`` after
the scan stitch, equal to the RTL. It runs two proofs, and each passes only on exit code 0.

.. list-table::
   :header-rows: 1

   * - proof
     - reference
     - netlist
   * - ``gate``
     - the RTL's clock gate model ``rtl/ddu_clock_gate.sv`` (a latch and an AND)
     - ``flow/ddu_clock_gate_icg.sv`` mapped to ``ICGx1_ASAP7_75t_R``
   * - ``place``
     - the RTL as synthesis reads it, with the clock gate cell
     - the placed netlist, with the scan outputs taken off

``scan_en`` is held at 0, and ``scan_out`` is left out on both sides because the RTL ties it to 0. With two
clocks the control rule is off, so glitches on clocks and resets are not checked. Tap cells are ignored. The
stages of a second synthesis run guide the search, and that run must give the flow's netlist byte for byte.
The RTL's own clock gate could not serve in the placed proof: 646 registers found no partner and the search
ended with no answer after 300 s, so the gate is proven on its own.

On the RTL of 20 December (53,783 placed cells) the target took 33 s with 4 threads, of which the proof itself took
18 s for the placed netlist and 1 s for the clock gate. The placed proof compared 1,213 outputs, 645 SRAM
pins and 14,448 registers.

The same job was given the placed netlist with one gate changed:

.. list-table::
   :header-rows: 1

   * - gate changed
     - exit code
     - time
     - difference found at
   * - none
     - 0
     - 18 s
     -
   * - ``INVx1`` in front of the port buffer of ``l2_rd_req_valid`` made a ``BUFx2``
     - 1
     - 94 s
     - ``l2_rd_req_valid``
   * - the first ``AND2x2`` of the netlist made an ``OR2x2``
     - 1
     - 350 s
     - ``l2_rd_req_addr[0]``

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
   cells ignored: TAPCELL_ASAP7_75t_R; boxes, compared at their pins alone: 9

   Found difference for PO: l2_rd_req_valid (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

A change deep in the logic takes minutes to find, and the time limit of a proof is 600 s. A proof that runs
out of time ends with exit code 2 and fails the target all the same, but without naming the difference.
