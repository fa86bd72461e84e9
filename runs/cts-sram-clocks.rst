SRAM clock pins on the register tree
====================================

The SRAM clock pins are taken off the sample clock net before the tree is
built, so that the tree builder does not give them a macro tree of their
own, and are hung on the register tree afterwards. Three ways of hanging
them were tried on the same placed design (38,679 cells from synthesis,
the sample clock trunk at the butterfly engine), each judged by the clock
slew report of the stage at the slow corner against the 0.75 ns clock
limit.

The first put each pin straight on the leaf net of the registers that
capture its read data. Those registers are spread along the macro's long
edge, so the leaf buffer (``clkbuf_4``) drove a wire of several hundred
micrometres into the pin::

    u_xspec_0.u_macro/clk1                  0.75    2.05   -1.30 (VIOLATED)
    u_zoom_3.u_macro/clk1                   0.75    1.67   -0.92 (VIOLATED)

The second put a buffer beside each pin, driven from the net above the
leaf. The long wire then loaded that branch net, and every leaf buffer on
it saw the slow edge::

    clkbuf_leaf_207_samp_clk_trunk7120/A    0.75    1.43   -0.68 (VIOLATED)

Taking the leaf nearest to the pin among the wrapper's registers (third
try) brought the worst down to 1.17 ns, and ``repair_clock_tree`` did not
remove it. The pin is now driven through two buffers from two stages above
that leaf: a ``clkbuf_16`` beside the branch buffer drives the long wire,
and a ``clkbuf_4`` stands 30 um outside the pin's edge. The pin sees as
many stages as the registers, and no clock pin breaks the limit.

.. list-table::
   :header-rows: 1

   * - Hanging
     - Worst clock-pin slew, ss
     - Setup WNS after repair
     - Hold WNS after repair
   * - Leaf net
     - 2.05 ns
     - +0.527 ns
     - +0.033 ns
   * - Buffer from the branch net
     - 1.43 ns
     - +1.013 ns
     - +0.033 ns
   * - Nearest leaf's branch net
     - 1.17 ns
     - +0.683 ns
     - +0.033 ns
   * - Two buffers, two stages up
     - within the limit
     - +1.109 ns
     - +0.033 ns

On the next netlist (35,651 cells from synthesis) the tree report of
``make cts`` gives these arrivals, on placement estimates::

    corner ss_100C_1v60
    clock        sinks    min_ns   mean_ns    max_ns spread_ns
    samp_clk     10177     4.344     4.774     5.034     0.690
    fab_clk        103     1.528     1.547     1.562     0.034
    worst SRAM offset -0.520 ns

    corner ff_n40C_1v95
    samp_clk     10177     1.750     1.890     2.025     0.274
    fab_clk        103     0.569     0.577     0.588     0.019
    worst SRAM offset -0.203 ns

The SRAM pins arrive up to 0.52 ns before the mean of their capture
registers at ss (``u_xspec_1.u_macro/clk1``), because the new buffers are
lightly loaded. An early SRAM clock gives its read data more of the half
cycle and costs the address and data paths into the macro the same
amount, and both still meet at sign-off. Picking the source net by its
arrival rather than by its level would narrow the offset, and is not
done yet. The spread of the sample clock includes the branches behind
the clock gates, which the tree builder balances only coarsely.
