Run 023: the counter ECO's timing round with kept wiring held, from a clean clone
=================================================================================

Run 023 built the counter-write ECO of release 1.3 with ``make`` in a clean
clone of ``main`` beside the project, and signed off both configurations
with ``make signoff``. The clone's build folder held a copy of run 020's
(release 1.2's clean build), and the clone's files were dated before the
copied results, since the flow's own rules compare dates; the stage stamps
(``scripts/stage_stamps.py``), which compare content, matched for every
stage of release 1.2 from synthesis to its ECO, so none of them was built
again. Everything of the counter-write ECO was built in this run, on eleven
threads, with an empty HOME:

==========  ======  ==================================================================
commit      start   what ran
==========  ======  ==================================================================
b186a8b     06:05   ``make eco_counters_timing``: the patches, the patched RTL's
                    synthesis and the ECO (``flow/eco_counters.tcl``); stopped at
                    06:53, before the timing rounds, once the probes below had
                    shown where the rounds' rerouted nets came from
84f2486     07:17   the same command: the two timing rounds with the changed nets
                    routed with kept wiring held; the first round ran to its GDS,
                    the second stopped in its repair (RSZ-0074)
309bab8     08:29   the same command with one timing round
37818cd     09:06   ``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--record``: release 1.2
                    signed off again (SIGNOFF PASS) with its own checks; the ECO's
                    sign-off failed on routing, DRC and LVS (below), and the command
                    was stopped in the ECO's own checks
d6758b1     09:15   ``make views SIGNOFF_VARIANT=eco_counters_timing`` into folders of
                    its own, on four threads, for the first database (the first
                    attempt, at 37818cd, stopped on the views script's macro list)
905b192     09:59   ``make signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record``: the
                    timing round again with the kept nets' patches held, the ECO's
                    sign-off and its own checks
905b192     10:38   the same ``make views`` on the signed-off database
905b192     10:58   ``signoff run signoff/dirc_pid_eco.toml --release`` in a folder
                    of its own, six jobs
==========  ======  ==================================================================

The commits between them change the timing round's scripts, the Makefile's
rounds and the stage stamps' list of the round's inputs; the ECO's own
inputs (``flow/eco_counters.tcl``, ``flow/eco_common.tcl``,
``scripts/eco_cone.py``, ``flow/antenna_rounds.tcl``,
``flow/global_route.tcl`` and the patches) are those of b186a8b, and the
stamps kept the ECO's database from the first command. Beside the run, the
probes ran in OpenROAD sessions of their own on four threads, on run 022's
databases in the project's build folder.

The ECO
-------

The ECO's lines equal run 022's r1 to the figure (``runs/022-eco.rst``)::

    eco: after the repair, placement estimates: setup 0.279 ns, hold 0.011 ns, setup TNS 0.000 ns
    eco: 7609 decap cells moved, 157 back in place
    eco: 3507 nets changed, their wiring removed
    eco: after the ECO, own extraction: setup -1.503 ns, hold 0.013 ns, setup TNS -25.560 ns

and the detailed route's passes read 9,397, 5,783, 5,865, 145, 10 and 0
violations, as r1's did. The timing round's first line, on sign-off's
extraction of this database, reads r1's slack too::

    eco: counter ECO, sign-off's extraction: setup -2.205 ns, hold 0.028 ns, setup TNS -56.810 ns

Where the rounds' rerouted nets came from
-----------------------------------------

Run 022's rounds rerouted 98 to 106 changed nets each, and sign-off's count
of rerouted nets rose by 160 and 154. Two probes on run 022's c3 database,
with the fill cells removed as the round does, found why:

- t7: a detailed route of c3 with nothing changed read 688 violations after
  its first pass and 676 after its second, 586 of them Metal1 spacing and 90
  Metal2 spacing. Of the 980 nets named in them, 685 are clock nets, which
  carry the tree's non-default rules, and 255 are the supply nets; 316 name
  clock buffers. c3 passed sign-off's DRC, and its own route had ended with
  none. The same pass without a global route in the session read the same
  counts at 40% (stopped there).
- t6: 46 new nets of c3 had their wiring removed and were routed in a
  scratch session with every other wire held (below); the session's route
  ended with 3 violations against held wiring. With that wiring copied in,
  the round's detailed route read 688, 688 and 688 violations in its first
  three passes and 0 in its fourth, and moved 316 kept nets doing so.

So the rounds' route moved kept nets mostly to clear faults that a fresh
detailed route reads in kept clock wiring, not around the changed nets;
this is also how run 022's r1t moved the K-bank path's nets.

The held route
--------------

``flow/eco_held.tcl`` follows ``signoff help closing``, section "ECOs": the
round writes its global routes and a DEF with the changed nets' wiring
removed; a scratch session (``flow/eco_held_scratch.tcl``) reads the DEF,
turns every other signal net into a special net with its wiring as special
shapes (1,446,918 shapes on 107,278 nets), reads the changed nets' global
routes and routes them in at most eight passes; each routed net's wiring is
written opcode by opcode and copied into the round's database. Where the
scratch route ends with violations, the held nets that they name are routed
too in the next pass, up to three passes; the round's own detailed route
runs only if violations remain. The copy was checked on c3 by writing every
one of its 107,425 nets' wiring, copying it back and comparing the raw wire
data, which was equal for every net. The first attempt at the copy stopped
on ``dbWireDecoder::getRect``, which has no Tcl binding: the rectangle's
four values are read from the wire's data after the opcode.

Timing rounds
-------------

The first round (commit 84f2486)::

    eco: after sizing, sign-off's extraction: setup 0.208 ns, hold 0.028 ns, setup TNS 0.000 ns
    eco: 78 cells resized, 12251 start cells moved
    eco: 170 nets changed, their wiring removed
    held_route: pass 1 routed 170 nets, 69 violations, 47 held nets in them
    held_route: pass 2 routed 217 nets, 7 violations, 6 held nets in them
    held_route: pass 3 routed 223 nets, 0 violations, 0 held nets in them
    held_route: wiring of 223 of 223 nets copied
    eco: antenna round 1, diodes on 1 nets
    held_route: pass 1 routed 1 nets, 0 violations, 0 held nets in them
    eco: 52 of 107255 kept nets rerouted by the round's route

The "start cells moved" are nearly all decap cells, which the legalizer was
free to move and which sign-off does not count. The scratch route's passes
read 1,189 violations after their first iteration and 69, 7 and 0 after
their last. Sign-off's extraction of this database read +0.169 ns of setup
and +0.028 ns of hold (the second round's first line), and sign-off's
frozen check on it counted 5,803 rerouted nets and 59 moved cells.

The second round found two endpoints under its 0.2 ns margin and stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place31059/X' and
      net 'net31059' at grid (1450800, 500400): found route to 1 pins, expected 2

the repair fault of run 022's a1 and a2. Its purpose in run 022, repairing
release 1.2's paths that the first round's route had moved, was gone, so
commit 309bab8 runs one round, which the third command built again.

First sign-off: faults against kept nets' patches
-------------------------------------------------

``make signoff`` at 37818cd signed off release 1.2 again (SIGNOFF PASS, 29
checks, the own checks 6 of 6) and then failed the ECO's configuration on
three checks, with 27 passed, among them slack (+0.169 ns setup, +0.028 ns
hold), frozen (466 removed and 59 moved cells listed) and the goals
(5,803 nets rerouted)::

    FAIL  lvs          10 of 11 items passed
            fail shorts: 10 shorts: u_bank_k.arrival_valid[1] [_163797_/A (1516.32, 704.97)] with _141482_ ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.b: 43 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...
            fail rule/M4.b: 11 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' ...
    FAIL  routing      4 of 8 items passed
            fail rules/Short/Metal3: 11 ...

The routing check names a rerouted net and a kept one in each fault, and
the DRC markers are edge pairs 0.17 um apart. The path iterator that turned
held wiring into special shapes gives a wire's segments and vias but not
its patches (the RECT entries of a DEF wire:
140,639 on Metal2, 36,208 on Metal3, 14,191 on Metal4 and 1,532 on Metal5
in c3), so the scratch route could not see them. Commit 905b192 adds each
patch as a special shape, read with the wire decoder relative to the point
before it on the decoder's layer; for c3's net ``eco__048940_`` that gives
the two Metal2 patches that its DEF lists. The held nets then carried
191,684 patches, and the round again ran three passes::

    held_route: pass 1 routed 170 nets, 72 violations, 49 held nets in them
    held_route: pass 2 routed 219 nets, 7 violations, 6 held nets in them
    held_route: pass 3 routed 225 nets, 0 violations, 0 held nets in them
    eco: 54 of 107255 kept nets rerouted by the round's route
    eco: after the timing round, own extraction: setup 0.479 ns, hold 0.013 ns, setup TNS 0.000 ns

Sign-off
--------

``make signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record`` at 905b192 then
signed off the ECO's configuration::

    PASS  frozen       7 of 7 items passed, 336 s
            note: placement: frozen.except allows 525 changes
    PASS  lvs          11 of 11 items passed, 1103 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1163 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dirc_pid_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.167 ns in mode ``func`` at the slow corner, hold +0.028 ns at
the fast corner, 5,804 nets rerouted, and the project's own checks
6 of 6 (idle 13.6% and 25% load 37.6% of full load). Release 1.2's row of ``runs/signoff.csv`` was written again
with the same figures by the first ``make signoff``; this command wrote the
ECO's row. The release bars of the ECO's configuration ran on the same
database in a run of their own (``signoff run signoff/dirc_pid_eco.toml
--release``, six jobs): SIGNOFF PASS with 31 checks, the record
comparison with the new row among them (22 of 22 items).

``make views SIGNOFF_VARIANT=eco_counters_timing`` (d6758b1's views
script, into folders of its own, four threads) built every view and the
three power reports from this database in 15 minutes, and the views check
passed 66 of 66 items: full load 127.957 mW (clock tree 19.104 mW), idle
9.019 mW, 25% load 29.01 mW, 95.7% of flops behind clock gates.

Before and after
----------------

Release 1.2's figures are run 020's at sign-off; run 022's are its c3
database's; run 023's are this run's sign-off, own checks and views, and
``scripts/decap_report.tcl`` (84,010 decap cells, 2,699.998 pF, 58.5% of
the free sites).

==========================  =====================  =================  =================
figure                      release 1.2 (run 020)  run 022, c3        run 023
==========================  =====================  =================  =================
timing rounds               --                     two, changed nets  one, changed nets
                                                   routed among kept  routed with kept
                                                   wiring             wiring held
cells added                 --                     3,228              3,228
cells removed               --                     466                466
cells resized               --                     87                 77
cells moved                 --                     73                 59
nets rerouted               --                     6,027              5,804
setup (ns)                  +0.070                 +0.088             +0.167
hold (ns)                   +0.024                 +0.028             +0.028
port-register skew (ns)     0.493                  0.488              0.488
clock-pin slew (ps)         125.3                  125.3              125.3
IR drop (%)                 0.70                   0.68               0.66
full-load power (mW)        127.86                 127.97             127.96
idle, 25% load (% of full)  13.6, 37.6             13.6, 37.6         13.6, 37.6
decap (pF)                  2,700                  2,700              2,700
flops behind clock gates    95.7%                  95.7%              95.7%
DRC, LVS                    clean                  clean              clean
==========================  =====================  =================  =================

"Cells moved" and "nets rerouted" are sign-off's figures; sign-off counts
no decap cell as moved. The worst setup path is of release 1.2's own
worst family, a K-bank queue count-gate enable
(``u_bank_k.g_lane[1].slot[2]`` to ``g_entry[0]``'s gate, +0.167 ns): the
round sized release 1.2's cells on those paths too, up to its 0.2 ns
margin on sign-off's extraction, and the route of the changed nets no
longer moved their wires. The tightest electrical figure is still the K
bank's SRAM address pin, 0.589 ns against 0.595 ns.

Pictures
--------

``runs/023-eco-cells.png`` shows the signed-off database: the cone cells
and their buffers in red, the decap cells that the ECO and its round moved
in blue (17,591), the SRAMs grey (``scripts/eco_picture.tcl``).
``runs/023-route.png`` is its routed layout (the flow's final report image,
``scripts/layout_png.sh``).

What is open
------------

- Release 1.2's half of ``make signoff`` and the ECO's half ran as two
  commands on the same clone (37818cd and 905b192; the second changed only
  the timing round's scratch script), and the clone's build folder started
  from run 020's release 1.2 stages, which the stamps kept; a single
  ``make signoff`` from an empty build folder (about 6 h) was not run.
- A fresh detailed route of an ECO database reads several hundred faults in
  kept clock wiring (t7); sign-off's routing check holds nets with a
  non-default rule to the LEF's spacing and passes them. Their cause inside
  the router was not found; the held route only keeps the round away from
  them. The ECO's own route (``flow/eco_counters.tcl``) still routes its
  3,507 changed nets among the kept wiring and moves about 2,200 kept nets
  (5,713 rerouted after it, run 022).
- The held route's copy reads a patch's rectangle from the wire's raw data,
  since ``dbWireDecoder::getRect`` has no Tcl binding.
