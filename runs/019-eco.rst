Run 019: the ECO's clock round on run 018's flow databases, unfinished
======================================================================

Commit 853e213 adds a clock round to the ECO, ahead of the timing round, for
the three clock pins that run 018 left over the slew limit on the routed
wires. A clean clone of 853e213, beside the project, took run 018's flow
results (synthesis to the routed, finished base database) into its build
folder, with their stage stamps, and ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty HOME. The stamps of every flow stage
matched, since 853e213 changes none of their inputs, and make built nothing
before the ECO. The run started at 09:46.

Clock round
-----------

On sign-off's extraction of run 018's routed database, the clock round
wrote::

    eco: routed: setup -0.145 ns, hold -0.020 ns, setup TNS -0.145 ns
    eco: worst register clock-pin slew 0.402 ns on the routed wires
    clock_sizing: 9 of 3256 tree buffers sized; worst clock-net slew 0.453 ns before, 0.437 ns after;
      16 drivers still over 0.20 ns
    clock_sizing: u_bank_k.u_ram.pending_valid$_SDFF_PN0_/CLK at 0.238 ns gets eco_clkbuf_0
    clock_sizing: u_bank_k.u_update.history_valid$_DFF_PN0_/CLK at 0.402 ns gets eco_clkbuf_1
    clock_sizing: u_lane3.a_dot_mid[0][33]$_DFF_P_/CLK at 0.307 ns gets eco_clkbuf_2
    clock_sizing: 3 clock pins over 0.21 ns buffered
    eco: 2700.0 pF of decap placed
    eco: 20 nets changed; wiring of 104643 nets removed

The three pins that run 018's extraction read over the typical limit are
the three that it buffered. Its route reached zero violations and then ran
its antenna rounds.

Sign-off's extraction of the clock round's routed database
(``build/signoff/eco-source``) reads the worst register clock-pin slew at
the typical corner as 0.134 ns, under the 0.15 ns limit, and the three
buffered pins at 24 to 30 ps::

    worst typical clock-pin slew 0.134 ns at u_lane3.a_dot_high[0][16]$_DFF_P_/CLK
    u_bank_k.u_ram.pending_valid$_SDFF_PN0_/CLK 0.030
    u_bank_k.u_update.history_valid$_DFF_PN0_/CLK 0.024
    u_lane3.a_dot_mid[0][33]$_DFF_P_/CLK 0.028

Timing round
------------

The timing round read that extraction and repaired without moving a clock
net::

    eco: routed: setup -0.036 ns, hold -0.022 ns, setup TNS -0.036 ns
    eco: worst register clock-pin slew 0.190 ns on the routed wires
    eco: after setup repair: setup 0.159 ns, hold -0.022 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.159 ns, hold 0.031 ns, setup TNS 0.000 ns
    eco: 2700.0 pF of decap placed
    eco: 79 nets changed; wiring of 104584 nets removed

Its own figures before its route are better than run 018's single round
(setup +0.079 ns there) and than release 1.1's first round (+0.139 ns). The
run was stopped at 12:11, after two passes of the timing round's detailed
route (17,238 and 5,759 violations, as in the flow's route), when the
session had to land, so its sign-off, record and own checks did not run. The clock-pin figures
above are the project's own reading of sign-off's extraction, not a
sign-off check.

Sign-off checks on the clock round's database
---------------------------------------------

Afterwards, the flow's GDS step wrote the clock round's GDS
(``make do-gds`` of the flow with ``FLOW_VARIANT=eco_clock``, under four minutes), and
sign-off ran twelve of its layout checks on the clock round's routed
database with 2.7 nF of decap (``signoff run --only
drc,antenna,power,ir,clocks,electrical,slack,routing,grid,placement,macros,corners
-D variant=eco_clock``, 4 jobs, its own output folder), beside run 020::

    PASS  placement    3 of 3 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  electrical   19 of 19 items passed, 281 s
    FAIL  slack        35 of 42 items passed, 285 s
            fail setup/func/slow_1p08V_125C: -0.03551 ns (at least 0), u_bank_k.g_lane[3].slot[0]$_DFF_PN0_/Q to u_bank_k.u_queue.g_entry[10].u_count_gate.u_gate/GATE; 1 of 20852 endpoints miss, by 0.03551 ns in all
            fail hold/func/fast_1p32V_m40C: -0.022377 ns (at least 0), u_table0.pin_din[39]$_DFF_P_/Q to u_table0.u_sram/A_DIN[39]; 2 of 20848 endpoints miss, by 0.02652 ns in all
    PASS  corners      12 of 12 items passed, 285 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  clocks       16 of 16 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1433 s
    PASS  routing      6 of 6 items passed, 1634 s
    PASS  macros       11 of 11 items passed, 1637 s
    PASS  ir           2 of 2 items passed, 1899 s

    slew/func/typ_1p20V_25C: 133.25 ps (at most 150), 0 of 9957 pins over
    port_skew/func/slow_1p08V_125C/core_clk: 0.48873 ns (at most 0.5), u_table3.read_data[16]$_DFF_P_/CLK at 2.832, mean 2.343
    drop/VSS: 0.70008 %; drop/VDD: 0.61992 % (at most 3)
    total: 127.9 mW on the run test=workload, mode func, corner typ_1p20V_25C

The kit's DRC deck passes with the decap cells in the layout, and the clock
pins meet their limit. The slack misses are the ones that the timing
round's own reading of the same extraction shows (setup -0.036 ns, hold
-0.022 ns above) and repairs; the other checks of a sign-off (bench, LVS,
constraints and the rest) were not run here. The output folder stays in the
run's build folder and is not committed.

The port-register skew of ``core_clk`` at the slow corner, 0.489 ns against
0.5 ns, is 0.10 ns worse than release 1.1's (0.387 ns at the same register).
Timing of the clock path to ``u_table3.read_data[16]`` on both extractions
places it in one net: the trunk net of ``clkbuf_6_6_0_core_clk`` reaches the
read-data clock gate ``u_table3.u_dout_gate.u_gate`` (``sg13g2_slgcp_1``)
with 0.197 ns of wire delay and a 0.425 ns edge here, against 0.111 ns and
0.261 ns in release 1.1, and the gate's delay follows (0.517 ns against
0.472 ns). The net's routed length is 1,858 um here (Metal2 280, Metal3 359,
Metal4 450, Metal5 770) against 1,369 um in release 1.1 (Metal3 924); the
gate and the driver stand where they stood. The timing round routes every
signal net again, clock nets among them, so the figure at sign-off is the
timing round's.
