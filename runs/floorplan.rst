Floorplan and power grid
========================

Figures are from the first floorplan of the full RTL (working tree on top of ``af9be77``, 16 lanes, synthesis
with reset gates). ``flow/floorplan.tcl`` and ``flow/pdn.tcl`` compute them again from each netlist and print
them in ``build/flow/floorplan.log`` and ``pdn.log``.

Outline
-------

The core is sized for 50% utilisation by the standard cells after the scan swap (each DFFHQNx1 becomes an
SDFHx1, 0.0729 um2 larger) and the SRAMs, at an aspect ratio of 2.2, with the height a multiple of 2.16 um and
the width of 0.432 um:

.. code-block:: text

   A    = (cells + flops * (SDFHx1 - DFFHQNx1) + macros) / 0.50
        = (7,702 + 14,122 * 0.0729 + 5,993) / 0.50 = 29,449 um2
   H    = ceil(sqrt(A / 2.2) / 2.16) * 2.16      = 116.64 um
   W    = ceil(A / H / 0.432) * 0.432            = 252.72 um

The planned 231 x 105 um held 6,100 um2 of cells. The RTL has 7,702 um2 (14,122 registers), so the core grew by
21%. The die adds a margin of 1.08 um (four rows) on each side for the pins.

Outline at RTL freeze
---------------------

The outline was fixed at RTL freeze (commit ``5c2ed13``) from that netlist: 8,102 um2 of cells with 14,784 flops to scan and
5,993 um2 of SRAMs.

.. code-block:: text

   A    = (8,102 + 14,784 * 0.0729 + 5,993) / 0.50 = 30,345 um2
   H    = ceil(sqrt(A / 2.2) / 2.16) * 2.16      = 118.80 um
   W    = ceil(A / H / 0.432) * 0.432            = 255.74 um

``flow/floorplan.tcl`` now holds these two figures, and a later netlist is placed into the same outline. The die adds
the 1.08 um margin on each side, 257.90 x 120.96 um.

Macros
------

The staging banks stand in one row 21.6 um above the core's lower edge, which leaves the south strip of about
20 um for the boundary registers and the two crossbar halves. The row starts flush with the west edge, so no
short rows form there. From the west the pairs are (0, 2), (4, 6), (1, 3) and (5, 7), the even banks under the
western half of the byte lanes. In each pair the west bank is mirrored (MY) and the east bank is not (R0), so
that both pin edges face one channel.

.. code-block:: text

   channel = 2 * halo + 2 * 74 * (5 * BUFx2 + SDFHx1) / (0.6 * 42)
           = 2 * 1.08 + 148 * (5 * 0.0729 + 0.3645) / 25.2 = 6.44, so 6.48 um

Each bank has 74 inputs (64 data, 8 address, write and chip enable), and each input is given room for five
hold buffers and its register at 60% density over the bank's height. Pairs stand 2.16 um apart, which the
halos fill. The bank row ends at 167.4 um. The metadata SRAM stands flush with the east edge at the same
height, pins facing west, which leaves 77 um between the two for the control cluster.

Every SRAM lies on the site and row grid, with its lower edge on a multiple of 2.16 um so that its M4 pins
sit on the M4 tracks. Rows are cut 1.08 um round each SRAM, and a placement blockage covers the same halo.
Taps stand every 25 um in each row.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - layers
   * - south, byte lanes
     - 1,600
     - 1.1 to 167.4
     - M5 and M3 in turn
   * - south, requests and handshakes
     - 160
     - 169.4 to 253.8
     - M5
   * - west, above the bank row
     - 182
     - 65.8 to 117.7
     - M4
   * - north, middle
     - 2 (clk, ctl_clk)
     - 0.19 apart
     - M5

A pin takes one track and leaves the next free on its layer. Over the lanes' 166.3 um, M5 holds 1,559 pins once
straps take a tenth of its tracks, and M3 holds 2,309, so the 1,600 lane pins alternate between the two. Each
layer then carries a pin every 0.21 um. The order is that of ``flow/south_pins.txt``, written by
``flow/south_pins.tcl``: for each byte, its eight bits of ``samp_ret_data``, ``l2_rd_ret_data`` and
``l2_wr_data`` side by side, then ``l2_wr_be`` of that byte.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share of tracks
     - limit
   * - M1, M2
     - rails, 0.018 um, on every row
     -
     -
   * - M5
     - 0.12 um pairs every 10.8 um; over the SRAMs every 5.4 um, joining their M4 stripes
     - 4.2%
     - 10%
   * - M6
     - 0.288 um pairs every 10.8 um
     - 7.1%
     - 25%
   * - M7
     - 0.544 um, each net every 20 um
     - 6.2%
     - 25%

M3 and M4 carry no straps (0.1% and 0.0% of their tracks, vias only). A track counts as lost along a strap
where its wire would come within the layer's spacing of it. The V6 cuts between M6 and M7 are set 78 nm apart,
since pdngen's 34 nm breaks the deck's V6 spacing. The supply enters at 150 feed points, every 20 um along each
M7 strap, which ``signoff/ddu.toml`` lists under ``[power]``.

Checks
------

``signoff run signoff/ddu.toml --only macros,grid,placement`` passed on the placed layout (11, 7 and 4 items),
and ``checks/check_floorplan.py`` passed all 24 of its rules.
