Change: port acceptance
=======================

This change mends two ports that accepted a transfer they must not take. Both grades carry it: ``change.patch`` applies
after ``eco/writeback_pending/change.patch`` and ``eco/writeback_disable/change.patch``, and ``make eco3-src`` applies the
three to copies of ``rtl/`` and ``tb/`` in ``build/eco3/src``, the 1.0 GHz grade's sources. ``rtl_1125/`` holds the same RTL
change. ``design.json`` here describes the patched sources, and its twelve bench runs are release 1.2's with the new tests
appended. Both grades are laid out afresh from these sources (Surfbird-DDU releases).

The return buffer judges an L2 return at its handshake. The judgement takes ``awaited``, a flag for each tag that is set at
the read request's handshake and cleared at the handshake of that read's return, so a return with no read accepted and not yet
returned is dropped. The judgement is stored beside the tag in the head register and in the skid, and the dispatch and the
freeing of the tag use the stored bit (Surfbird-DDU interface, L2 ports).

``axil_awready``, ``axil_wready`` and ``axil_arready`` are their registers gated by ``rst_n``, so no AXI4-Lite request is
taken at a ``ctl_clk`` edge while the unit is in reset (Surfbird-DDU interface, Reset). The gate's path from the ``rst_n``
pin is timed from the ``ctl_clk`` edge that launches ``rst_n``, by a multicycle path in ``constraints/ddu_func.sdc``, and the
integration notes bind the chip to change ``rst_n`` only just after that edge.

Tests
-----

The unit names each L2 read by ``l2_rd_req_tag[5:0]`` and must drop a return whose tag names no read in flight, a read being
in flight from its request handshake to its return's handshake (interface manual, L2 ports, Read tags). For these tests the
testbench's L2 draws the tag of such a return at the falling edge of ``clk`` before its handshake and presents it only while
``l2_rd_ret_ready`` is 1, so the return is taken at the next edge and its tag is still free there. A port monitor fails any read
accepted with the tag of a read that was accepted and has not returned.

The AXI4-Lite slave must take no transfer while ``rst_n`` holds the unit in reset (interface manual, Reset). In the test below
``rst_n`` falls and rises only at falling edges of ``clk`` with ``ctl_clk`` high, which is just after a ``ctl_clk`` rising edge,
so it is low for an even number of ``clk`` cycles, and the test fails if ``rst_n`` changes while ``ctl_clk`` is low, the rule
on which the constraints' timing of the readies rests. A monitor fails any address or data handshake at a ``ctl_clk`` edge at
which ``rst_n`` is sampled 0.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - checks
     - first failure seen
   * - ``stray_return_tags``
     - ``+test=l4_reset_returns,r5_two_resets,reset_in_traffic,arb_stray_return,stray_return_tags,stray_return_repeated``
     - Sixteen planes, sector and clear tiles in four missing metadata lines are requested one a cycle, across the lines in
       turn, with a return taken at each of 24 edges carrying the lowest tag that no read holds, so that each line read is
       loaded with the tag of a return taken at the same edge. Then four more lines, of which the L2 holds the last two, and a
       return right behind the second line, which waits in the return buffer while the cache fills the first line and its
       tiles load their reads with the same tag. Then every read held by ``l2_rd_req_ready`` until a return with its tag, or
       with its tag and bit 6 inverted, has been taken. Each part ends with the return, memory and counter checks.
     - Release 1.2: ``read of line f12ce43c accepted with tag 40 while the read of line f12ce439 with the same tag, accepted
       at cycle 172, has not returned``. Each part fails there alone too, the second with a tile returned with wrong data.
   * - ``stray_return_repeated``
     - as above
     - Sixteen tiles in four missing lines, with a return after every return of the L2 that repeats its tag at the next
       edge.
     - Release 1.2 passes. Bad input 1: ``read of line 6255a296 accepted with tag 00 while the read of line aa628408 with the
       same tag, accepted at cycle 221, has not returned``.
   * - ``stray_return_random``
     - ``+test=random,stray_return_random +seed=1``
     - Five phases of 600 cycles over 96 tiles in three groups that share metadata cache entries, with L2 latency, read ready
       and return credits drawn for each phase, and returns with free tags at 2% to 12% of edges, each the lowest free tag,
       the tag of a held read, one drawn or the tag just returned. Returns, memory and counters are checked at the end.
     - Release 1.2: ``read of line f12cf59c accepted with tag 41 while the read of line 62584f3b with the same tag, accepted
       at cycle 369, has not returned``. Bad input 1: ``read of line 62584b19 accepted with tag 05 while the read of line
       62584f49 with the same tag, accepted at cycle 516, has not returned``.
   * - ``axi_ready_in_reset``
     - ``+test=l5_epoch_after_reset,l5_ctl_reset,r6_axi_in_reset,pending_after_reset,disable_after_reset,ctl_axi_reset_outputs,cache_reset_pulse,cache_reset_held_pair,axi_ready_in_reset``
     - A write of ``CLEAR_DEPTH``, a read of ``STATUS`` and both together, presented at the ``ctl_clk`` edge just before
       ``rst_n`` falls for 2, 4 and 6 cycles, and both presented at the first ``ctl_clk`` edge after ``rst_n`` is sampled 1 again.
       Each must be answered OKAY, ``STATUS`` must read 0 (no epoch is sent after the reset) and ``CLEAR_DEPTH`` must read back
       the value written. Traffic with the new value follows.
     - Release 1.2: ``write address accepted while rst_n holds the unit in reset``, at the first reset.

Each test takes under 0.2 s on its own. The runs above take 0.9 s, 0.8 s and 1.3 s, within the 40 s limit.

Two things are seen from the ports only indirectly. That the return of the second part waits in the buffer behind the second
line is inferred from the timing, since the unit loads a read with its tag 21 cycles after taking it (seed 1). The other tests
drive ``rst_n`` at any falling edge of ``clk``, and only ``axi_ready_in_reset`` keeps to ``ctl_clk`` rising edges.

The tests run at 16 lanes only, as every sign-off run does, so the 12-lane build is not simulated with them.

Bad inputs
----------

``eco/port_acceptance/selftest.sh`` (``make eco3-test-selftest``) builds the bench three times in Verilator, side by side: on
release 1.2's RTL with this change's testbench part, on the patched sources, and on the patched sources with
``selftest.patch``, whose plusarg ``+bad_input=N`` selects a wrong version of the judgement. Bad input 1 judges a return
against the allocated tags, leaving out the read in the request register, so that a tag stays live from its load until its
return leaves the buffer. Bad input 2 judges a return that moves from the skid to the head register again at that move. Bad input 3
drops and raises ``rst_n`` in ``axi_ready_in_reset`` after the ``clk`` edge between two ``ctl_clk`` edges. Each must fail
with the message given, and the patched sources must pass the four tests. It takes about 45 s with ``CI_THREADS=6``. Its
run on the sources of commit ``d642b5f`` ended with 0 of 11 wrong:

.. list-table::
   :header-rows: 1

   * - bad input
     - test
     - first failure
   * - release 1.2's RTL
     - ``stray_return_tags``
     - cycle 175: read of line f12ce43c accepted with tag 40 while the read of line f12ce439 with the same tag, accepted at
       cycle 172, has not returned
   * - release 1.2's RTL
     - ``stray_return_random``
     - cycle 372: read of line f12cf59c accepted with tag 41 while the read of line 62584f3b with the same tag, accepted at
       cycle 369, has not returned
   * - release 1.2's RTL
     - ``axi_ready_in_reset``
     - cycle 32: write address accepted while rst_n holds the unit in reset
   * - 1, judged against the allocated tags
     - ``stray_return_repeated``
     - cycle 224: read of line 6255a296 accepted with tag 00 while the read of line aa628408 with the same tag, accepted at
       cycle 221, has not returned
   * - 1
     - ``stray_return_random``
     - cycle 529: read of line 62584b19 accepted with tag 05 while the read of line 62584f49 with the same tag, accepted at
       cycle 516, has not returned
   * - 2, judged again when it leaves the skid
     - ``stray_return_tags``
     - cycle 708: tile 2d7410 footprint 1 index 0 id 16 (sent at cycle 638) returned wrong data
   * - 3, ``rst_n`` changed after the ``clk`` edge between two ``ctl_clk`` edges
     - ``axi_ready_in_reset``
     - cycle 30: rst_n changed in the second clk cycle of a ctl_clk cycle
