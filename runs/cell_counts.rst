Cell counts at 16 and 12 lanes
==============================

The top's parameter ``LANES`` was synthesized at both values with ``make lanes``, which overrides the
parameter for these two netlists only. The RTL was the working tree on top of commit ``af9be77``, before the
RTL's first commit (sha256 of ``cat rtl/*.sv``: ``54c5096e748f``). Synthesis settings were those of
``tools/synth.tcl`` with reset gates.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - with port buffers
   * - 16
     - 48,215
     - 14,122
     - 7,702
     - 50,157
   * - 12
     - 48,396
     - 13,816
     - 7,680
     - 50,338

Cells include the nine SRAMs and the 320 clock gates. Cell area leaves out the SRAMs (5,869 um2 by Liberty).
Port buffers are estimated as one for each port bit but the two clocks (1,942), since every other port
switches in some mode. Hold buffers are not counted.

Twelve lanes save 306 registers but add the gather logic, so the count rises by 181 cells and the area falls by
22 um2. Sixteen lanes come nearer 50,000 cells.

An earlier pair of runs without reset gates gave 46,946 and 46,896 cells.
