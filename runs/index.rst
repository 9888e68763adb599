Runs
====

Each row is one flow run of the full design at eight slots. Timing is at the
slow corner with 5% OCV and the locked uncertainty. Hold is at the corner the
stage reports. Area is the standard-cell area without fill. The record of each
run that decided something is linked from its number.

===  =============================  =======  ====================  ==========  ============  ========  ==========  ===============
run  stage reached                  commit   WNS (ns)              TNS (ns)    hold (ns)     overflow  DRC count   cell area (um2)
===  =============================  =======  ====================  ==========  ============  ========  ==========  ===============
001  synthesis at 4, 8, 12 slots    1231e9e  --                    --          --            --        --          --
002  detailed placement             48ceb07  -0.02 (GP), +0.06     0.00        -0.68 (a)     0 (b)     --          1,423,368
003  detailed route, not converged  8aac719  -0.009 (CTS), +0.002  0.00        +0.050        0         47,985      --
004  routed, GDS, sign-off run      fe92c90  -1.901 (c)            -263.7 (c)  -0.234 (c)    0         0           1,625,715
005  routed, GDS, sign-off run      4d060d1  -0.198 (c)            -1.597 (c)  -0.082 (c)    0         0           1,547,712
006  timing ECO on run 005, routed  (d)      -1.024 (c)            --          -0.954 (c)    --        0           --
007  routed, GDS, sign-off run      da07b51  -0.175 (c)            -0.317 (c)  -0.134 (c)    0         0           1,548,238
008  timing ECO on run 007, routed  420f9b2  -1.080 (c)            -8.744 (c)  -0.064 (c)    --        18,955 (e)  1,551,484
009  clock-tree probes, a run       79e9dc5  -0.16 (CTS)           --          +0.05 (CTS)   --        --          --
     stopped in detailed route
010  routed, GDS, sign-off run      33824e0  +0.017 (c)            0.000 (c)   -0.006 (c)    0         0           1,560,707
013  timing ECO on run 010, signed  40bd632  +0.029 (c)            0.000 (c)   +0.028 (c)    --        0           1,561,988
014  make signoff, clean clone      f073d4d  -0.007 (c)            -0.007 (c)  +0.021 (c)    0         0           1,570,184
015  make signoff, clean clone,     19aa1b2  +0.108 (c)            0.000 (c)   +0.015 (c)    0         0           1,575,282
     two ECO rounds; signed off
016  one make signoff, clean        035634c  +0.108 (c)            0.000 (c)   +0.015 (c)    0         0           1,575,282
     clone; run 015 reproduced
017  clock-tree, decap and route    c5e5add  -0.05 (CTS), +0.002   --          +0.05 (CTS)   0         --          --
     probes on run 016's placement           (GRT)
018  make signoff, clean clone,     c5e5add  0.000 (GRT), +0.079    0.000 (f)   +0.030 (f)    0         0           --
     stopped in the ECO                      (f)
019  ECO clock and timing rounds    853e213  --                    --          --            --        0           --
     on run 018's flow, unfinished
020  make signoff, clean clone,     2fca610  +0.070 (c)            0.000 (c)   +0.024 (c)    0         0           1,565,203
     signed off as release 1.2
021  counter-write ECO on run       b85cba8  +0.198 (placement     0.000       +0.011        --        --          --
     020's database, placed and              estimates)
     repaired; route not finished
022  counter-write ECO on run       6790dd0  +0.088 (c)            0.000 (c)   +0.028 (c)    0         0           1,594,282
     020's database, routed, two
     timing rounds, sign-off run
023  counter-write ECO from a       905b192  +0.167 (c)            0.000 (c)   +0.028 (c)    0         0           1,594,130
     clean clone, one timing round
     with kept wiring held, signed
     off as release 1.3 (g)
024  make signoff, clean clone,     cfd9f58  +0.072 (c)            0.000 (c)   +0.030 (c)    0         0           1,535,349
     both ECO rounds; release 1.4,
     not signed off: port skew at
     the slow corner (h)
025  run 024's build from its ECO   609536e  +0.154 (c)            0.000 (c)   +0.026 (c)    0         0           1,535,454
     clock round, port registers
     delayed; not signed off: one
     load and one clock pin (i)
026  closing round on run 025's     277a113  +0.154 (c)            0.000 (c)   +0.026 (c)    0         0           1,535,470
     database, changed nets
     routed alone; signed off as
     release 1.4 (i)
027  make signoff, clean clone,     1f6ec1a  +0.176 (c)            0.000 (c)   +0.025 (c)    0         0           1,549,675
     antenna diodes at the SRAMs;
     signed off as release 1.5 (j)
===  =============================  =======  ====================  ==========  ============  ========  ==========  ===============

(a) before the clock tree, at the SRAM inputs. (b) trial global route. The DRC
count of run 003 is the router's violations after its first pass. (c)
sign-off's timing on extracted parasitics, slow corner with maximum RC for
setup and fast corner with minimum RC for hold; the DRC count of run 004 is
the router's, and the kit's deck is in the sign-off record. Run 005's
whole sign-off run was not recorded (``runs/005-route.rst``). (d) run 006 ran
the ECO script as it stood between commits afea061 and da07b51, not
committed; da07b51 holds it with the fixes that run 006 called for
(``runs/006-eco.rst``). (e) sign-off's reading of the
routed wires: the ECO's database had lost the router's minimum-area
patches (``runs/008-eco.rst``). (f) the ECO's own timing on sign-off's
extraction, after its repairs and before its route. (g) a clean clone whose build
folder held run 020's release 1.2 stages, which the content stamps kept. (h) one command from an empty build folder;
sign-off failed the port-register skew of ``core_clk`` at the slow corner
(0.679 ns against 0.5), and passed every other check. (i) run 024's clone
and build folder, from the stage that changed on; sign-off of run 025 failed
310.1 fF at one flop output (300) and 151.9 ps at one clock pin (150), and
run 026 (clone at d9484ba for sign-off, which empties the pending list)
passed every check (``runs/025-eco.rst``). (j) a clean clone whose build
folder was empty: synthesis and floorplan at a77b212, placement on at
1f6ec1a (0bb53df from the clock tree), the closing round on at ff66ba8
(``runs/027-clean.rst``).


``runs/signoff.csv`` holds the main figures of the last recorded whole sign-off run;
it is written by ``signoff run signoff/dirc_pid.toml --record``. Run 015
wrote it from the main checkout (commit 2654f47); run 016's ``make signoff``
with ``--record`` rewrote it from a clean clone of 035634c with the same
content, run 020's (release 1.2) from a clean clone of 2fca610, run
024's from a clean clone of cfd9f58, run 026's (release 1.4) from run
024's clone at commit d9484ba, and run 027's (release 1.5) from a clean
clone at commit ff66ba8.

``runs/013-eco.rst``, ``runs/014-clean.rst``, ``runs/015-clean.rst`` and
``runs/016-clean.rst`` record the ECO's sign-off runs; runs 015 and 016 were
recorded with ``--record``. ``runs/020-clean.rst`` records release 1.2's
``make signoff`` with ``--record``, its release run and its views.

``runs/021-eco.rst`` records the counter-write ECO of release 1.3: its
logic and placement forms, the route attempts and what is open.
``runs/022-eco.rst`` records its placement by a global placement of the new
cells, the route of the changed nets alone, the timing rounds and their
sign-off runs.
``runs/023-eco.rst`` records its build in a clean clone, the probes that
traced the rounds' rerouted nets to faults that a fresh detailed route reads
in kept clock wiring, the timing round that routes the changed nets with
every other wire held, the sign-off runs with ``--record`` and the views.
In run 023, ``make signoff`` (release 1.2 again, with ``--record``) and
``make signoff-eco`` (the ECO, with ``--record``) wrote
``runs/signoff.csv``: release 1.2's row with the same figures, and the
ECO's row (``dirc_pid_eco``).

``runs/011-views.rst`` records the hand-off views and the three power results
built from run 010's database; ``runs/015-clean.rst`` those of run 015's.

``runs/024-clean.rst`` records release 1.4: the reset crossings C1 and C2
and the check that finds them, the run from a clean clone with the counter
write in the sources, its ECO rounds, the sign-off miss on port-register
skew and its cause, and the own checks.

``runs/025-eco.rst`` records how release 1.4 was closed on run 024's
database: the clock round's delay chains at the early port registers (run
025), the two misses that the timing round's full route left, and the
closing round that sizes and buffers them and routes only the changed nets
(run 026), with its sign-off, own checks and views.

``runs/027-clean.rst`` records release 1.5: the antenna diodes at the SRAM
pins and their gates at each stage, the run of the whole flow and its ECO
rounds, the sign-off run with ``--record``, the own checks with the stricter
antenna check, and what failed along the way.
