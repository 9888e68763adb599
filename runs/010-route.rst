Run 010: one clock tree, three repair corners, routed and signed off
=====================================================================

The flow of commit 33824e0 ran from the placed database of the frozen outline
(synthesis, floorplan and placement of commits 6a9ce9f to 79e9dc5, unchanged
since) to GDS on 12 threads, and the whole sign-off run read its database
(``signoff run signoff/dirc_pid.toml -D variant=base --record``, 8 threads).
The clock tree is the last row of run 009's table: one tree for the gates and
the ungated registers, ``sg13g2_buf_16`` every 250 um on the trunk, leaves
sized to their slew, the ungated port registers delayed to the gated mean
and the SRAM clock pins tapped 0.9 ns ahead. Timing was repaired at the slow,
typical and fast corners. The timing ECO was not run on it.

Stages
------

==================  =======  ===============================================================
stage               minutes  result
==================  =======  ===============================================================
clock tree          7        setup -0.05 ns, hold +0.05 ns after repair, 546 hold buffers
global route        16       no overflow (Metal2 55%, Metal3 60%), setup +0.002 ns after
                             repair, 263 hold delay cells in two rounds
detailed route      32       29,373 violations after the first pass, 0 after the seventh;
                             19 antenna violations, 0 after one round
report and GDS      10       --
==================  =======  ===============================================================

The clock-tree stage wrote::

    clock_buffers: 6 buffer copies for the fanout limit
    clock_buffers: sg13g2_buf_8 to sg13g2_buf_4: 1684
    clock_buffers: 7 groups of ungated port registers delayed towards 2.531 ns with 25 cells
    sram_clock: u_table0.u_sram/A_CLK at 1.923 ns, 0.583 ns ahead of the registers
    sram_clock: u_bank_pi.u_ram.g_sram256.u_sram/A_CLK at 1.550 ns, 0.956 ns ahead of the registers

The SRAM clock pins came 0.58 to 0.96 ns ahead of the registers' mean
(tables 0 and 3 about 0.6 ns), and run 007's 2,182 hold buffers after the
tree fell to 546.

Sign-off
--------

``SIGNOFF FAIL dirc_pid (not signed off): 26 passed; failed: electrical;
open: slack, clocks``. Electrical failed because the pending file of the run
did not cover it; its row is added since. The misses::

    fail hold/func/fast_1p32V_m40C: -0.005558 ns (at least 0), u_table0.pin_din[39]$_DFF_P_/Q to u_table0.u_sram/A_DIN[39]; 1 of 20848 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.62018 ns (at most 0.5), u_reset_sync.second_stage$_DFF_PN0_/CLK at 1.75, mean 2.37; 2 of 253 port registers over
    fail slew/func/typ_1p20V_25C: 494 ps (at most 150), u_bank_k.u_update.readback_data[7]$_DFF_PN0_/CLK; 173 of 9957 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place38012/X 662.5 fF (at most 600)

==============================  ==========================  ==========================
figure                          run 007                     run 010
==============================  ==========================  ==========================
setup, slow corner              -0.175 ns, 5 endpoints      +0.017 ns
hold, worst corner              -0.134 ns (slow)            -0.006 ns (fast), 1 endpoint
hold at the typical corner      -0.111 ns                   +0.015 ns
core_clk insertion, slow        4.89 ns                     2.37 ns
clock-pin slew, typical         277 ps, 129 pins over       494 ps, 173 pins over
port skew, slow                 0.567 ns, 114 registers     0.620 ns, 2 registers
capacitance                     met                         one pin at 662.5 fF
idle, standard cells            14.6% of full load          13.1%
25% hits, standard cells        38.4%                       37.3%
total power, full load          128.48 mW                   127.27 mW
clock power, full load          19.75 mW                    18.65 mW
IR drop                         0.94%                       1.75%
cell area without macros        1,548,238 um2               1,560,707 um2
utilization                     58.8%                       59.0%
==============================  ==========================  ==========================

Causes of what is left:

- Hold at A_DIN[39] of table 0 at the fast corner, by 6 ps. Table 0's clock
  came only 0.58 ns ahead, so its data pins still needed delay cells, and the
  repair at global route cleared them against the flow's estimates.
- Clock-pin slew: nine tree buffers give the 173 pins. Seven are leaves of the
  bank update registers' gated subtrees (``u_bank_k`` and ``u_bank_pi``,
  ``first_clk``, ``second_clk`` and ``third_clk``) that the post-tree step
  sized down to ``sg13g2_buf_4`` or ``buf_8`` on estimated wires, and whose
  routed nets span 270 to 480 um; two are trunk ``sg13g2_buf_16``. The
  worst pin, at 494 ps, sits behind one of them (OpenSTA on sign-off's typical
  extraction read 316 ps for the worst leaf driver; the two readings differ
  and were not reconciled).
- Port skew: the core reset synchronizer's two registers are ungated and
  were not in the port groups that the post-tree step delays (it took the
  hit, track and PID ports only), so they stay with the gates' clock pins,
  0.62 ns before the mean at the slow corner (0.39 and 0.26 ns at the typical
  and fast ones).
- Capacitance: ``place38012`` (``sg13g2_buf_2``) drives four loads on a
  routed net of 662.5 fF at the slow corner, against 600 fF; the placement's
  repair saw a shorter net.

Each of the four is a repair by sizing or one delay cell on the routed
database, which is what the timing ECO (``make eco``) does; it was not run
because it takes about 75 minutes before a sign-off run of its own. The
slew fix could also move into the post-tree step, by sizing leaves against a
tighter limit where their net spans more than about 200 um.

The project's own checks passed all six: floorplan and scan targets, 95.7% of
flip-flops behind gates, the four-state reset simulation, the scan shift
through all 16 chains (14 of 658 flops, one of 651, one of 94 on
``cfg_clk``), the clock check (registers 1.52 to 3.34 ns at the slow corner,
5% to 95% within 2.10 to 2.86 ns, mean 2.42 ns, on the flow's extraction) and
the power ratios (idle 8.61 mW and 25% hits 24.50 mW of standard-cell power
against 65.74 mW at full load).

Pictures: ``010-route.png`` (routed layout) and ``010-clock.png`` (the
``core_clk`` tree at the typical corner, from the flow's report).
