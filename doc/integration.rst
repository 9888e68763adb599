Integration notes
=================

``dirc_pid`` is a hard block with its own clock trees, power grid and scan
chains. The chip places four copies, one per bar-box group. This page gives
what you need to place, connect and time a copy. The ports and registers are in
the interface description.

Views
-----

``make views`` writes the hand-off views under ``build/views``.

==================  =======================================================================================
file                content
==================  =======================================================================================
``dirc_pid.gds``    layout, with the SRAM and standard-cell layouts merged
``dirc_pid.lef``    abstract with pins and obstructions
``dirc_pid_*.lib``  timing views (slow and fast), each written in a session with only its own corner loaded
``dirc_pid.v``      final netlist, with scan chains
``dirc_pid.spef``   parasitics of the final layout
``dirc_pid.sdc``    the block's constraints (modes ``func`` and ``shift``)
==================  =======================================================================================

Pins and placement
------------------

The hit and track buses and ``core_clk`` enter on the west edge, with
``core_clk`` at its middle. The PID word leaves on the east edge. The register
port, ``cfg_clk``, ``cfg_rst_n`` and the test ports are on the south edge.
Place the block so that the hit and track sources lie to its west and the
trigger logic to its east. Signal pins are on Metal2 to Metal4, and no signal
of the block uses TopMetal2.

Power
-----

The block's supply pins are its TopMetal1 stripes (``VDD`` and ``VSS``), which
run north to south across the whole core. Cross them with TopMetal2 straps of
the chip grid, east to west, at a pitch of 100 um, and connect every crossing.
The static IR drop inside the block is at most 3% of the supply from those
crossings to any cell or SRAM pin. The chip's own drop from the bumps to the
straps adds to it, so the chip grid must hold its part of the supply budget
with this 3% set aside.

Clocks and resets
-----------------

============  =========  ==============================================================
clock         period     notes
============  =========  ==============================================================
``core_clk``  8.333 ns   three times the 40 MHz bunch clock, from the chip's clock tree
``cfg_clk``   33.333 ns  register-port clock, asynchronous to ``core_clk``
============  =========  ==============================================================

Each clock has one tree inside the block. The block's timing views include the
insertion delay, so balance the chip tree to the block's clock pins with the
latency that the views give. Both resets are asserted asynchronously and must
stay low for at least 400 ns. They are synchronized inside the block.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the block's port
registers. Every input has its own register next to its pin, and every output
leaves a register with no logic after it.

===================  ========  ============================
ports                budget    outside delay allowed
===================  ========  ============================
``hit_*``            core_clk  3.3 ns input delay
``trk_*``            core_clk  4.2 ns input delay
``pid_*``            core_clk  3.75 ns output delay
``reg_*``            cfg_clk   15 ns input and output delay
every port in shift  25 MHz    10 ns input and output delay
===================  ========  ============================

Every input is characterized with an ``sg13g2_buf_4`` driver and every output
with a 20 fF load.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional mode. In scan shift, set
both high and run both clocks at 25 MHz. There are 16 chains: ``scan_in[i]`` to
``scan_out[i]``, with chains 0 to 14 clocked by ``core_clk`` and chain 15 by
``cfg_clk``. Chains are ordered by location and hold at most about 700 flops
each. ``test_mode`` bypasses the reset synchronizers, so the tester drives the
resets from the pins. The SRAMs' built-in self-test pins are tied inactive
inside the block.
