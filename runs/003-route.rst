Run 003: clock tree, global and detailed route
==============================================

The flow continued from the placed database of run 002 (``make final
NUM_CORES=8``, flow scripts of commit 8aac719).

Clock tree and the flow's own mode
----------------------------------

The first attempt stopped in the repair after the clock tree, which reported::

  [INFO RSZ-0094] Found 528 endpoints with setup violations.
     0* | ... |   -2.369 |     -193.7 |     -281.8 |    528 | u_reg_port.reg_rdata\[21\]$_DFF_PN0_/SCE

The endpoints were scan-enable pins and, through the reset bypass of
``test_mode``, the asynchronous resets. The flow runs one SDC with
``scan_en`` and ``test_mode`` left free, so that shift paths get hold repair,
and in that mode these pins carried the 120 MHz port budget into every flop.
Sign-off never times them so: mode ``func`` holds them by case analysis and
mode ``shift`` runs at 25 MHz. The run was stopped, and the post-tree hook now
drops setup checks from ``scan_en``, ``test_mode`` and the reset pins in the
flow's mode only, keeping their hold checks.

==============================  ==================  ==================
figure                          first attempt       second attempt
==============================  ==================  ==================
setup endpoints before repair   528                 341
WNS before repair               -2.369 ns           -1.018 ns
WNS after repair                stopped             -0.009 ns
hold after repair               --                  +0.050 ns (1,479 buffers)
==============================  ==================  ==================

The remaining -0.009 ns is a clock-gate enable in the queue of bank pi. The
clock tree of ``core_clk`` reaches 9,863 register and 12 SRAM clock pins with a
mean insertion delay of 3.73 ns and a spread of 0.75 ns (late arrivals at the
slow corner, placement parasitics), and ``cfg_clk`` reaches 94 registers with
1.00 ns and 0.06 ns.

Global route
------------

Global routing finished with no overflow::

  Metal2          617707        247531           40.07%             0 /  0 /  0
  Metal3          726668        398570           54.85%             0 /  0 /  0
  Metal4          620806         86695           13.96%             0 /  0 /  0
  Metal5          722271        178727           24.75%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8421249 um

With global-route parasitics the worst setup path fell to -2.19 ns over 495
endpoints, in the dot-product stages of the lanes (``u_lane2.a_dot_mid``),
which cross the west channels. Repair took it to +0.002 ns and hold to
+0.050 ns with 491 more buffers, and 29 antenna diodes were inserted.

Detailed route
--------------

The first detailed route did not converge. Its first pass took 26:42 on eight
threads and ended with 47,985 violations, most of them on Metal2::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0  10883      0    538      0     75      0     55
  Recheck            123      0   6707      0   4453      0   1699      0   1685
  Short                0    126  16584    140   4642      9    141      4    104

Global routing had reserved a flat 30% of every layer, which let it fill
Metal2 to 40% and Metal3 to 55% while Metal4 carried 14%. Metal2 is also the
layer of the cells' pins, so the detailed router had no room for pin access.
The run was stopped in its second pass.

The fix is to reserve 65% of Metal2, 50% of Metal3 and 15% above in global
routing, so that vertical wiring moves to Metal4. The flow sets the reserves at
the floorplan, where the placer reads them too, so the placer keeps its flat
30% (``flow/place_routing.tcl``) and the router gets its own reserves in a
hook that runs just before it (``flow/global_route.tcl``). A first rerun from
the clock-tree database still read the old flat reserve, because the script
had not been rewritten, and gave exactly the same demand on every layer
(Metal2 247,531, Metal3 398,570). It decided nothing and was stopped.

With the reserves in place, global routing from the same clock-tree database
again finished with no overflow, and moved about a third of the Metal2 demand
to Metal4 and Metal5::

  Metal2          304177        164363           54.04%             0 /  0 /  0
  Metal3          530377        313613           59.13%             0 /  0 /  0
  Metal4          752115        167818           22.31%             0 /  0 /  0
  Metal5          907191        273075           30.10%             0 /  0 /  0

========  ==================  ==================
layer     demand, flat 30%    demand, per layer
========  ==================  ==================
Metal2    247,531             164,363
Metal3    398,570             313,613
Metal4    86,695              167,818
Metal5    178,727             273,075
========  ==================  ==================

The wire length rose from 8.42 to 8.51 m, and setup before repair read
-1.73 ns over 802 endpoints (against -2.19 ns over 495), again in the lane
dot-product stages. Its timing repair and detailed route were still running when this record was
written, so whether the first detailed pass now converges is not known.

Not checked in this run: sign-off timing on extracted parasitics, DRC, LVS, IR
drop and power. They are in the sign-off record.
