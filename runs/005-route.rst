Run 005: wire parasitics fitted to sign-off, a clock tree of smaller buffers, hold at global route
==================================================================================================

The flow ran again from the floorplan (synthesis unchanged) with eight
threads (``NUM_CORES=8``), flow of commit 4d060d1. Three changes came from
run 004.

Wire parasitics
---------------

Global route of run 004 read +0.002 ns of setup, and sign-off's extraction of
the routed database -1.901 ns. ``scripts/rc_fit.py`` measured each signal
net's routed length per layer and its vias in the run 004 DEF, and fitted
per-layer values by least squares to the total capacitance and resistance
that sign-off's typical-corner SPEF gives the same 40,883 nets (rms error
6.1 fF on a mean of 25.5 fF, and 1.3 ohm on 307 ohm):

=========  ======================  ======================
layer      platform (R, C per um)  fitted (R, C per um)
=========  ======================  ======================
Metal2     2.54 ohm, 0.169 fF      0.437 ohm, 0.142 fF
Metal3     1.54 ohm, 0.183 fF      0.442 ohm, 0.170 fF
Metal4     0.63 ohm, 0.166 fF      0.436 ohm, 0.160 fF
Metal5     0.68 ohm, 0.086 fF      0.440 ohm, 0.187 fF
Via1-4     2 ohm                   20 ohm
=========  ======================  ======================

Metal5 carries 1.9 of the 6.6 m of wire, and the platform gives it less than
half the capacitance that sign-off extracts, which sign-off then scales by
1.12 at the slow corner. The worst nets of run 004 were such
nets: the lane 2 multiplier's ``_191021_`` runs 690 um on Metal5 around the
table 2 SRAM (its cells sit on both sides of the macro), 110 fF with the
platform's values and 176 fF fitted. The flow now reads the fitted values
(``LAYER_PARASITICS_FILE``), and repairs slew and capacitance to 70% and 75%
of the Liberty limits.

Clock tree
----------

Probes on the placed database of run 004 built the tree with several buffer
lists (35 to 55 s each) and summed the typical-corner power of the ungated
``core_clk`` tree, the cells reached from the port without passing a gate:

=================================================  =========  ==================
tree                                               power      clock pins over
                                                              0.15 ns (slow)
=================================================  =========  ==================
``sg13g2_buf_16`` (tree builder's own choice)      16.0 mW    8
same, no dummy loads                               15.6 mW    not read
``buf_8`` trunk, ``buf_4`` delay buffers           8.1 mW     118
``buf_4`` throughout                               6.3 mW     287
``buf_4``, leaves over 0.12 ns sized to ``buf_8``  6.5 mW     19
=================================================  =========  ==================

Slews above were read at the slow corner, where the limit of 0.15 ns at the
typical corner corresponds to about 0.23 ns. The flow now builds the trees
of ``sg13g2_buf_4`` with no dummy loads, and the post-tree hook sizes 147 of
2,297 leaf buffers to ``sg13g2_buf_8``. The tree builder inserted 274 delay
buffers. Timing repair after the tree met setup (0.00 ns) and hold (+0.05
ns) with 201 buffers, 288 resized cells and 2,182 hold buffers (18:02).

Global route
------------

With the fitted parasitics, setup read -2.464 ns over 1,670 endpoints after
global routing (against -1.72 ns over 382 in run 004). Repair of slew and
capacitance added 334 buffers, and the setup repair (17:45) left -0.258 ns
on four endpoints, all clock-gate enables of the queues' entry counters.
The hold loop then placed 557 delay cells in two rounds and left no
endpoint under 0.05 ns. Routing had no overflow (Metal2 52.9%, Metal3
57.6%, Metal4 21.6%, Metal5 28.8%); antenna repair inserted 71 jumpers and
181 diodes. The stage took 45:37.

Detailed route
--------------

The first pass ended with 31,130 violations, and the router converged to none
in five passes (31,130, 5,329, 4,204, 138, 0). Two rounds of antenna repair
followed, each with its own passes (332, 45, 32, 0 and 143, 4, 0), and
``check_antennas`` then found no violation. The stage took 1:51:04 on eight
threads, the final report 9:46. The flow's final report (nominal
extraction) read +0.02 ns of setup slack and no TNS.

Whole sign-off run
------------------

``signoff run signoff/dirc_pid.toml -j 6`` on this database, without
``--record`` (37 minutes, beside the other checks below), passed lock,
design, size, bench, coverage, structure, crossings, placement, grid,
equiv, antenna, macros, parasitics, corners, power, gatesim, exceptions,
constrained, sdc, rtl, routing, mutants, drc, ir, lvs and goals. It failed
slack, electrical and clocks, each in the pending list with the figures
below, and record, since the run was not recorded::

  fail setup/func/slow_1p08V_125C: -0.19792 ns, u_bank_k.u_queue.g_entry[15].word[2]$_DFF_PN0_/Q
       to u_bank_k.u_queue.entry_count[302]$_DFF_PN0_/D; 28 of 20852 endpoints miss, by 1.597 ns in all
  fail hold/func/fast_1p32V_m40C: -0.082371 ns, u_table3.pin_men$_SDFF_PN0_/Q
       to u_lane2.b_product[0][49]$_DFF_P_/SCD; 43 of 20848 endpoints miss, by 0.7283 ns in all
  fail hold/func/slow_1p08V_125C: -0.064971 ns, u_input.lane_time[6]$_DFF_P_/Q
       to u_input.h2_time[8]$_DFF_P_/SCD; 12 of 20848 endpoints miss
  fail slew/func/slow_1p08V_125C: 27 pins over; worst u_table2.u_sram/A_DIN[60] 1.92 ns (at most 0.5952)
  fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], ...
  fail slew/func/typ_1p20V_25C (clock pins): 338.13 ps (at most 150), 112 of 9957 pins over

Figures of the same run:

================================  ==============================================
figure                            value
================================  ==============================================
cell area (no fill, no macros)    1,547,712 um2 (1,625,715 in run 004)
utilization (cells and macros)    58.7% of the core
wire length                       6.475 m
power, full-load workload         128.54 mW (61.53 mW in the SRAMs; 153.75 in
                                  run 004)
clock power, full-load workload   19.74 mW
IR drop                           0.95%
router violations                 0
DRC, LVS                          clean (kit's main rules; SRAMs as black boxes)
================================  ==============================================

What the misses come from:

- Setup. 28 endpoints, all in the banks' queues: entry counters and the
  clock-gate enables of the entry counters, whose logic runs from the
  queue's head and entry compares through the new-entry ranking to the
  entry enables. The timing ECO, which repairs on extracted parasitics,
  was not run on this database (below).
- Hold. The hold loop at global route placed each delay cell at its
  endpoint instance's origin. For an SRAM input that is the macro's corner,
  up to 760 um from the pin, so the cell drove a long net: this is the
  table 2 slew of 1.92 ns, and it left hold open at the SRAM inputs. The
  loop now places the cell at the pin (``flow/hold_fix.tcl``), which a probe
  on the run 004 tree database showed (cells placed at the pins' centres).
- Port buffers. Timing repair removed the buffers of 18 scan ports, which
  the electrical check wants between each switching port and the logic.
  The post-tree hook now marks every port buffer dont_touch before repair
  (``flow/port_buffers.tcl``); a probe on the run 004 tree database kept 158.
- Clock-pin slew. The worst leaf nets are driven by ``sg13g2_buf_8`` already
  and reach registers up to 394 um apart (HPWL of
  ``clknet_2_2_0_u_bank_k.u_update.second_clk``, six registers); the clusters
  of the gated trees are wider than the 60 um asked for. Not fixed yet.

The fixes above have not been through a flow run.

Own checks
----------

Run one by one on the same database (the commands of
``scripts/own_checks.sh``):

================================  ==============================================
check                             result
================================  ==============================================
floorplan and scan targets        pass
flops behind clock gates          pass, 95.7%
four-state reset                  pass
scan shift through every chain    pass (87 s)
clock insertion and skew          ``core_clk`` mean 4.939 ns, spread 1.803 ns
                                  (min 4.019, max 5.822); ``cfg_clk`` 0.969 ns
                                  and 0.220 ns
power ratios                      pass: idle 14.6% (bar 15%), quarter 38.4%
                                  (bar 45%)
================================  ==============================================

``scripts/power_ratios.py`` read 67.01 mW of standard-cell power at full
load, 9.80 mW at idle and 25.76 mW at a quarter (92.22, 19.38 and 39.20 mW
in run 004). The idle ratio passes with 0.4 points to spare. The ``core_clk``
insertion rose from 3.50 to 4.94 ns with the smaller buffers.

Timing ECO
----------

On the run 004 database, ``flow/eco.tcl`` with the whole signal route
converged: its detailed route reached no violation after 28,446, 5,418, and
further passes, and its antenna round ended clean (1:45 in all on six
threads). It did not reach its final report and GDS, which were not run.

On this database the ECO read +0.023 ns of setup and -0.117 ns of hold on its
own extraction, placed delay cells to +0.030 ns of hold, and was stopped in
its first routing pass, since its route and a sign-off run after it could
not end within the session. Its setup margin is now 0.25 ns, the gap between
the flow's extraction (+0.02 ns) and sign-off's (-0.198 ns) here. Reading
sign-off's SPEF of each corner in the ECO would close that gap directly;
that is not done yet.
