First whole sign-off run
========================

The first whole run of the sign-off command (``signoff run signoff/ddu.toml``) read the routed database of the
frozen RTL (commit ``5c2ed13``, outline of ``564c08a``) and the testbench of ``d53890a``, in both modes at the SS, TT
and FF corners. It took about 27 minutes on 8 threads.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_19_0
           fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], ...
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.0286 % (at most 3), 21.2 mV at u_staging.u_bank0.u_ram (9.44, 42.768)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 508 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
           end-cap : 23nm' at (110.41, 85.22) in ddu, ... and 505 more; stock blocks have none
   PASS  mutants      2 of 2 items passed

Every other check that ran passed: lock, design, bench, size, coverage, placement, crossings, grid, parasitics,
electrical, corners, equiv, lvs, macros, power, routing, exceptions, clocks, constrained and sdc. The kit has no
antenna rules, so that check is not applicable.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +46.7
     - +18.8
   * - func
     - TT
     - +208.7
     - +13.9
   * - func
     - FF
     - +260.9
     - +7.0
   * - shift
     - SS
     - +4,701
     - +18.8

The worst setup path runs through a lane's 36-bit sum into ``fraction_2`` (``u_expand.u_lanes.g_lane[10]``).

Diagnosis and fixes
-------------------

- Structure: the lockup latch between the two clock trees and the inputs that the interface ignores (address bits
  1:0 and write strobes of AXI4-Lite, request bits 63:36, the kind bit of a returned read tag) were not listed.
  They are now listed under ``[[allow]]`` with their reasons.
- Static drop: VDD dropped 21.2 mV, 3.03%, at the west bank, whose nearest VDD strap on M7 stands 15 um away, at
  its east edge. VSS, with a strap over the bank, dropped 2.39%. The average drop was 2.0 mV, so the drop is local
  to the bank's supply pins. M6 straps went from 0.288 to 0.576 um (12.2% of the M6 tracks, limit 25%) and the M5
  straps over the SRAMs from 0.12 to 0.216 um (4.9% of M5, limit 10%).
- DRC: 508 pairs of V1 cuts stand closer corner to corner than 23 nm where both have an M2 end cap, mostly over
  the lanes (x from 40 to 120 um, y from 90 to 115 um). The technology LEF does not carry this rule, so the router
  does not see it. No fix was tried in this run; the item stays open.
