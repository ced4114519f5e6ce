Flow SPEF against sign-off's extraction
=======================================

On the release 1.0 layout the flow's SPEF (``build/flow/final.spef``, the view ``ddu.spef``) gave a worst setup slack
at SS 6.9 ps below the one that sign-off reads from its own extraction. The netlist ``final.v``, the functional
constraints ``constraints/ddu_func.sdc`` at SS and the Liberty that ``handoff_liberty`` names in ``flow/handoff.mk``
were timed in OpenSTA alone (``sta`` 3.1.0), once with each SPEF, on the build of the release run.

.. code-block:: text

   flow SPEF          worst slack max 26.6388    worst slack min 39.3854
   sign-off SS.spef   worst slack max 33.5483    worst slack min 38.8992

With the hand-off SDC ``ddu_func.sdc`` in place of the functional constraints the flow's SPEF gave the same figures.
Both runs report the same worst path, from ``u_expand.u_lanes.g_lane[8].u_lane.sum_1[1]$_DFF_P_`` to
``u_expand.u_lanes.g_lane[8].u_lane.one_2$_DFF_P_`` through 31 cells. With the flow's SPEF its data took 882.4 ps
against 876.0 ps, and the capture clock arrived 2.0 ps earlier.

Cause
-----

The flow's SPEF was written by the layout tool's own extraction in ``flow/finish.tcl``, and sign-off's by OpenROAD's
(OpenRCX). The two engines read the same layout differently. Over the 70,723 nets of both files the flow's SPEF has
7.9% more capacitance and 1.8% less resistance, and on the worst path it has 24.5% more capacitance:

.. list-table::
   :header-rows: 1

   * - nets
     - total capacitance (fF), flow / sign-off
     - coupling capacitance (fF), flow / sign-off
     - resistance (ohms), flow / sign-off
   * - all 70,723
     - 87,152 / 80,769
     - 24,864 / 40,254
     - 22.32 / 22.72 M
   * - the 32 nets of the worst path
     - 6.43 / 5.16
     - 0.10 / 1.76
     - 4,325 / 4,426
   * - ``_009150_``, the start register's output
     - 0.407 / 0.250
     - 0 / 0.044
     - 180.1 / 183.5
   * - ``_027009_``
     - 0.327 / 0.293
     - 0 / 0.121
     - 191.1 / 196.0

The flow's file keeps 426,904 couplings where sign-off's keeps 870,057, and puts 62.3 pF to ground against 40.5 pF.
The difference lies in the engine and not in its inputs:

- Both read ``build/tech/rcx_patterns_7m.rules``, which holds one model (``DensityModel 0``) for seven layers, so
  neither a corner nor a model index can differ, and neither M8 nor M9 is in the rules or the technology LEF.
- Sign-off grounds couplings below 0.1 fF. Giving the layout tool's extraction that threshold changed nothing.
- Both put 17.2 ohms on a V1 cut. OpenROAD's extraction needs the cut layers' resistances set first, as sign-off
  does, because the technology LEF has none. Without them it gave 52% of the resistance (27% on the worst path).
- Extracting the saved ``final.odb`` again in a session of its own gave the same capacitance on every net as
  ``finish.tcl``, with the resistors of 13 nets laid out differently.
- The layout tool's settings for context depth and coupling reach moved the slack to +30.62 ps at best, 2.9 ps
  short of sign-off's. The settings tried are listed in the tools' notes, section Extraction.

Fix
---

Since commit ``bb2df56``, ``flow/parasitics.tcl`` writes ``final.spef`` in OpenROAD from ``final.def``, with the via
resistances of ``setRC.tcl`` (17.2, 17.2, 17.2, 11.8, 11.8 and 8.2 ohms for V1 to V6) and the seven-layer rules, in
about 65 s. The layout tool's extraction in ``flow/finish.tcl`` is kept for the stage report only and writes no file.

.. code-block:: text

   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 70762 nets, 660631 rsegs, 660631 caps, 870057 ccs
   parasitics: build/flow/final.spef, with vias of V1 17.2, V2 17.2, V3 17.2, V4 11.8, V5 11.8, V6 8.2 ohms

``make final`` was run again with the changed ``finish.tcl``. ``final.def`` (sha256 ``cf44c50e...``), ``final.odb``,
``final.v``, ``final_physical.v`` and ``ddu.lef`` came out byte-identical to the release build, and the stage report
still reads a setup slack of +26.5 ps at SS. The new ``final.spef`` differs from sign-off's ``parasitics/SS.spef``
in its ``*DATE`` line alone, so it times as sign-off does.

.. list-table::
   :header-rows: 1

   * - SPEF
     - wire capacitance (pF)
     - worst setup at SS (ps)
     - worst hold at SS (ps)
     - timing model ``ddu_SS.lib``, worst setup / hold (ps)
   * - release 1.0, layout tool
     - 87.15
     - +26.64
     - +39.39
     - +26.56 / +24.73
   * - now, OpenROAD
     - 80.77
     - +33.55
     - +38.90
     - +33.44 / +26.97
   * - sign-off
     - 80.77
     - +33.55
     - +38.90
     -

The timing models of all three corners change with the SPEF. At TT their worst setup and hold went from +217.86 and
+16.63 ps to +215.61 and +18.55 ps, and at FF from +260.59 and +16.07 ps to +257.87 and +15.49 ps.

Not checked
-----------

The agreement was shown on the release layout only, and the flow does not compare its SPEF with sign-off's on a new
layout. The TT and FF sign-off timing read the same file as SS, so only SS was timed here.
