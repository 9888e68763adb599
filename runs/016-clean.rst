Run 016: one make signoff from a clean clone of 035634c, with the record
========================================================================

A clean clone of commit 035634c, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--record``: synthesis,
the flow to the routed database, both rounds of the timing ECO, the sign-off
run with ``--record`` and the project's own checks, in one command. The
locked limits stood beside the clone, so the lock check ran in it. The
flow and ECO inputs of 035634c are those of commit 19aa1b2, from which run
015's database came in steps.

Reproduction of run 015
-----------------------

Every stage's database up to detailed routing has the checksum that run
015's flow printed (``5_2_route`` 8d3c2d33d8956ec9aade, ``6_1_fill``
fdd505b0a8aeae38d7de). Only ``5_1_grt`` differs in its checksum; its log is
line for line run 015's apart from the folder names and run times. The
first ECO round's database (``eco/6_1_fill.odb``) and the second round's
(``eco2/6_1_fill.odb``) are byte for byte run 015's; the second round's GDS
differs only in its header's time stamp. The ECO wrote run 015's lines::

    eco: routed: setup -0.179 ns, hold -0.007 ns, setup TNS -0.179 ns
    clock_sizing: 6 gates clocked one level earlier
    clock_sizing: 2 clock pins over 0.21 ns buffered
    eco: after the ECO: setup 0.139 ns, hold 0.030 ns, setup TNS 0.000 ns
    eco: routed: setup -0.057 ns, hold 0.017 ns, setup TNS -0.057 ns
    clock_sizing: 3 gates clocked one level earlier
    clock_sizing: 0 clock pins over 0.21 ns buffered
    eco: after the ECO: setup 0.192 ns, hold 0.032 ns, setup TNS 0.000 ns

Sign-off and own checks
-----------------------

Inside the same ``make signoff``, sign-off read the second round's
database with ``--record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 383 s
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1506 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dirc_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    setup/func/slow_1p08V_125C: 0.10753 ns, u_bank_p.g_lane[1].slot[0]$_DFF_PN0_/Q to u_bank_p.u_queue.g_entry[14].u_address_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C: 0.014637 ns, trk_data[93] to u_input.trk_q[93]$_DFF_P_/D
    hold/shift/fast_1p32V_m40C: 0.014637 ns, trk_data[93] to u_input.trk_q[93]$_DFF_P_/D
    port_skew/func/slow_1p08V_125C/core_clk: 0.38652 ns (at most 0.5), 0 of 253 port registers over
    slew/func/typ_1p20V_25C: 133.19 ps (at most 150), 0 of 9957 pins over
    drop/VDD: 1.2018 % (at most 3); drop/VSS: 0.82042 % (at most 3)
    total: 127.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The record it wrote, ``runs/signoff.csv``, is byte for byte the one that
run 015's record run wrote, so the clone's working tree stayed clean. The
own checks then passed 6 of 6 (idle 12.9%, 25% hits 37.2%, gated flops
95.7%; ``core_clk`` register insertion 2.391 ns mean by the own clock check,
``cfg_clk`` 0.751 ns), and ``make signoff`` ended with status 0 after
13,620 s. Every figure equals run 015's (``runs/015-clean.rst``), whose
layout and clock pictures therefore show this database too.

Release run and views
---------------------

The same clone was then pulled to commit 25c06b3. The pull brought
documents, this record, and the scripts of the views and the power reports
(the SRAM figure marked as an estimate, the antenna areas in the
abstract); none of them is an input of a flow stage. The stage stamps found
every stage's inputs unchanged and no stage ran again; only the flow's
finish target merged the base variant's GDS again (a new header time
stamp), which the signed-off second round does not use.

``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--release`` ran the release bars
on the same database, the comparison with the record included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dirc_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed 6 of 6 again, and the command ended with status
0 after 1,945 s.

Beside it, ``make views NUM_CORES=4`` built every view and the three power
reports in 1,026 s, and the views check passed 66 of 66 items: the GDS equals
the second round's, the abstract's pins, edges, supply pins and antenna
areas (228 pins with gate area and 131 with diffusion area, as the kit's
cell views give them; 22 inputs that no gate reads) agree with the
database, and the Liberty views agree with flat timing within 0.01 ps for
setup and hold arcs and 0.19 ps for clock-to-output arcs at no load, at
every corner. ``make views-faults`` caught 10 of 10 damaged copies (858 s), the
abstract without one pin's gate area among them (``lef/antenna``).

Power, from ``signoff``'s power check in mode ``func`` at the typical
corner, 100% of 336,883 pins annotated, equal to run 015's:

=========================  ==========  ==============  ==========  ==========
workload                   total       standard cells  SRAMs       clock tree
=========================  ==========  ==============  ==========  ==========
full load (``workload``)   127.73 mW   66.20 mW        61.53 mW    18.77 mW
idle (``idle``)            8.56 mW     8.56 mW         0.00 mW     6.36 mW
25% hits (``quarter``)     28.62 mW    24.60 mW        4.03 mW     9.59 mW
=========================  ==========  ==============  ==========  ==========

Idle 12.9% (at most 15%), 25% hits 37.2% (at most 45%), flops behind clock
gates 95.7% (9,526 of 9,957; at least 90%). Each report now marks its SRAM
figure as an estimate from the kit's SRAM Liberty views and says that only
the typical corner was run.

Antenna probe with a stricter deck
----------------------------------

A copy of the kit's antenna deck that gives no credit to a diode joined
only by a higher metal (the kit's deck counts it) ran on run 015's GDS,
whose layout is this run's (33 minutes, one thread). It reported three
nets, each at a cumulative Metal1-and-Metal2 ratio of 201.8 against 200
(rule Ant.b, two gates each). All three lie inside the kit's SRAM layouts,
two in ``u_table0.u_sram`` (512x64) and one in
``u_bank_e.u_ram.g_sram256.u_sram`` (256x32, two ports), none on the
block's own wiring. The flow's
antenna check and the kit's deck in sign-off pass them. The probe is not
part of ``make signoff``.
