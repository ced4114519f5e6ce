Second whole sign-off run
=========================

The second whole run (``make signoff``'s command, ``signoff run signoff/ddu.toml``) read the design routed on the
widened grid of ``2506608``, with the structure list of ``74789bc``. It took about 35 minutes on 8 threads, beside
a CI run.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 501 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
           end-cap : 23nm' at (173.14, 56.06) in ddu, (173.90, 56.06) in ddu, (173.16, 56.06) in ddu and 498 more;
           stock blocks have none
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func SS (ps)
     - +46.7
     - +20.9
   * - hold slack, func FF register paths (ps)
     - +7.0
     - +6.3
   * - sign-off's hold figure, every mode, corner and check (ps)
     - not kept
     - +1.0
   * - static drop, VDD
     - 3.03%
     - 2.10%
   * - static drop, VSS
     - 2.39%
     - 1.71%
   * - V1.S.2 faults
     - 508
     - 501
   * - strap tracks M5, M6, M7
     - 4.2%, 7.0%, 6.3%
     - 4.9%, 12.2%, 6.3%

The wider M6 and SRAM M5 straps brought the drop under its limit with a third to spare. Setup slack at SS fell by
26 ps, which is the spread between two placements and routes of the same netlist rather than an effect of the
grid: the worst path is again inside a lane, and the flow's own figure after routing was +15.1 ps.

The V1.S.2 faults remain, and stand in ``signoff/pending``. The check ``record`` ended in an error, because
``runs/signoff.csv`` had no row yet: the runs so far were made without ``--record``. A third run of the same design with ``--record``
wrote it (``runs/signoff.csv``) and ended SIGNOFF OPEN, with only the V1.S.2 item open and the same figures.
