Run 004: clock tree again, global route, detailed route and the timing ECO
==========================================================================

The flow continued from the placed database of run 002 with eight threads
(``NUM_CORES=8``). Four attempts led to the routed database; the first three
were stopped in the hold repair at global route.

Hold repair at global route
---------------------------

The rerun of run 003 from its clock-tree database (per-layer reserves of
65/50/15/15%) repaired setup to +0.002 ns, and then the hold repair stalled::

        0 |  0 |   0 |  0 | +0.0% | -0.693 | -18.764 | u_bank_k.u_ram.pending_data[18]$_SDFF_PN0_/SCD
       30 |  0 |  41 |  0 | +0.0% | -0.194 | -11.508 | u_bank_k.u_ram.pending_data[11]$_SDFF_PN0_/SCD
      300 |  0 | 314 |  0 | +0.2% | -0.194 |  -2.352 | u_bank_k.u_ram.pending_data[11]$_SDFF_PN0_/SCD

From pass 30 on it added one buffer a pass with no change in the worst slack.
A separate session on the same database, with global routing and its
parasitics, showed the cause: the clock gate of the K bank's write-data
registers, ``u_bank_k.u_ram.u_write_data_gate.u_gate``, sat 155 um below the
root buffer of its tree, and with the route around the macro its output slew
read 1.04 ns (0.26 ns with placement parasitics). Its registers were clocked
1.46 ns after the registers that feed their scan inputs (slow corner). No
other gate drove more than 39 um.

The post-tree hook now moves a gate whose output net exceeds 50 um beside its
root buffer before the timing repair (``flow/cts_repair.tcl``). The clock
tree was built again (10:27, setup -0.01 ns and hold +0.05 ns after repair,
1,484 hold buffers), and global routing again had no overflow. Setup was
repaired to +0.004 ns, but hold repair stalled again on one endpoint of the
same registers, at -0.030 ns::

      110 |  0 | 104 |  0 | +0.1% | -0.030 |  -0.545 | u_bank_k.u_ram.pending_data[18]$_SDFF_PN0_/SCD
      270 |  0 | 260 |  0 | +0.2% | -0.030 |  -0.041 | u_bank_k.u_ram.pending_data[18]$_SDFF_PN0_/SCD

A third attempt with a hold margin of 0 at global route stalled the same way
at the same -0.030 ns, so the endpoint's own slack, not the margin, is what
the repair cannot mend. Its setup slack is 7.7 ns, and the driver's other
loads have 1.6 ns, so setup does not hold it back; the cause inside the
repair was not found. The global-route hook now repairs setup only, and hold
is repaired after detailed routing by the timing ECO (``flow/eco.tcl``),
which puts a delay cell in front of each endpoint under the margin.

Global route
------------

Global routing of the fourth attempt finished with no overflow::

  Metal2          304177        164559           54.10%             0 /  0 /  0
  Metal3          530377        312775           58.97%             0 /  0 /  0
  Metal4          752115        164490           21.87%             0 /  0 /  0
  Metal5          907191        272587           30.05%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8485236 um

Setup read -1.72 ns over 382 endpoints before repair (the lane dot-product
stages and the queues' clock-gate enables) and +0.002 ns after it, with 71
buffers and 95 resized cells. Antenna repair inserted 55 jumpers on 53 nets.

Detailed route
--------------

The first pass took 14:48 on eight threads (26:42 in run 003) and ended with
28,493 violations, against 47,985 in run 003::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Cut Spacing          0      6      0      0      0      0      0      6      0
  Metal Spacing        2      0   6705      0    235      0    332      0    358
  NS Metal             0      0      5      0      0      0      0      0      0
  Recheck            124      0   4641      0   3490      0   2370      0   2389
  Short                0    127   4144     85   2019     19    460     13    963

The router converged in eight passes (28,493, 5,343, 4,069, 55, 5, 2, 2, 0
violations; 45:57 in all). Antenna repair then found 12 violations and
inserted 15 diodes, and three more passes (179, 34, 12, 0) left the route
clean; ``check_antennas`` found no violation. The stage times on eight
threads were 16:07 for global route with its repair, 74:00 for detailed route
with the antenna rounds and 10:16 for the final report.

Extracted timing
----------------

With extracted parasitics, timing was far from the global-route estimate.
The flow's final report (nominal extraction) read -1.13 ns of setup slack and
-47.4 ns of TNS, and sign-off's timing checks on the same database (maximum
RC at the slow corner) read::

  fail setup/func/slow_1p08V_125C: -1.901 ns, u_bank_pi.u_update.second_address[2]$_DFF_PN0_/Q
       to u_bank_pi.u_update.u_older_gate.u_gate/GATE; 992 of 20852 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.23385 ns, u_bank_k.u_update.history_data[18]$_DFF_PN0_/Q
       to u_bank_k.u_ram.pending_data[19]$_SDFF_PN0_/SCD; 274 of 20848 endpoints miss
  fail slew/func/slow_1p08V_125C: 63 pins over; worst place33712/A 3.704 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 47 pins over; worst _183504_/Y 387.4 fF (at most 300)
  fail slew/func/typ_1p20V_25C (clock pins): 309.71 ps (at most 150), 74 of 9957 pins over

The worst path is a clock-gate enable in the pi bank's update unit. Its
logic is spread over about 450 um: the flop ``second_address[2]`` drives
339 um of net, an ``inv_1`` 422 um, a ``nand4_1`` 323 um (slew 3.33 ns) and
an ``and2_1`` the 451 um to the gate. No repair buffered these nets, because
the only slew limit was Liberty's 2.51 ns, which the estimates stayed under
until extraction; the constraints set no tighter transition. The enable also
has less than a period, since the gate's clock arrives before its registers'.
The fix belongs to placement: a maximum transition in the constraints (or a
slew margin for repair) so that long nets are buffered from the start, and
clock gates placed beside the logic that computes their enables. That needs
the flow from synthesis again, which did not fit in this run.

Mode shift failed setup by -7.98 ns on ``core_rst_n`` into the register
port's copy of the core reset: the 10 ns port budget of shift against the
8.333 ns bound of the functional crossings. The mode-shift constraints now
bound the crossings by one 40 ns shift period, and the whole run below found
no setup miss in mode shift.

Whole sign-off run
------------------

``signoff run signoff/dirc_pid.toml`` on this database (about 45 minutes
with six jobs) passed lock, design, bench, coverage, mutants, size,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained and
exceptions, apart from rows of the pending list that no longer held, which
were then removed. It failed slack, electrical and clocks as above, and
record, since no run had been recorded. Figures:

================================  ==============================================
figure                            value
================================  ==============================================
cell area (no fill, no macros)    1,625,715 um2
die area                          4.409 mm2 (2,648.64 x 1,664.46 um)
wire length                       6.597 m
power, full-load workload         153.75 mW (61.54 mW in the SRAMs)
IR drop                           1.34% on VDD, 1.20% on VSS
router violations                 0
DRC, LVS                          clean (kit's main rules; SRAMs as black boxes)
================================  ==============================================

The project's own checks (``scripts/own_checks.sh``) on the same database:

================================  ==============================================
check                             result
================================  ==============================================
floorplan and scan targets        pass
flops behind clock gates          pass, 95.7%
four-state reset                  pass
scan shift through every chain    pass
clock insertion and skew          ``core_clk`` mean 3.496 ns, spread 0.954 ns
                                  (9,863 register and 12 SRAM pins);
                                  ``cfg_clk`` 0.970 ns and 0.039 ns
power ratios                      fail: idle 21.0% (bar 15%), quarter 42.5%
                                  (bar 45%)
================================  ==============================================

At idle the standard cells draw 19.38 mW against 92.22 mW at full load, and
17.18 mW of it is clock power. By instance, the size-16 buffers of the
``core_clk`` tree that stay active at idle take 11 mW and the 224 delay
buffers that balance the ungated registers against the gated trees 5 mW;
the flops take 2 mW and the 428 gates 1 mW.

Timing ECO
----------

``flow/eco.tcl`` runs on the routed database as a flow variant of its own.
Its first two attempts showed two faults of the script, both fixed: the
resizer did not read an extraction made in the same session (it found no
setup miss at -1.13 ns), so the script now writes and reads a SPEF; and the
hold loop stopped on an output port, which has no cell to stand beside. A
third attempt repaired slew and capacitance (32 buffers, 6 resized cells),
took setup from -1.131 to -0.554 ns and its TNS from -47.4 to -2.0 ns
(nominal extraction, 200 iterations, 76 cells sized up), and placed 465 delay
cells in two rounds, which left
hold at -0.046 ns on six endpoints whose setup slack could not take a cell.
Its route stopped at once (DRT-1010): the router refuses to read back the
short diagonal jogs that it had left onto the SRAMs' off-track pins and the
ports. The script now routes every net that ends on a macro pin or a port
again as well.

The fourth attempt reached the same slack before routing and then routed
5,594 nets again; its first pass reported 242,285 violations at 40% of the
die after 4:12 (the flow's own first pass ended with 28,493). Such a route
would not have converged within this run, and it was stopped. The ECO stage
is therefore open: sign-off reads the flow's routed database, and the hold
and setup misses above stand as measured. Why the router's first pass grows
so large when about 5% of the nets are routed again is not known yet; the
ORFS-style metal-only ECO (incremental global route, destroyed wires) is the
next thing to check against a small change, before a whole ECO.
