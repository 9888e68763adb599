Run 015: make signoff from a clean clone of c97247f, the ECO fixed, and its second round
========================================================================================

A clean clone of commit c97247f ran ``make signoff NUM_CORES=11``. The flow
reproduced run 014's routed database: the clock-tree stage wrote the same
lines (241 nets split with 275 copies, 39 fanout copies, 8 delay groups of
29 cells) and the ECO read the same routed figures
(``eco: routed: setup -0.179 ns, hold -0.007 ns``). The ECO then stopped::

    clock_sizing: u_bank_k.u_ram.pending_valid$_SDFF_PN0_/CLK at 0.344 ns gets eco_clkbuf_0
    [ERROR FLW-0943] no database pin for u_lane3.a_dot_mid[0][33]$_DFF_P_/CLK

Cause: ``buffer_slow_clock_pins`` looked the timer's pin up in the database
by name, and the database keeps the escapes of bracketed names
(``u_lane3.a_dot_mid\[0\]\[33\]``), which the timer's names drop. The
drive-sizing step looked up instances the same way and would have skipped
such a driver without a word. Commit b723799 maps pins and instances
through the timer (``sta::sta_to_db_pin``, ``sta::sta_to_db_inst``); a
session on run 014's database showed the name lookup returning nothing and
the mapping returning the flop's pin.

Step 1, the first ECO round (commit b723799)
--------------------------------------------

In the same clone, after ``git pull`` to b723799, ``make signoff
NUM_CORES=7`` found every stage up to the routed database unchanged (stage
stamps) and ran the ECO and the sign-off run. A second clean clone of
b723799 ran ``make eco NUM_CORES=8`` from an empty build folder: its ECO
database (``6_1_fill.odb``) is byte for byte the first clone's.

The ECO wrote::

    clock_sizing: 14 of 3257 tree buffers sized; worst clock-net slew 0.683 ns before, 0.583 ns after
    clock_sizing: 6 gates clocked one level earlier
    clock_sizing: 2 clock pins over 0.21 ns buffered
    eco: after clock sizing: setup -0.385 ns, hold -0.234 ns, setup TNS -0.465 ns
    drive_sizing: 0 drivers sized
    eco: after hold cells: setup 0.139 ns, hold 0.030 ns, setup TNS 0.000 ns
    eco: 512 nets changed; wiring of 104737 nets removed

Sign-off::

    SIGNOFF FAIL dirc_pid (not signed off): 27 passed; failed: clocks; open: slack
    fail setup/func/slow_1p08V_125C: -0.057113 ns (at least 0), u_input.lane_direction[15]$_DFF_P_/Q to u_lane2.a_dot_low[0][25]$_DFF_P_/D; 1 of 20852 endpoints miss
    fail pending/*: nothing fails under the pending row dirc_pid:clocks: remove the row

The clock items passed: port skew 0.372 ns at the slow corner
(``u_table3.read_data[16]``, 2.725 ns against a mean of 2.353 ns, 0 of 253
over), clock-pin slew 126.82 ps at the typical corner (0 of 9,957 over).
The clocks check failed only on its pending row, which nothing failed
under. Hold +0.017 ns at the fast corner, IR drop 1.21%, 127.64 mW. Own
checks 6 of 6 (idle 12.9%, 25% hits 37.2%).

Cause of the setup miss: the ECO clocked lane 2's ``a`` gate one level
earlier and buffered two clock pins, and timed them on sign-off's
extraction of the database before the change, in which the gate's new clock
pin and the new buffers have no wire. The route then took 0.196 ns from the
+0.139 ns that the repair had reached, at a lane-2 register behind that
gate. Commit 19aa1b2 runs the same ECO a second time (``make eco2``), on
sign-off's extraction of the first round's routed database, and hands off
the second round.

A probe before it ran the same steps on run 014's ECO database (a second
round on routed clock wiring in effect) and passed slack and clocks at
sign-off (setup +0.046 ns, hold +0.012 ns, clock-pin slew 145.39 ps, port
skew 0.418 ns); only the two pending rows, which nothing failed under, failed.

Step 2, the second ECO round (commit 19aa1b2)
---------------------------------------------

In the same clone, after ``git pull`` to 19aa1b2, ``make signoff
NUM_CORES=7`` kept every earlier stage (stage stamps) and ran the second
round and the sign-off run. The second round wrote::

    eco: routed: setup -0.057 ns, hold 0.017 ns, setup TNS -0.057 ns
    clock_sizing: 1 of 3256 tree buffers sized; worst clock-net slew 0.342 ns before, 0.342 ns after
    clock_sizing: 3 gates clocked one level earlier
    clock_sizing: 0 clock pins over 0.21 ns buffered
    eco: after clock sizing: setup -0.319 ns, hold -0.084 ns, setup TNS -0.319 ns
    drive_sizing: 0 drivers sized
    eco: after hold cells: setup 0.192 ns, hold 0.032 ns, setup TNS 0.000 ns
    eco: 246 nets changed; wiring of 104860 nets removed

Sign-off::

    SIGNOFF FAIL dirc_pid (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row dirc_pid:slack: remove the row
    fail pending/*: nothing fails under the pending row dirc_pid:clocks: remove the row
    pass setup/func/slow_1p08V_125C: 0.10753 ns, u_bank_p.g_lane[1].slot[0]$_DFF_PN0_/Q to u_bank_p.u_queue.g_entry[14].u_address_gate.u_gate/GATE
    pass hold/func/fast_1p32V_m40C: 0.014637 ns, trk_data[93] to u_input.trk_q[93]$_DFF_P_/D
    pass port_skew/func/slow_1p08V_125C/core_clk: 0.38652 ns (at most 0.5), 0 of 253 port registers over
    pass slew/func/typ_1p20V_25C: 133.19 ps (at most 150), 0 of 9957 pins over

Every check's items passed; the two failures are the pending rows of run
014, under which nothing failed any more. Commit 2654f47 empties
``signoff/pending``. The lock check is not applicable in a clone, which has
no locked limits beside it. Own checks: 6 of 6 passed.

The second round's clock steps moved three gates again (lane 2's ``a``
gate a further level up, table 0's read-data gate, the K bank's readback
gate), since its timer's register mean (2.469 ns) sits about 0.13 ns above
sign-off's (2.342 ns). Those moves are again timed without their wiring;
the route took 0.085 ns of the +0.192 ns. The steps are not limited to the
first round, and a third round would move gates again; this is a weakness
of the script, not met by a test.

==============================  ==========================  ==========================  ==========================
figure                          run 014                     run 015, first ECO round    run 015, second ECO round
==============================  ==========================  ==========================  ==========================
setup, slow corner              -0.007 ns, 1 endpoint       -0.057 ns, 1 endpoint       +0.108 ns
hold, worst corner              +0.021 ns                   +0.017 ns (fast)            +0.015 ns (fast)
clock-pin slew, typical         292 ps, 3 pins over         126.8 ps                    133.2 ps
port skew, slow                 0.591 ns, 8 registers       0.372 ns                    0.387 ns
capacitance, slew, fanout       met                         met                         met
IR drop, worst rail             1.23%                       1.21%                       1.20%
total / clock power             127.57 / 18.77 mW           127.64 / 18.78 mW           127.73 / 18.77 mW
cell area without macros        1,570,184 um2               1,573,386 um2               1,575,282 um2
==============================  ==========================  ==========================  ==========================

The routed layout of the second round's database is ``runs/015-route.png``
and its clock nets ``runs/015-clock.png`` (the flow's final report images).

Hand-off views
--------------

``make views NUM_CORES=8`` in the same clone built the views of the second
round's database and its check passed 65 of 65 items (Liberty against flat
timing within 0.01 ps for setup and hold arcs and 0.19 ps for
clock-to-output arcs at no load, every corner). Power, from ``signoff``'s
power check in mode ``func`` at the typical corner, 100% of 336,883 pins
annotated:

=========================  ==========  ==============  ==========  ==========
workload                   total       standard cells  SRAMs       clock tree
=========================  ==========  ==============  ==========  ==========
full load (``workload``)   127.73 mW   66.20 mW        61.53 mW    18.77 mW
idle (``idle``)            8.56 mW     8.56 mW         0.00 mW     6.36 mW
25% hits (``quarter``)     28.62 mW    24.60 mW        4.03 mW     9.59 mW
=========================  ==========  ==============  ==========  ==========

Idle 12.9% (at most 15%), 25% hits 37.2% (at most 45%), flops behind clock
gates 95.7% (9,526 of 9,957; at least 90%). The SRAM figures rest on the
kit's Liberty views, black boxes whose power tables were not checked here,
so they are estimates; only the typical corner was run for power.

Release
-------

From the main checkout at commit 2654f47, with its build folder pointed at
the clone's, ``signoff run signoff/dirc_pid.toml -D variant=eco2 -j 7
--record`` read the same database with the locked limits beside it and
wrote ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 676 s
    SIGNOFF PASS dirc_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off refuses ``--release`` and ``--record`` in one run ("CI and
releases compare figures with the record; write it in a run of your
own"), so the release bars ran in a run of their own after it, on the same
database and checkout.

``signoff run signoff/dirc_pid.toml -D variant=eco2 -j 15 --release`` then
passed the release bars, the comparison with the record included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dirc_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults
