DIRC PID engine integration
===========================

``dirc_pid`` is a hard block for IHP SG13G2 with its clock trees, power grid
and scan chains inside. It is one flat level. Its core runs at 120 MHz on
``core_clk`` and its register port at 30 MHz on ``cfg_clk``. The chip places
four copies, one per bar-box group, and you connect, clock, reset and test each
copy separately. The ports and registers are specified in the interface
description (DIRC PID engine interface), and the design itself in the
specification (DIRC PID engine).

The block is signed off as release 1.5 (run 027: ``make signoff`` in a
clean checkout, with antenna diodes at the SRAM pins and at the gates that
the SRAMs drive). Release 1.4 (run 026), release 1.3 (run 023) and release
1.2 (run 020) were signed off before it; release 1.1 (runs 015 and 016) had no
decap cells. The checks that are left to the
chip are listed at the end of this page. Figures measured on a layout
name their run, as listed in the run table (Runs).

Outline and placement
---------------------

The block is a rectangle of 2,648.64 by 1,664.46 um (4.409 mm2, run 015), with
its long side west to east. Its cells and SRAMs stay at least 10.08 um inside
the outline, and its pins lie on the outline itself. That margin serves as the
block's halo, so your cells and wires can come up to the outline. Leave room
outside the west, east and south edges to fan out the buses. The north edge
has no pins.

==============  ===================================================  ==========================================
layer           use inside the block                                 use over the block
==============  ===================================================  ==========================================
Metal1          standard-cell rails                                  not available to you
Metal2, Metal3  signal routing and the pins                          not available to you
Metal4, Metal5  signal routing, and Metal5 supply stripes on SRAMs   not available to you
TopMetal1       supply stripes, which are the supply pins            reached by vias from your TopMetal2 straps
TopMetal2       left empty                                           your supply straps and wiring
==============  ===================================================  ==========================================

Inside the block the eight SRAMs stand in two columns, with hard halos of one
row (3.78 um) and soft keep-outs of 18.9 um at their pin edges. None of these
reaches the outline.

Orientation
~~~~~~~~~~~

Place copies in R0, MX, MY or R180 only. In these four the pins on Metal2 and
Metal3 and the supply stripes on TopMetal1 keep their layers' preferred
directions, which a rotated copy would lose. R0 and MX keep the data flow west
to east, with the hit and track sources to the west and the trigger logic to
the east.

=============  ======================================================================================================================
orientation    what changes against R0
=============  ======================================================================================================================
MX             the south pins lie on the north edge, and the north-to-south order of the west and east pins is reversed
MY             the hit and track buses and ``core_clk`` lie on the east edge, the PID word on the west edge, and the west-to-east order of the south pins is reversed
R180           both of the above
=============  ======================================================================================================================

Mirroring changes no wire inside the block, so the netlist, the parasitics and
the timing views are the same for all copies. The supply stripes run north to
south in all four orientations, so your TopMetal2 straps always cross them.

Every pin lies on the block's routing grid of 0.48 um in x (Metal2) and
0.42 um in y (Metal3), counted from the lower-left corner of the outline, and
the outline's width and height are whole multiples of these pitches. A
mirrored copy therefore keeps its pins on track when the lower-left corner of
its placed outline lies on your Metal2 and Metal3 tracks.

Pins
----

Each pin is a rectangle on the outline, 1.0 um deep and 0.2 um wide. The west
and east pins are on Metal3 and the south pins on Metal2. Pins stand eight
tracks apart, which is 3.36 um on Metal3 and 3.84 um on Metal2, and the bits
of a bus follow in index order. The tables give the place of each pin along
its edge as the flow's pin placement sets it. These offsets do not change with
the outline, and the LEF view gives the coordinates.

The west edge holds 180 pins, the east edge 65 and the south edge 119.

West edge
~~~~~~~~~

``core_clk`` is at the middle of the edge. Offsets are counted from it,
positive to the north. Note that the track bus is split. Its bits 0 to 37 lie
at the north end, above ``trk_valid``, and bits 38 to 127 below the clock.

====================  ==================================  =======
offset (um)           pins, south to north                layer
====================  ==================================  =======
-302.40 to -3.36      ``trk_data[38]`` to ``[127]``       Metal3
0                     ``core_clk``                        Metal3
+3.36                 ``hit_valid``                       Metal3
+6.72 to +164.64      ``hit_data[0]`` to ``[47]``         Metal3
+168.00               ``core_rst_n``                      Metal3
+171.36               ``trk_valid``                       Metal3
+174.72 to +299.04    ``trk_data[0]`` to ``[37]``         Metal3
====================  ==================================  =======

East edge
~~~~~~~~~

The PID word is centred on the middle of the edge, at the height of
``core_clk``. Offsets are counted from the middle, positive to the north.

====================  ==================================  =======
offset (um)           pins, south to north                layer
====================  ==================================  =======
-107.52               ``pid_valid``                       Metal3
-104.16 to +107.52    ``pid_data[0]`` to ``[63]``         Metal3
====================  ==================================  =======

South edge
~~~~~~~~~~

The south pins form one row, centred under the central column between the
table SRAMs and the histogram SRAMs, where the register-port logic is placed.
Offsets are counted from ``reg_req``, positive to the east.

====================  ==================================  =======
offset (um)           pins, west to east                  layer
====================  ==================================  =======
0                     ``reg_req``                         Metal2
3.84                  ``reg_we``                          Metal2
7.68 to 65.28         ``reg_addr[0]`` to ``[15]``         Metal2
69.12 to 188.16       ``reg_wdata[0]`` to ``[31]``        Metal2
192.00                ``cfg_rst_n``                       Metal2
195.84                ``cfg_clk``                         Metal2
199.68                ``reg_ack``                         Metal2
203.52 to 322.56      ``reg_rdata[0]`` to ``[31]``        Metal2
326.40                ``scan_en``                         Metal2
330.24                ``test_mode``                       Metal2
334.08 to 391.68      ``scan_in[0]`` to ``[15]``          Metal2
395.52 to 453.12      ``scan_out[0]`` to ``[15]``         Metal2
====================  ==================================  =======

Power
-----

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, which
run north to south over the whole core. They are 2.2 um wide, and each net
repeats every 75.6 um, with the two nets alternating 37.8 um apart. Inside the
block, Metal1 rails feed the cells and Metal5 stripes (2.0 um wide, every
20 um) feed the SRAMs' supply pins.

Feed each copy from TopMetal2 straps of the chip grid that run west to east
across it, one strap per net at a pitch of 100 um, with the ``VSS`` straps
halfway between the ``VDD`` straps. Connect each crossing of a strap with a
stripe of the same net.

The static IR drop inside the block must stay within 3% of the supply on each
rail, counted from the strap crossings to the cell and SRAM pins. Run 020
(release 1.2) measured 0.70% on ``VSS`` and 0.63% on ``VDD`` at full-load power, fed at the
chip strap crossings of each net, with
the ``VDD`` straps from 50 um above the core's south edge. The analysis takes
each crossing as an ideal source. The chip's drop from its bumps to the
crossings therefore comes on top of the block's, and your grid must keep it
within the chip's share of the supply budget.

The power of one copy in run 020 (release 1.2), from sign-off's power check on the
testbench's workloads at the typical corner, is as follows.

========================================  ==============  ===========
workload                                  standard cells  whole block
========================================  ==============  ===========
full load, one hit per cycle              66.33 mW        127.86 mW
idle, configured with no traffic          9.00 mW         9.00 mW
25% hit occupancy, one hit in 4 cycles    24.94 mW        28.96 mW
========================================  ==============  ===========

The SRAMs take 61.53 mW at full load (an estimate from the kit's Liberty
views) and the clock trees 19.06 mW (run 020).
``make views`` writes one report per workload next to the views.

Release 1.1 holds plain filler cells only. From release 1.2 on, the
signed-off database holds 2.7 nF of the kit's decap cells (``sg13g2_decap_8``
and ``sg13g2_decap_4``, 84,010 cells in run 020), placed before detailed
routing where the grid analysis reads the most drop. That budget holds the droop from the charge of the
clock tree and the registers at each rising edge (271 pF at full load) to
about 7% of the supply, together with the quiet nets' capacitance. It does
not cover the SRAMs, whose charge is drawn inside the macros, nor the
package: your supply must hold the chip's tolerance, and the package and
chip decoupling must cover the current step from idle to full load. The
decap leakage (about 60 uW at the typical corner) is given apart in each
power report.

Clocks
------

============  ============  ===================  =================  ==============================================================
clock         pin           functional period    scan shift period  domain
============  ============  ===================  =================  ==============================================================
``core_clk``  west, middle  8.333 ns (120 MHz)   40 ns (25 MHz)     hits, tracks, lanes, banks, PID word, configuration registers
``cfg_clk``   south         33.333 ns (30 MHz)   40 ns (25 MHz)     register-port pins and holding registers
============  ============  ===================  =================  ==============================================================

The two clocks are asynchronous to each other, so you can drive ``cfg_clk``
from any source. Outside a reset, you can stop ``cfg_clk`` between register
transfers, and ``core_clk`` while the engine is idle and no transfer is in
progress. Each clock has one tree inside the block, with clock gates
(``sg13g2_slgcp_1``) whose test enable is ``scan_en``. The block's timing views
carry each tree's insertion delay. Balance your tree so that it reaches the
block's clock pin earlier than your registers by that delay at each corner,
because the port budgets count from the mean clock arrival at the block's
registers.

Insertion delay
~~~~~~~~~~~~~~~

The mean clock arrival at the block's registers, from sign-off's clock
check of run 027 (the mean that its port-register skew counts from), is as
follows. The timing views carry the latency of the same database.

============  =======  =========
clock         corner   mean (ns)
============  =======  =========
``core_clk``  slow     2.385
``core_clk``  typical  1.500
``core_clk``  fast     1.004
``cfg_clk``   slow     0.713
``cfg_clk``   typical  0.446
``cfg_clk``   fast     0.295
============  =======  =========

Inside the block the ``core_clk`` registers spread from 1.54 to 2.92 ns at
the slow corner (5% to 95% within 2.05 to 2.73 ns, run 027, the project's
clock check on the flow's parasitics). The SRAM clock pins are tapped about
0.9 ns ahead of the registers' mean on purpose (0.32 to 1.05 ns in run 027,
the same check). The spread lies inside the block and does not
concern your tree. The port registers lie within 0.5 ns of the mean at every
corner (0.382 ns worst, ``u_config.g_counter[0].value[9]`` at the slow
corner, run 027, release 1.5; 0.398 ns in release 1.4).

Port timing
-----------

The block was closed against the budgets below, in the modes ``func`` and
``shift``. Each budget is the delay outside the block, counted from the
``core_clk`` or ``cfg_clk`` edge at the block register whose clock arrives
nearest the mean, at each corner. Keep your paths within these budgets so that
both sides meet. Every minimum delay is 0. Your inputs must therefore hold
until that clock edge, and the block's outputs change only after it.

=======================================================================  ========  ==========  ===========
ports                                                                    clock     input (ns)  output (ns)
=======================================================================  ========  ==========  ===========
``hit_valid``, ``hit_data``                                              core_clk  3.3         --
``trk_valid``, ``trk_data``                                              core_clk  4.2         --
``pid_valid``, ``pid_data``                                              core_clk  --          3.75
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[14]``   core_clk  3.3         --
``scan_out[0]`` to ``[14]``                                              core_clk  --          3.75
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``                     cfg_clk   15.0        --
``reg_ack``, ``reg_rdata``                                               cfg_clk   --          15.0
``cfg_rst_n``, ``scan_in[15]``                                           cfg_clk   3.3         --
``scan_out[15]``                                                         cfg_clk   --          3.75
=======================================================================  ========  ==========  ===========

The table is the mode ``func``, in which ``scan_en`` and ``test_mode`` are held
at 0. In the mode ``shift`` both clocks run at 40 ns, ``scan_en`` and
``test_mode`` are held at 1, and every port has 10.0 ns of input or output
delay against the clock of its row.

==========================  ==================================================
assumption                  value, both modes
==========================  ==================================================
driver of every input       ``sg13g2_buf_4`` (pin X)
load on every output        20 fF
``core_clk`` uncertainty    0.25 ns setup, 0.05 ns hold
``cfg_clk`` uncertainty     1.0 ns setup, 0.05 ns hold
on-chip variation           cell and net delays 0.95 early, 1.05 late
==========================  ==================================================

The timing views are written from constraints without the driver, so your
timing reads each port with its real slew and load. Still drive each input at
least as strongly as an ``sg13g2_buf_4`` and load each output with at most
20 fF, because the block's slew and capacitance checks were made with these
assumptions. Each port has a buffer at its pin (run 015).

Paths between the two clocks inside the block are bounded to 8.333 ns in
``func`` and 40 ns in ``shift`` and are not checked for hold, because they pass
synchronizers. You need no constraint between the clocks beyond declaring
them asynchronous.

In ``func`` the resets can change at any time, since their synchronizers take
them. In ``shift``, ``test_mode`` carries them straight to the registers, so
drive them within the budget of that mode.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its clock
domain. Hold each low for at least 400 ns, and for at least 12 ``cfg_clk``
cycles when ``cfg_clk`` runs slower than 30 MHz (specification, section
Resets). Keep both clocks running while a reset is low, because part of the
core resets synchronously and each domain learns of the other's reset through
a synchronizer.

==============  ============  ======================================================================================
reset           domain        released
==============  ============  ======================================================================================
``core_rst_n``  ``core_clk``  after the second ``core_clk`` edge, and the retimed part two edges later
``cfg_rst_n``   ``cfg_clk``   after the second ``cfg_clk`` edge
==============  ============  ======================================================================================

Both resets take effect at once when they fall, except for the parts of each
domain that reset synchronously. The retimed part of the core takes a retimed
copy of the synchronized core reset, so it is reset within four ``core_clk``
edges after ``core_rst_n`` falls and released two edges after the rest. It holds
every register that drives a table SRAM pin, the configuration write path, and
the configuration port's request synchronizers and request edge detector. A
second part holds the input valid bits, the slot states and the held command,
which decide the table reads and writes. It is reset at the first
``core_clk`` edge after ``core_rst_n`` falls and released with the rest. In
the register port, the registers that decide when the holding registers load
are reset at the first ``cfg_clk`` edge after ``cfg_rst_n`` falls, and the
holding registers' clock gate is closed while ``cfg_rst_n`` is low. A reset
edge therefore changes no input of a table SRAM's pin registers or of the
holding registers between clock edges, and cannot cut into a table write or a
load of the holding registers.

``core_rst_n`` alone
  Every slot becomes free and the queues empty. The histograms read as zero,
  and the window counts, counters, status flags and held command clear. The
  configuration registers return to their reset values, while the tables keep
  their contents. ``pid_valid`` stays low, and the hit and track buses are
  sampled again from the third rising edge of ``core_clk`` after
  ``core_rst_n`` rises. A table write that is in progress when the reset falls
  either completes with its full address and data or does not take place. A
  register transfer in progress is not executed. Once the core is out of
  reset, the port acknowledges that request once, with ``reg_rdata`` zero, and
  sets ``aborted`` in ``PORT_STATUS``. A request that arrives during the reset
  waits, with no acknowledge, until the core is out of reset, unless it rises
  before the first ``cfg_clk`` edge after ``core_rst_n`` falls. The port can
  then take it as cut by the reset (interface description, section Resets and
  the register port). An acknowledge
  can still rise up to three ``cfg_clk`` edges after ``core_rst_n`` falls,
  for a transfer that the core finished before its reset.

``cfg_rst_n`` alone
  ``reg_ack`` and ``reg_rdata`` go low at once, and the port forgets the
  transfer in progress. The core finishes an access that it has already
  started, so the target keeps either its old value or exactly the written
  one. Hit processing is not disturbed. The port takes a new request from the
  third ``cfg_clk`` edge after ``cfg_rst_n`` rises.

Both resets
  The register port behaves as for ``cfg_rst_n``, and the core state is reset
  as for ``core_rst_n``.

The register-port cases are specified in the interface description, section
Resets and the register port. ``test_mode`` bypasses both synchronizers, so
the tester drives the resets straight from the pins.

Scan
----

Every flip-flop is a scan flop. Each copy has 16 chains, separate per clock
domain, from ``scan_in[i]`` to ``scan_out[i]``.

=============  ============  =========================================  ==================
chains         clock         ports                                      flops (run 015)
=============  ============  =========================================  ==================
0 to 13        ``core_clk``  ``scan_in[0..13]``, ``scan_out[0..13]``    658 each
14             ``core_clk``  ``scan_in[14]``, ``scan_out[14]``          651
15             ``cfg_clk``   ``scan_in[15]``, ``scan_out[15]``          94
=============  ============  =========================================  ==================

The chains are stitched after global placement. The ``core_clk`` flops are cut
into 15 chains of equal length, rounded up (658 in run 015), and chain 14 takes
the rest. Another layout can give slightly different lengths, which the final
netlist shows. Each chain snakes north and south through a vertical strip of
the core, so both of its ends lie near the south edge. A synchronizer's first
stage is always followed in its chain by its second stage.

================  ==============  =================================================
pin               ``func``        ``shift``
================  ==============  =================================================
``scan_en``       0               1, also the clock gates' test enable
``test_mode``     0               1, bypasses the reset synchronizers
``core_rst_n``    as required     1
``cfg_rst_n``     as required     1
``core_clk``      120 MHz         25 MHz
``cfg_clk``       30 MHz          25 MHz
================  ==============  =================================================

The shift of all 16 chains was simulated on the routed netlist of run 015. The
SRAMs are not in the chains, and their built-in self-test pins are tied
inactive inside the block.

Reading the counters
--------------------

The seven counters (``OPEN_REFUSED``, ``HIT_REFUSED``, ``CLOSE_REFUSED`` and
``DROPPED`` 0 to 3) count on while you read them. From release 1.3, read a
counter and write the value read back to the same address: the write
subtracts that value, so the events that arrive between the read and the
write, and those of the write's own cycle, stay in the counter for the next
read. The values read then add up to every event, as long as no counter
reaches 65,535 between two reads. To empty a counter, write 0xFFFF; the
events of that write's cycle remain.

In release 1.2 and earlier a write of any value clears the counter, and the
events between the read and the write, which take several ``cfg_clk``
periods through the port's handshake and synchronizers, are lost with those
of the clearing cycle. Software that writes 0 to clear a counter must write
0xFFFF from release 1.3 on, since a write of 0 then leaves the counter
unchanged.

Release 1.3 is an ECO on release 1.2's database. The block has no spare
cells, so the change uses new cells in the base layers and new wiring: every
mask changes. The outline, pins and clock tree stay as in release 1.2, and so
does the placement of the other cells, except for decap cells beside the
counters that make room for the new ones.

Views
-----

``make views`` writes the hand-off views under ``build/views``, from the
hand-off database named in the project overview, section Status. This page
quotes no figure from them.

=================  ==========  ===========================================================================================
view               format      content
=================  ==========  ===========================================================================================
layout             GDS         the block, with the SRAM and standard-cell layouts merged
abstract           LEF         outline, pins with their antenna areas, obstructions and the TopMetal1 supply pins
timing, slow       Liberty     corner slow_1p08V_125C, written with only this corner loaded
timing, typical    Liberty     corner typ_1p20V_25C, written with only this corner loaded
timing, fast       Liberty     corner fast_1p32V_m40C, written with only this corner loaded
netlist            Verilog     final netlist, with the scan chains, clock trees and port buffers
parasitics         SPEF        one file per corner, from sign-off's extraction
constraints        SDC         standalone constraints of the modes ``func`` and ``shift``, one file each
power              report      full load, idle and 25% hit occupancy, one report each
=================  ==========  ===========================================================================================

The abstract gives each signal pin the antenna areas of the block's side of
its net, by layer: the gate area of the cell inputs on it
(``ANTENNAGATEAREA``), the diffusion area of its driver and of any antenna
diode on it (``ANTENNADIFFAREA``), both from the kit's cell views, and the
top area of the block's own wiring (``ANTENNAPARTIALMETALAREA``), from the
routed wires. Your antenna check and repair can then count the gate behind
each input pin, usually one port buffer, and the diffusion behind each
output pin. The 22 inputs that no gate reads, ``hit_data[47:29]`` and
``trk_data[127:125]``, carry no gate area. The views check compares the gate
and diffusion areas with the kit's cell views; it does not compare the wire
areas.

The timing views are written from constraints without ``set_driving_cell``,
so that no driver's delay is counted into their arcs. Each is written in a
separate session, because a session with several corners loaded gives the
fast view the slow corner's clock-to-output delays.

Open items and checks left to the chip
--------------------------------------

These items were not checked at the block's level. Every sign-off item
was met in runs 015 and 016, which left nothing in the sign-off pending list.

==============================  =======  =============================================================================================
item                            run      state
==============================  =======  =============================================================================================
SRAM contents                   run 015  the kit's black boxes in LVS and extraction, so their insides were not checked
DRC                             run 015  the kit's deck is clean; density is not checked
density and metal fill          run 015  not checked and not inserted, so both are left to the chip. The free sites of release 1.1 hold plain filler cells; from release 1.2 on they hold decap cells as well.
IR drop                         run 015  static drop only, with the straps placed as in section Power. Other strap positions at the same pitch were not analyzed.
scan capture                    --       not a timed mode. Only shift is constrained and simulated.
SRAM self-test                  --       not available, because the self-test pins are tied inactive
==============================  =======  =============================================================================================
