Run 020: one make signoff from a clean clone of 2fca610, both ECO rounds
========================================================================

A clean clone of commit 2fca610, beside the project so that the locked
limits applied, with an empty build folder and an empty HOME, ran ``make
signoff NUM_CORES=11 SIGNOFF_FLAGS=--record`` in one command: synthesis,
the flow to the routed database with the finished clock tree and 2.7 nF of
decap cells, the ECO's clock round and timing round, the sign-off run with
``--record`` and the project's own checks. The flow and ECO inputs of
2fca610 are those of commit 853e213 (run 019); the commits between them
changed documents, run records and a Makefile comment only. The run started at
12:37. Beside it ran a four-job sign-off probe of run 019's clock round
(``runs/019-eco.rst``) until 13:15, and short timing scripts of one or two
threads until 14:00 and during its own checks.

Flow
----

Every stage's database up to detailed routing has the checksum that run
018's flow printed, ``5_2_route`` 80756021f1c42d068bfb among them, apart
from ``5_1_grt`` (as in runs 015 and 016) and synthesis's intermediate
files, whose checksums carry folder names. So the clock-tree stage, the
global route and the decap placement wrote run 018's lines
(``runs/018-clean.rst``)::

    clock_buffers: 181 level buffers moved above their gates, as sg13g2_buf_1
    cts_repair: 181 of 208 queue entry gates lifted; worst enable setup -0.477 ns before and
      -0.388 ns after at the lifted gates, -0.925 and -0.928 ns at all queue entry gates
    clock_sizing: 16 of 3257 tree buffers sized; worst clock-net slew 0.221 ns before, 0.147 ns after
    clock_sizing: 5 gates clocked one level earlier
    clock_sizing: 0 clock pins over 0.15 ns buffered
    [INFO DPL-0056] Placed 83876 decap cells. Total capacitance: 2.699993

Detailed routing reached zero violations in 45 min.

ECO
---

The clock round read sign-off's extraction of the routed database and
buffered the three register clock pins that run 018 had shown over the
typical limit, as run 019 did::

    eco: routed: setup -0.145 ns, hold -0.020 ns, setup TNS -0.145 ns
    eco: worst register clock-pin slew 0.402 ns on the routed wires
    clock_sizing: 9 of 3256 tree buffers sized; worst clock-net slew 0.453 ns before, 0.437 ns after;
      16 drivers still over 0.20 ns
    clock_sizing: 3 clock pins over 0.21 ns buffered
    eco: 2700.0 pF of decap placed
    eco: 20 nets changed; wiring of 104643 nets removed

The timing round then read sign-off's extraction of the clock round's
route::

    eco: routed: setup -0.036 ns, hold -0.022 ns, setup TNS -0.036 ns
    eco: worst register clock-pin slew 0.190 ns on the routed wires
    eco: after setup repair: setup 0.159 ns, hold -0.022 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.159 ns, hold 0.031 ns, setup TNS 0.000 ns
    eco: 2700.0 pF of decap placed
    eco: 79 nets changed; wiring of 104584 nets removed

The timing round's route reached zero violations with one antenna round,
and the flow's final report and GDS followed. The ECO's own timing on its
extraction after the route read the same figures as before it (setup
+0.159 ns, hold +0.031 ns).

Sign-off and own checks
-----------------------

Inside the same ``make signoff``, sign-off read the timing round's
database with ``--record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 438 s
    PASS  power        4 of 4 items passed, 454 s
    PASS  lvs          11 of 11 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  routing      6 of 6 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dirc_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    setup/func/slow_1p08V_125C: 0.069819 ns, u_bank_k.g_lane[1].bin[5]$_DFF_PN0_/Q to u_bank_k.u_queue.g_entry[10].u_count_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C: 0.024291 ns, trk_data[28] to u_input.trk_q[28]$_DFF_P_/D
    port_skew/func/slow_1p08V_125C/core_clk: 0.49321 ns (at most 0.5), u_table3.read_data[16]$_DFF_P_/CLK at 2.832, mean 2.339
    slew/func/typ_1p20V_25C: 125.33 ps (at most 150), u_lane3.a_dot_high[0][16]$_DFF_P_/CLK; 0 of 9957 pins over
    drop/VSS: 0.70025 %; drop/VDD: 0.6265 % (at most 3)
    total: 127.9 mW on the run test=workload, mode func, corner typ_1p20V_25C

The other 20 checks (design, bench, size, placement, structure, antenna,
coverage, crossings, equiv, grid, parasitics, mutants, electrical, corners,
macros, gatesim, constrained, exceptions, sdc, rtl) passed as well. The
record it wrote, ``runs/signoff.csv``, changes five figures against
release 1.1's: setup and hold slack, power, cell area (1,565,203 um2
against 1,575,282) and wire length (6.746 m against 6.780 m). The own
checks then passed 6 of 6 (idle 13.6%, 25% hits 37.6%, gated flops 95.7%;
``core_clk`` register insertion 2.390 ns mean by the own clock check,
``cfg_clk`` 0.754 ns), and ``make signoff`` ended at 16:51, after 4 h 13 min,
without an error.

Before and after
----------------

Release 1.1 is run 016's database; release 1.2 is this run's. Sign-off
figures come from each run's sign-off with ``--record``; insertion, skew
and the buffer counts from ``scripts/clock_tree.tcl`` on each ECO database
with its own extraction (the own check, run on release 1.1's database
afterwards for the counts); decap from ``scripts/decap_report.tcl``.

==========================================  ======================  ======================
figure                                      release 1.1 (run 016)   release 1.2 (run 020)
==========================================  ======================  ======================
setup, slow corner, mode func               +0.108 ns               +0.070 ns
hold, fast corner                           +0.015 ns               +0.024 ns
worst queue address-gate enable (setup)     +0.108 ns               +0.239 ns
worst queue count-gate enable (setup)       +0.205 ns               +0.070 ns
core_clk register insertion, mean           2.391 ns                2.390 ns
core_clk register skew, min to max          1.507 ns                1.592 ns
clock-pin slew, typical corner              133.2 ps                125.3 ps
port-register skew, slow corner, core_clk   0.387 ns                0.493 ns
IR drop VDD / VSS                           1.20% / 0.82%           0.63% / 0.70%
full load                                   127.73 mW               127.86 mW
idle (standard cells)                       8.56 mW, 12.9%          9.00 mW, 13.6%
25% hits                                    28.62 mW, 37.2%         28.96 mW, 37.6%
decap placed                                none                    84,010 cells, 2,700 pF,
                                                                    60.1 uW, 57.5% of free
core_clk tree cells above / below gates     321 / 2,919             502 / 2,738
==========================================  ======================  ======================

Idle power rises by 0.44 mW, 0.7 points of the ratio. The 181 lifted
``sg13g2_buf_1`` buffers now switch above their gates at idle (review
finding C1 estimated 1.9 mW had they been ``sg13g2_buf_8``), and the decap
leakage is 0.06 mW of the rise. The idle report's clock tree (buffers and
gates) reads 6.74 mW against release 1.1's 6.36 mW, so the tree holds
0.38 mW of the rise; how that splits between the lifted buffers and the
other tree changes was not separated.

Setup and R16
-------------

R16's change pays at sign-off: the queue address-gate enables, the worst
endpoints of release 1.1, gain 0.131 ns at the worst of them, and
``u_bank_p.u_queue.g_entry[14].u_address_gate`` itself goes from +0.108 to
+0.357 ns. Setup at sign-off is still 0.038 ns below release 1.1's, because
the worst endpoint is now a count-gate enable of the K bank,
``u_bank_k.u_queue.g_entry[10].u_count_gate``. Those gates have five leaves
and keep their subtree (review finding C2); release 1.1's worst count-gate
enable read +0.205 ns (``g_entry[20]`` of the same bank).
On the clock round's extraction
the design's worst was -0.036 ns (this endpoint, in sign-off's slack check
on run 019's clock round, whose ECO lines are the same); the timing round's
setup repair took the design's worst to +0.159 ns, and at sign-off after
its route this endpoint reads 0.089 ns less than that, as the second round of release
1.1 lost 0.084 ns (+0.192 to +0.108 ns). Hold improved by 0.009 ns.

Port-register skew
------------------

The port-register skew of ``core_clk`` at the slow corner is 0.493 ns
against the 0.5 ns limit, 0.106 ns more than release 1.1's, at the same
register (table 3's read data). The cause is one trunk net, read on run
019's clock round (``runs/019-eco.rst``): the clock-tree stage moves the
read-data gate ``u_table3.u_dout_gate.u_gate`` onto
``clknet_6_6_0_core_clk`` (``clock_sizing: ... moves from
clknet_leaf_272_core_clk to clknet_6_6_0_core_clk``), and that net's route
reaches the gate about 0.45 mm away with about 0.2 ns of wire delay and a 0.43 ns
edge. The margin of 7 ps is the thinnest of the sign-off figures; it is
listed as open in the README.

Electrical margin
-----------------

The tightest electrical figure at sign-off is the slew at
``u_bank_k.u_ram.g_sram256.u_sram/A_ADDR[2]``, 0.589 ns against the
SRAM view's 0.595 ns at the slow corner; release 1.1's tightest pin read
0.424 ns. Timing of the path on both extractions shows the last repeater
before the pin: here ``wire45648`` (``sg13g2_buf_8``) drives 0.316 pF of
wire to the pin (0.559 ns edge at the pin at that path's arrival, 0.201 ns of
wire delay); in release 1.1, ``wire45657`` stood near the pin and drove
0.100 pF (0.153 ns). Placement is the same in both runs, so the repeater
came from a later repair stage; which one was not traced. The path has
5.8 ns of setup slack, so a repeater at the pin costs nothing.

Antenna probe with a stricter deck
----------------------------------

The copy of the kit's antenna deck that gives no credit to a diode joined
only by a higher metal (``runs/016-clean.rst``) ran on this run's GDS
(one thread, 1,708 s). It reported one net, at a cumulative Metal1 and
Metal2 ratio of 201.8 against 200 (rule Ant.b, two gates, each reported for
six layers), at x 2,224.9 um and y 1,559 to 1,562 um, inside the kit's
layout of ``u_bank_e.u_ram.g_sram256.u_sram``, and none on the block's own
wiring. Release 1.1's probe reported three such nets, this one among them.
Sign-off's antenna check and the kit's deck pass it. The probe is not part
of ``make signoff``.

Pictures
--------

``runs/020-route.png`` is the routed layout of the timing round's database
(the flow's final report image, ``scripts/layout_png.sh``);
``runs/020-clock.png`` the clock tree of the same database (the flow's
clock image); ``runs/020-decap.png`` the decap share of the free sites in
red over the cell density in grey (``scripts/decap_picture.tcl``: 84,010
cells, 2,700 pF). By 4 by 4 tiles of the core, the four middle tiles hold
68 to 85% of their free sites in decap, the west corner tiles 9 and 11% and
the east corner tiles 55 and 66%.

Release run and views
---------------------

The same clone was then pulled to commit f97c45b, which brings the record
that this run wrote, its pictures and run 019's record; none of them is an
input of a flow stage. The stage stamps found every stage's inputs
unchanged and no stage ran again; only the flow's finish target merged the
base variant's GDS again, which the signed-off timing round does not use.

``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--release`` ran the release bars
on the same database, the comparison with the record included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dirc_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed 6 of 6 again, and the command ended with status 0
after about 25 minutes.

Beside it, ``make views NUM_CORES=4`` built every view and the three power
reports in about 13 minutes, and the views check passed 66 of 66 items: the
GDS equals the timing round's, the abstract's pins, edges, supply pins and
antenna areas (228 pins with gate area and 133 with diffusion area; 22
inputs that no gate reads) agree with the database, and the Liberty views
agree with flat timing within 0.01 ps for setup and hold arcs and 0.19 ps
for clock-to-output arcs at no load, at every corner. ``make views-faults NUM_CORES=4``,
afterwards, caught 10 of 10 damaged copies of these views (about 12 minutes).

Power, from the three reports (``signoff``'s power check in mode ``func``
at the typical corner, 100% of the pins annotated; the decap leakage from
the typical Liberty, given apart from the totals):

=========================  ==========  ==============  ==========  ==========  ==========
workload                   total       standard cells  SRAMs       clock tree  decap
=========================  ==========  ==============  ==========  ==========  ==========
full load (``workload``)   127.86 mW   66.33 mW        61.53 mW    19.06 mW    0.060 mW
idle (``idle``)            9.00 mW     9.00 mW         0.00 mW     6.74 mW     0.060 mW
25% hits (``quarter``)     28.96 mW    24.94 mW        4.03 mW     9.94 mW     0.060 mW
=========================  ==========  ==============  ==========  ==========  ==========

Idle 13.6% (at most 15%), 25% hits 37.6% (at most 45%), flops behind clock
gates 95.7% (9,526 of 9,957; at least 90%).
