Run 007: the whole flow again, port buffers after each repair
==============================================================

The whole flow ran from synthesis on a clean build folder with eight threads
(``make final NUM_CORES=8``), flow of commit da07b51: the RTL and
constraints of run 005, with bare ports buffered after the repair that
follows the clock tree and after the repair at global route, and hold delay
cells kept outside the SRAMs. It took 6,230 s in all (the flow's own
table)::

  1_2_yosys                        104            686
  3_3_place_gp                     398           1307
  4_1_cts                          537           1330
  5_1_grt                         1606           2801
  5_2_route                       2897           6165
  6_report                         316           3306
  Total                           6230           6165

Clock tree and global route
---------------------------

The tree builder inserted 274 delay buffers and the post-tree hook sized
147 of 2,297 leaf buffers to ``sg13g2_buf_8``, as in run 005. The repair
after the tree met setup (0.00 ns) and hold (+0.05 ns) with 2,182 hold
buffers, and 20 ports were buffered after it (``port_buffers: 20 ports
buffered (cts_port)``).

Global routing had no overflow (Metal2 53.1%, Metal3 57.6%, Metal4 21.5%,
Metal5 28.8%). Setup read -2.479 ns over 1,568 endpoints before repair and
-0.098 ns on three endpoints after it (432 resized cells, 232 buffers), all
clock-gate enables of the queues' entry counters; the hold loop placed 589
delay cells in three rounds and no port needed a buffer afterwards.

The congestion map of the final database (``runs/007-congestion.png``)
is darkest along the SRAM edges that face the logic and over the queues
in the centre; no layer overflowed.

Detailed route
--------------

The first pass ended with 29,912 violations and the router converged to
none in six passes (29,912, 5,267, 4,189, 83, 1, 1, 0) in 36 minutes. One
round of antenna repair (17 nets) converged in four passes (396, 37, 33,
0), and ``check_antennas`` then found none. The flow's final report
(nominal extraction) read +0.02 ns of setup slack.

Whole sign-off run
------------------

``signoff run signoff/dirc_pid.toml -D variant=base --record -j 4`` (about
33 minutes) passed 26 checks, among them electrical, which had failed in
run 005: no pin over its slew limit and a buffer at each port. It read
slack and clocks open against their pending rows, and failed electrical
only because its pending row had nothing left to cover. ``runs/signoff.csv``
holds the run's main figures::

  SIGNOFF FAIL dirc_pid (not signed off): 26 passed; failed: electrical; open: slack, clocks;
    not applicable: frozen, rebuilt, levels, faults, record
  fail setup/func/slow_1p08V_125C: -0.17538 ns, u_bank_p.g_lane[1].slot[0]$_DFF_PN0_/Q to
    u_bank_p.u_queue.g_entry[12].u_count_gate.u_gate/GATE; 5 of 20852 endpoints miss, by 0.3171 ns in all
  fail hold/func/slow_1p08V_125C: -0.13401 ns, u_lane1.a_dot_low[0][38]$_DFF_P_/Q to
    u_lane1.b_product[0][54]$_DFF_P_/SCD; 19 of 20848 endpoints miss
  fail hold/func/typ_1p20V_25C: -0.1113 ns, u_table3.pin_men$_SDFF_PN0_/Q to u_table3.u_sram/A_MEN
  fail hold/func/fast_1p32V_m40C: -0.092106 ns, same endpoint; 32 of 20848 endpoints miss
  fail port_skew/func/slow_1p08V_125C/core_clk: 0.56728 ns (at most 0.5),
    u_input.trk_q[79]$_DFF_P_/CLK at 5.454, mean 4.887; 114 of 253 port registers over
  fail slew/func/typ_1p20V_25C: 277.46 ps (at most 150), u_bank_k.u_update.first_address[5]$_DFF_PN0_/CLK;
    129 of 9957 pins over

The worst setup path, at the slow corner with maximum RC, loses its time in
undersized drivers, as in run 005 (sign-off's report, data path)::

     5   85.3117    0.5441    0.7255    5.8283 ^ u_bank_p.g_lane[1].slot[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     6  220.4904    0.7017    0.7661    6.5944 ^ place38701/X (sg13g2_buf_2)
     8  146.2311    0.4706    0.7091    7.3035 ^ place38698/X (sg13g2_buf_2)
     ...
     2   43.6018    0.8810    0.7524    8.7038 ^ _170390_/Y (sg13g2_nor3_1)
     ...
                    0.1689    0.0006   12.2841 v u_bank_p.u_queue.g_entry[12].u_count_gate.u_gate/GATE (sg13g2_slgcp_1)
                                       -0.1754   slack (VIOLATED)

Port skew
---------

All 114 port registers over the limit are track input registers
(``u_input.trk_q``), 0.503 to 0.567 ns after the mean arrival of all 9,863
``core_clk`` register pins (sign-off's ``sink`` lines). Their clock runs
through two trunk delay buffers of ``core_clk`` that drive long detoured
wires (sign-off's extraction, slow corner, no derate)::

     3    0.214    0.347    0.348    3.329 ^ delaybuf_154_core_clk/X (sg13g2_buf_4)
     3    0.320    0.515    0.603    3.932 ^ delaybuf_153_core_clk/X (sg13g2_buf_4)
     3    0.039    0.103    0.513    4.445 ^ clkbuf_leaf_8_core_clk/X (sg13g2_buf_4)

A probe on the same database and extraction sized each tree buffer whose
loads see more than 0.20 ns (69 of them, ``sg13g2_buf_4`` to ``buf_8`` or
``buf_16``): ``trk_q[79]`` went from 0.634 to 0.194 ns after the mean
there. The timing ECO now sizes the tree so (``flow/clock_sizing.tcl``).

Project checks
--------------

``VARIANT=base scripts/own_checks.sh`` passed all six: floorplan and scan
targets, flops behind clock gates, the four-state reset simulation, the
scan shift simulation, clock insertion and skew, and the power ratios.

================================  ==============================================
figure                            value
================================  ==============================================
cell area (no fill, no macros)    1,548,238 um2
utilization (cells and macros)    58.8% of the core
wire length                       6.434 m
power, full-load workload         128.48 mW (61.53 mW in the SRAMs)
idle, 25% load (standard cells)   14.6% and 38.4% of full load
clock power, full-load workload   19.75 mW
``core_clk`` insertion, skew      4.963 ns mean (4.068 to 5.725), 1.657 ns
IR drop                           0.94%
DRC, LVS                          clean (kit's main rules; SRAMs as black boxes)
================================  ==============================================
