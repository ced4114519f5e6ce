Change: port acceptance
=======================

This change mends two ports that accepted a transfer they must not take. Both grades carry it: ``change.patch`` applies
after ``eco/writeback_pending/change.patch`` and ``eco/writeback_disable/change.patch``, and ``make eco3-src`` applies the
three to copies of ``rtl/`` and ``tb/`` in ``build/eco3/src``, the 1.0 GHz grade's sources. ``rtl_1125/`` holds the same RTL
change. ``design.json`` here describes the patched sources, and its twelve bench runs are release 1.2's with the new tests
appended. Both grades are laid out afresh from these sources (Surfbird-DDU releases).

The return buffer judges an L2 return at its handshake. A return belongs to a read only if the L2 has accepted that read, so
the judgement takes ``in_flight`` at the return's tag and leaves out the read that still waits in the request register, whose
tag is marked in flight from the edge at which it is loaded. The judgement is stored beside the tag in the head register and in
the skid, and the dispatch and the freeing of the tag use the stored bit (Surfbird-DDU interface, L2 ports).

``axil_awready``, ``axil_wready`` and ``axil_arready`` are their registers gated by ``rst_n``, so no AXI4-Lite request is
taken at a ``ctl_clk`` edge while the unit is in reset (Surfbird-DDU interface, Reset). The gate's path from the ``rst_n``
pin is timed from the ``ctl_clk`` edge that launches ``rst_n``, by a multicycle path in ``constraints/ddu_func.sdc``, and the
integration notes bind the chip to change ``rst_n`` only just after that edge.
