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

DETAILED_ROUTE_TEXT

Not checked in this run: sign-off timing on extracted parasitics, DRC, LVS, IR
drop and power. They are in the sign-off record.
