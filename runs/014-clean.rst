Run 014: make signoff from a clean clone of f073d4d
===================================================

A clean clone of commit f073d4d ran ``make signoff NUM_CORES=12`` in 153
minutes: synthesis, the whole flow with the new clock-tree step, the timing
ECO on sign-off's extraction, the whole sign-off run of the ECO's database
and the project's own checks. It was not recorded with ``--record``, and the
clone's build folder was later emptied by a mistaken stamp command, except
for the ECO's database and the sign-off report, kept outside the repository.

The clock-tree stage wrote::

    clock_buffers: 241 clock nets over 150 um split with 275 buffer copies
    clock_buffers: 39 buffer copies for the fanout limit
    clock_buffers: 494 of 2267 leaves span more than 100 um
    clock_buffers: 8 groups of ungated port registers delayed towards 2.548 ns with 29 cells

Global route had no overflow and ended at setup 0.000 ns; the router ended
with no violation. On the flow's routed database, OpenSTA on its own
extraction at the typical corner read 3 clock pins over 150 ps, worst
345 ps (run 010, read the same way: 173 pins, 494 ps, equal to sign-off's
reading). The ECO wrote::

    eco: routed: setup -0.179 ns, hold -0.007 ns, setup TNS -0.179 ns
    clock_sizing: 14 of 3257 tree buffers sized; worst clock-net slew 0.683 ns before, 0.583 ns after; 19 drivers still over 0.20 ns
    drive_sizing: 0 drivers sized
    eco: after hold cells: setup 0.104 ns, hold 0.030 ns, setup TNS 0.000 ns

Sign-off::

    SIGNOFF FAIL dirc_pid (not signed off): 27 passed; failed: slack, clocks
    fail setup/func/slow_1p08V_125C: -0.007041 ns (at least 0), u_bank_k.g_lane[3].bin[5]$_DFF_PN0_/Q to u_bank_k.u_queue.g_entry[20].u_count_gate.u_gate/GATE; 1 of 20852 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.59149 ns (at most 0.5), u_table3.read_data[16]$_DFF_P_/CLK at 2.954, mean 2.362; 8 of 253 port registers over
    fail slew/func/typ_1p20V_25C: 292.12 ps (at most 150), u_bank_k.u_ram.pending_valid$_SDFF_PN0_/CLK; 3 of 9957 pins over

The lock check was not applicable in the clone (no locked limits beside
it). Own checks: 6 of 6 passed (gated flops 95.7%, idle 13.0%, 25% hits
37.2%).

==============================  ==========================  ==========================
figure                          run 013 (ECO on run 010)    run 014
==============================  ==========================  ==========================
setup, slow corner              +0.029 ns                   -0.007 ns, 1 endpoint
hold, worst corner              +0.028 ns (fast)            +0.021 ns
clock-pin slew, typical         267 ps, 45 pins over        292 ps, 3 pins over
port skew, slow                 0.611 ns, 2 registers       0.591 ns, 8 registers
capacitance                     669.4 fF, 1 pin             met
IR drop                         1.36%                       1.23%
total / clock power             127.54 / 18.91 mW           127.57 / 18.77 mW
cell area without macros        1,561,988 um2               1,570,184 um2
==============================  ==========================  ==========================

Causes of what is left:

- Setup: the ECO repaired to its 0.1 ns margin on the extraction before its
  route; the route took 0.111 ns back at one gate enable (review R16).
- Port skew: the last flop of scan chain 1 drives ``scan_out[1]`` and sits
  behind table 3's read-data gate. The split of long nets gave that gate's
  ``sg13g2_slgcp_1`` three tree buffers to drive (0.43 ns edge at the slow
  corner), and the flop arrives 0.59 ns after the mean. The reset
  synchronizer's miss of run 013 is gone.
- Clock-pin slew: three pins hang directly on long trunk or level nets that
  also drive tree buffers, which the split leaves alone.

Commits 9368b2f and f65b3b5 add to the ECO: a gate whose port register arrives more than
0.4 ns after the mean is clocked from one tree level higher
(``advance_late_gates``), a clock pin still over 0.21 ns at the slow corner
gets a buffer beside it (``buffer_slow_clock_pins``), and the setup margin
is 0.2 ns. A probe ran that ECO on run 014's database: it moved six gates,
buffered one clock pin and ended its repair at setup +0.127 ns and hold
+0.030 ns before its route; the probe was stopped in detailed routing at
the end of the session, so no sign-off figure of it exists.
