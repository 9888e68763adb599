Run 013: the timing ECO on run 010, signed off
==============================================

The timing ECO of commit 40bd632 (``make eco``: sign-off's extraction of run
010's routed database for each corner, clock-driver sizing, setup repair by
sizing, delay cells for hold, a detailed route of every signal net from an
incremental global route, antenna rounds, final report and GDS) ran on run
010's database on 12 threads in 41 minutes. The whole sign-off run read the
ECO's database (``signoff run signoff/dirc_pid.toml -D variant=eco``, 6
threads, 21 minutes). The run was not recorded with ``--record``: its pending
file still held run 010's slack row.

The ECO wrote::

    eco: routed: setup 0.017 ns, hold -0.006 ns, setup TNS 0.000 ns
    clock_sizing: 40 of 2949 tree buffers sized; worst clock-net slew 0.720 ns before, 0.407 ns after; 26 drivers still over 0.20 ns
    eco: after setup repair: setup 0.112 ns, hold -0.006 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.112 ns, hold 0.030 ns, setup TNS 0.000 ns
    eco: 126 nets changed; wiring of 104156 nets removed

Sign-off::

    SIGNOFF FAIL dirc_pid (not signed off): 27 passed; failed: slack; open: clocks, electrical
    fail pending/*: nothing fails under the pending row dirc_pid:slack: remove the row
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.61086 ns (at most 0.5), u_reset_sync.second_stage$_DFF_PN0_/CLK at 1.747, mean 2.357; 2 of 253 port registers over
    fail slew/func/typ_1p20V_25C: 267.1 ps (at most 150), u_bank_k.u_update.readback_data[9]$_DFF_PN0_/CLK; 45 of 9957 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place38012/X 669.4 fF (at most 600)

Slack failed only because nothing failed under its pending row: every
setup, hold, recovery, removal and pulse-width item passed in both modes at
all three corners.

==============================  ==========================  ==========================
figure                          run 010                     run 013 (ECO)
==============================  ==========================  ==========================
setup, slow corner              +0.017 ns                   +0.029 ns
hold, fast corner               -0.006 ns, 1 endpoint       +0.028 ns
hold, typical / slow            +0.015 / +0.033 ns          +0.059 / +0.093 ns
clock-pin slew, typical         494 ps, 173 pins over       267 ps, 45 pins over
port skew, slow                 0.620 ns, 2 registers       0.611 ns, 2 registers
capacitance, slow               662.5 fF, 1 pin             669.4 fF, 1 pin
total power, full load          127.27 mW                   127.54 mW
clock power, full load          18.65 mW                    18.91 mW
IR drop                         1.75%                       1.36%
DRC, LVS, antenna, routing      pass                        pass
cell area without macros        1,560,707 um2               1,561,988 um2
==============================  ==========================  ==========================

Causes and fixes (commit f073d4d):

- Clock-pin slew. The ECO's sizing stops at ``sg13g2_buf_16``, and the
  worst nets are wire-bound: the K bank's readback leaf drives four registers
  whose box spans 886 um; the router took 1.64 mm (1,006 um of it on Metal5)
  and sign-off's typical extraction reads 324 fF on the net. The tree builder
  leaves small gated groups on one leaf whatever their spread. Fix at the
  clock-tree stage: each tree-buffer net that drives no other tree buffer and
  spans more than 150 um is cut, by halves along its longer side, into parts
  of at most 150 um, each with a copy of the buffer at its centre, fed from
  the same net (``split_long_clock_nets``); leaves over 100 um are sized to
  0.10 ns at the slow corner instead of 0.15 ns. On run 010's placed
  database the step split 241 nets with 275 copies; the fanout split then
  took 39 copies more, and the stage's repair ended at setup -0.05 ns and
  hold +0.05 ns with 571 hold buffers (run 010: 546).
- Port skew. The post-tree delay of ungated port registers took only the
  hit, track and PID ports; it now takes ``core_rst_n`` too, which gives the
  reset synchronizer's two registers a delay chain (8 groups, 29 cells, on
  the same placed database).
- Capacitance. The ECO ran no design repair. It now sizes the driver of each
  net that the timer reports over its capacitance or slew limit on
  sign-off's extraction to the next stronger cell of its family, for up to
  three rounds (``flow/drive_sizing.tcl``); on run 010's database with
  sign-off's extraction it took ``place38012`` from ``sg13g2_buf_2`` to
  ``sg13g2_buf_4`` and left no pin over its limit.

Since slack passes only after the ECO, the ECO's database is the hand-off
from commit f073d4d on (``SIGNOFF_VARIANT``, the sign-off variable and the
own checks default to ``eco``).
