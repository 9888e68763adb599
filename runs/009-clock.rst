Run 009: clock tree probes
==========================

Run 007's ``core_clk`` tree, ``sg13g2_buf_4`` every 100 um from the west pin,
gave 4.96 ns of insertion, 1.66 ns of skew and 277 ps of clock-pin slew. This
run built the tree again and again on one placed database, each time with the
tree builder alone (``clock_tree_synthesis`` and the post-tree steps, no
timing repair), and measured it with estimated wires at the slow corner.
The placed database was that of commit 6a9ce9f before the frozen outline was
restored (2,650.6 by 1,655.6 um core, slow and fast corners only), so the
figures compare the trees with each other, not with the routed runs. Power
is OpenSTA's ``report_power`` at the typical corner for the tree buffers above
the clock gates, which switch at idle, with every clock toggling.

Trees
-----

=====================================================  ==========  ===========  =========  ========  ==========  ===========
tree                                                   insertion   arrivals     slowest    setup     setup TNS   above the
                                                       mean (ns)   min to max   pin (ns)   WNS (ns)  (ns)        gates (mW)
=====================================================  ==========  ===========  =========  ========  ==========  ===========
``buf_4`` every 100 um (run 007's)                     5.14        4.33-5.65    0.322      -2.36     -288        6.37
``buf_16`` trunk and levels every 250 um               2.95        2.51-3.18    0.104      -0.68     -36         10.24
as above, leaves sized to their slew                   2.96        2.48-3.31    0.151      -0.76     -33         9.20
``buf_16`` trunk, ``buf_4`` levels and delay buffers   3.72        2.79-4.38    0.256      -1.27     -309        7.15
``buf_16`` trunk, ``buf_8`` levels, leaves sized       3.10        2.44-3.50    0.151      -0.67     -48         8.08
as above, one tree (``-no_insertion_delay``)           2.48        1.68-2.89    0.151      -0.65     -45         5.30
=====================================================  ==========  ===========  =========  ========  ==========  ===========

The WNS and TNS rows after the first come from the constraints read again on
the built tree; the first row's were read on the ideal clocks' budgets and
are not comparable. The worst setup paths of every tree end at the queue
entry-counter clock-gate enables.

The tree builder builds the 426 gate clock pins and the 418 ungated registers
as two trees (``core_clk`` and ``core_clk_regs``) and balances them, and the
gated subtrees of different depths, with delay buffers ahead of the gates:
180 ``sg13g2_buf_8`` with ``buf_8`` levels. Those take 2.68 mW, and the
separate ungated tree 2.90 mW, of which 64 ``sg13g2_buf_16`` take 2.12 mW.
With ``-no_insertion_delay`` the builder makes one tree for both and no delay
buffers. The ungated registers then arrive with the gates' clock pins, about
0.5 ns before the gated registers.

Other attempts, on the same database:

- delay buffers made ``sg13g2_buf_4`` (the smallest that meets the slew):
  arrivals 2.37 to 3.88 ns, TNS -305 ns;
- delay buffers removed and each gate's balancing delay put below it as a
  chain of ``sg13g2_buf_2`` (2,270 cells): the gated groups met within 3.00 to
  3.16 ns, but a gate is then clocked up to 2.2 ns ahead of its registers, and
  the entry-counter gate enables missed by 1.30 ns. Moving chain cells above
  the gates where an enable failed took 950 cells above 211 gates, and the
  tree above the gates then drew 9.28 mW;
- a subtree of the same depth under every gate (the gate, ``sg13g2_buf_8``,
  leaf clusters of 8 by bisection) with the builder on the root nets only:
  11 delay buffers, but arrivals 2.13 to 4.17 ns and 29 clock pins over
  0.22 ns.

Flow run on the frozen outline
------------------------------

The ``buf_16`` trunk with ``buf_8`` levels (commit 79e9dc5) was then run
through the flow from the placed database of the frozen outline, with
repair at the slow, typical and fast corners. Its first clock-tree stage
tapped the SRAMs of tables 0, 1 and 2 from buffers below the lanes' clock
gates, which would have gated the tables' clocks, and left
``clknet_0_u_readout.pid_clk`` and ``clknet_0_u_input.h7_clk`` with 16 loads
each. The taps were restricted to the ungated tree and the split of clock
nets over the fanout limit was added. The second stage ended at setup
-0.16 ns and hold +0.05 ns after repair, and the run was stopped during
detailed routing, once a review of the tree (finding R14 in the design
review) put its idle ratio at about 16.8%.

The tree that the flow keeps is the last row of the table, with the ungated
port registers delayed to the gated mean and the SRAM clock pins tapped
0.9 ns ahead of the registers (run 010). On the same placed database those
two steps took 25 cells and left the 267 port registers within 0.14 ns of
the mean (setup TNS -45 ns before repair).

Not checked here: routed wires, the typical and fast corners, and power from
the testbench's activity. Those come from run 010.
