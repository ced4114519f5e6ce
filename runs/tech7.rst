Seven-layer technology
======================

``flow/tech7.tcl`` derives the seven-layer set-up from the installed ASAP7 platform into ``build/tech``
(``make tech``). Each file is the kit's with the upper layers taken out and nothing else changed.

.. list-table::
   :header-rows: 1

   * - file
     - kit's source
     - removed
   * - ``asap7_tech_7m.lef``
     - ``lef/asap7_tech_1x_201209.lef``
     - layers V7, M8, V8, M9, V9, Pad; vias VIA78, VIA89, VIA9Pad; rules M8_M7, M9_M8, Pad_M9
   * - ``make_tracks.tcl``
     - ``openRoad/make_tracks.tcl``
     - tracks of M8, M9 and Pad
   * - ``setRC.tcl``
     - ``setRC.tcl``
     - via resistance of V7 and V8 (the kit gives M8 and M9 none)
   * - ``fastroute.tcl``
     - ``fastroute.tcl``
     - none; the layer range, which the kit leaves to make variables, is written in as M2 to M7 for signals
       and M4 to M7 for clocks
   * - ``rcx_patterns_7m.rules``
     - ``rcx_patterns.rules``
     - metals 8 to 10 (M8, M9, Pad) and every table under them; the layer count falls from 10 to 7, and M7
       is written as the kit writes its top metal

V9 and Pad go with M9, since V9 joins M9 to Pad and a V9 left in place would sit on M7. The script fails if a
written file still names a removed layer.

Check of the extraction rules
-----------------------------

A small block (the platform's ``gcd``, routed on M1 to M7 by the stock flow) was extracted three ways, and
the total capacitance of each of its 431 nets compared.

.. list-table::
   :header-rows: 1

   * - database
     - rules
     - total capacitance (pF)
     - largest difference of a net from the first row
   * - kit's ten layers
     - kit's
     - 0.113375
     -
   * - seven layers
     - seven-layer
     - 0.113375
     - 0.0006%
   * - seven layers
     - kit's
     - 0.107018
     - 74%

The derived rules give the kit's result on a database without the upper layers. The kit's rules cannot be
used there, since their layer numbers no longer match the stack. The DEF was read back with the upper layers'
tracks and rule lines removed by hand for this check.
