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
