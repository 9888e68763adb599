Run 022: the counter-write ECO placed by its own global placement
==================================================================

Run 022 continues run 021 on the same start, release 1.2's signed-off
database (run 020), in the project's build folder with run 020's flow
results taken over by hard links, and with the committed RTL patch (the
events' prefix adder of f1d24bd). Each attempt ran ``flow/eco_counters.tcl``
through the flow's ``run`` target: the placement forms to the end of the
ECO's repair only (``DIRC_ECO_STOP=repair``, four threads, three for the
global-placement forms), the routed ones to GDS on six to ten threads. The
forms ran with development switches for the choices in the table below;
commit 740ebde holds r1's choices as the script's own, with two changes
made after r1 ran: the buffers' output nets are named ``eco_tap_net_N``
(see Net names) and the last report reads the extraction through a SPEF.
The timing rounds r1t and c3 ran the round script of 740ebde (r1t) and of
6790dd0 (c3).
The global-route probes ran in OpenROAD sessions of their own on the
repaired databases, with every signal net's wiring removed and the flow's
routing layers and reserves (``flow/global_route.tcl``).

Timing on placement estimates
-----------------------------

Every row has the committed logic (2,992 cone cells) and the ECO's repair
(sizing and pin swaps after a design repair); the slack is the block's worst
after that repair, at the slow corner, on placement estimates. Release 1.2
reads +0.279 ns on the same estimates.

=====  ========================================  ===========  ==========  ==============
form   placement of the new cells                buffer, fix  setup (ns)  largest move
=====  ========================================  ===========  ==========  ==============
021    squares at density 0.5, decap lifted      buf_2,       -0.604      174 um
       within 20 um                              300 um rep.
t2     the same                                  buf_8, none  -0.217      183 um
t1     squares at density 0.75                   buf_8, none  -0.210      177 um
t3     the same                                  buf_16,      -0.418      189 um
                                                 buffering
t5     the same, access registers resized        buf_16       -0.419      189 um
t6     squares at density 1.0, resized           buf_16       -0.191      187 um
t9     density 0.35, decap lifted within 60 um   buf_16       -0.156      110 um
t7     density 0.5, within 60 um                 buf_16       +0.011      113 um
t8     density 0.5, within 100 um                buf_16       -0.025      103 um
t11    global placement from the squares         buf_16       +0.279      1,094 um
t10    global placement with its own start       buf_16       +0.279      1,094 um
=====  ========================================  ===========  ==========  ==============

"buf_2" to "buf_16" is the buffer that each register and port that the new
logic reads gets; "300 um rep." is run 021's design repair with repeaters by
wire length, which put 1.76 ns of ``sg13g2_buf_4`` on the written value's
wire; "buffering" lets the setup repair buffer as well. "Resized" gives the
32 access data registers ``sg13g2_sdfrbpq_2`` in place of
``sg13g2_sdfrbpq_1`` (0.64 ns into 0.105 pF against 0.85 ns into 0.127 pF).
From t5 on, all forms resize. In t10 and t11 (and the routed runs) the worst
slack is release 1.2's own path; the written value's paths have more.

Rows t1 to t9 differ by 0.2 ns where only the square's density changes,
since in each the legalizer puts the cells of a counter in whatever free
site lies nearest, in no order: each of those placements is random within
its square.

Why the global route did not converge
-------------------------------------

A fresh global route of each repaired database, stopped after its first
overflow round, gave this overflow in the block (the sum over gcells of
demand above capacity, from the congestion report):

=============================================  ==========  ========  ==========  ================
database                                       horizontal  vertical  wirelength  fresh route
=============================================  ==========  ========  ==========  ================
release 1.2 (run 020)                          116         54,575    8,231 mm    60 rounds, 3 min
021's spread placement at 0.5                  4,295       60,695    8,907 mm    47 rounds in 32
                                                                                 min, stopped
t1                                             4,023       60,336    --          --
t6                                             3,951       60,409    --          --
t7 (decap lifted within 60 um)                 3,422       60,168    --          --
t10 (global placement)                         139         54,714    8,451 mm    --
t11                                            150         54,673    8,450 mm    --
=============================================  ==========  ========  ==========  ================

Release 1.2's vertical overflow of the first round lies at the SRAMs' pins
and clears in later rounds. The ECO's horizontal overflow lay over the
counters (x 1,100 to 1,800 um, y 600 to 1,000 um); in the gcells there,
nets of the new logic made 9,846 of the 14,983 entries of the report's
source lists, against 3,923 start nets. So the new logic's own wiring
overflowed the region, not the through traffic: a random order within each
square made 676 mm of new global route for 3,300 nets, about 200 um a net.
Lowering the reserves over the new cells (Metal3 0.3 or 0.2, Metal2 0.5,
Metal5 0.05) did not make the fresh route converge either: 26 rounds in 15
minutes, stopped.

A global placement of the new cells alone, with every start cell locked and
the decap cells within 60 um of the counters lifted, places them by wire
length: the first round's overflow falls to release 1.2's, the new wiring to
220 mm, and the written value's paths meet the period on estimates. The
placer's overflow does not fall below 0.2 with 83% of the core fixed
(GPL-0305 in run 021 at its target of 0.1), so it stops at 0.3 and the
legalizer, with a site of padding on either side of each new cell, takes
over. Its largest move of 1,094 um is a cell that the placer took to the far
register that it reads.

Route of the changed nets alone (r1)
------------------------------------

Run r1 (seven threads) kept the wiring of every start net whose pins did not
change and removed the wiring of the 3,507 that changed. The incremental
global route rerouted 3,471 of them on the flow's reserves without overflow.
The detailed route then went::

    [INFO DRT-0199]   Number of violations = 9397.
    Metal Spacing     2155      0   1193      0     21      0    111      0     43
    Short                0      3   2258      3    712      1    678      8   1124
    [INFO DRT-0199]   Number of violations = 5783.
    [INFO DRT-0199]   Number of violations = 5865.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

in 24 minutes, then one round of antenna repair (4 nets) and a clean route
again. The first three passes held the 2,155 Metal1 spacing faults (pins of
kept nets beside new and moved cells) and some 3,600 Metal2 faults; the
fourth pass, which rips up every net in each window, cleared all but 145.
That is the cause of the violations that release 1.2's timing ECO saw on the
untouched wiring (about 1,600, 1,132 of them Metal1 spacing, "kept in its
next pass"): those runs, and run 021's three attempts, were judged and
stopped after one or two passes. A detailed route of release 1.2's own
database with its fill removed and nothing changed read no violation in its
first pass, so the kept wiring is clean until cells change beside it.

The route was clean, but the changed nets found their way around the kept
wiring: at sign-off, nets of about 50 um between two new cells came out
with 100 to 106 fF, and a fanout buffer of the repair (``sg13g2_buf_1``)
drove 277 fF. Sign-off's timing of that database (r1, with the buffers'
output nets renamed, see below) missed setup::

    fail setup/func/slow_1p08V_125C: -2.2055 ns (at least 0),
      u_config.access_data[15]$_SDFF_PN0_/Q to u_config.g_counter[6].value[2]$_SDFF_PP0_/D;
      66 of 20852 endpoints miss, by 56.81 ns in all

The ECO's own report after its extraction read +0.279 ns, release 1.2's
worst on estimates, and did not show the miss: the timer reads an
extraction only through a SPEF, and the script now writes and reads one
before that report.

A full reroute (r4: every signal net's wiring removed after the incremental
global route, every net's guides kept) was started as the fallback and
stopped in its detailed route's second pass (32,336, then 6,206
violations), once the timing round below had met the period on sign-off's
extraction.

Timing round (r1t)
------------------

``flow/eco_counters_timing.tcl`` read sign-off's extraction of r1's
database (three corners), sized drivers with every start net kept and no
new buffer, legalized the resized cells with every other cell locked and
routed the nets whose pins changed (six threads)::

    eco: counter ECO, sign-off's extraction: setup -2.205 ns, hold 0.028 ns, setup TNS -56.810 ns
    eco: after sizing, sign-off's extraction: setup 0.104 ns, hold 0.028 ns, setup TNS 0.000 ns
    eco: 41 cells resized, 13 start cells moved
    eco: 106 nets changed, their wiring removed

The router's passes read 2,312, 1,339, 1,353, 27, 1, 1 and 0 violations; one
round of antenna repair (2 nets) followed. Sign-off of that database gave
SIGNOFF FAIL with 29 checks passed and two failed: the record (no row for the
ECO's configuration yet, which only a ``--record`` run writes) and setup::

    fail setup/func/slow_1p08V_125C: -0.74042 ns (at least 0),
      u_bank_k.g_lane[1].bin[5]$_DFF_PN0_/Q to u_bank_k.u_queue.g_entry[10].u_count_gate.u_gate/GATE;
      36 of 20852 endpoints miss, by 7.811 ns in all

The written value's paths now pass; the miss is on release 1.2's own worst
family, the K bank's queue count-gate enables (+0.070 ns in release 1.2).
Against release 1.2 the same path's nets grew where the router moved them
beside the rerouted ones: ``_164763_`` (``sg13g2_nor2_1``) drives 48.1 fF
for 7.6 fF, ``_163987_`` 223 fF for 150 fF, and the round had sized two of
its buffers up (``place38553``, ``place36525``) against the same effect
after r1. Every other check passed on r1t's database: bench, coverage,
mutants, gate-level simulation, equivalence, the RTL check, crossings,
frozen (466 removed and 41 moved cells listed), placement, routing, antenna,
electrical, power, IR drop, DRC and LVS, and the project's own checks, 6 of
6.

Second timing round
-------------------

A second round on sign-off's extraction of r1t's database, with more margin
for the kept nets that the router moves, took five attempts to run:

======  ===========================================  ==================================================
run     form                                         result
======  ===========================================  ==================================================
a1, a2  margins 0.3 and 0.5 ns, sizing and pin       stopped in the repair, ``[ERROR RSZ-0074] Failed
        swaps with the incremental global route      to build tree from global routes for pin
        started                                      'fanout46304/X' and net 'net46288'``, after it had
                                                     reached +0.009 ns
b1, b2  the same, sizing before the incremental      crashed on the first pin swap: ``Signal 11`` in
        global route starts                          ``grt::GlobalRouter::addDirtyNet`` under
                                                     ``rsz::SwapPinsMove::swapPins``
c1      sizing first, no pin swaps, 0.3 ns           crashed on the first resize: ``Signal 11`` in
                                                     ``grt::GlobalRouter::addDirtyNet`` under
                                                     ``odb::dbInst::swapMaster``
c2      global route first, no pin swaps, 0.2 ns     sizing reached +0.051 ns (52 cells), then
                                                     ``DPL-0036``: ``place36525`` and ``place38535``,
                                                     sized up, found no site with every other cell
                                                     locked
c3      as c2, the decap cells free to move in       sizing +0.051 ns (48 cells), legal, 98 nets
        legalization                                 rerouted clean (1,815 violations after the
                                                     first pass, 0 after the fifth), one antenna
                                                     round
======  ===========================================  ==================================================

So the router's callbacks need the incremental global route started before
any resize, and the resizer then cannot size a driver whose net's global
route is incomplete; without pin swaps and at 0.2 ns it stops short of that
net. The decap cells have no signal pin and sign-off counts none of them as
a moved cell, so they may make room for a resized cell.

The committed form runs two rounds in a row with c3's settings (``make
eco_counters_timing``); run 022's database comes from a first round at
0.1 ns with pin swaps and the decap cells locked (r1t) and c3, since the
first round's settings were changed after it ran. A clean ``make signoff``
has not run either.


Before and after
----------------

Release 1.2's figures are run 020's at sign-off; the ECO's come from
sign-off of the databases named (``signoff run signoff/dirc_pid_eco.toml
-D variant=...`` in the project's build folder), the own checks on the same
databases, and ``scripts/decap_report.tcl``.

==========================  =====================  =================  =================  =================
figure                      release 1.2 (run 020)  r1: changed nets   r1t: one timing    c3: second timing
                                                   routed             round              round
==========================  =====================  =================  =================  =================
cells added                 --                     3,228              3,228              3,228
cells removed               --                     466                466                466
cells resized               --                     32                 45                 87
cells moved                 --                     28                 41                 73
nets rerouted               --                     5,713              5,873              6,027
setup (ns)                  +0.070                 -2.205             -0.740             +0.088
hold (ns)                   +0.024                 +0.028             +0.026             +0.028
port-register skew (ns)     0.493                  0.489              0.488              0.488
clock-pin slew (ps)         125.3                  125.3              125.3              125.3
IR drop (%)                 0.70                   0.69               0.69               0.68
full-load power (mW)        127.86                 127.95             127.97             127.97
idle, 25% load (% of full)  13.6, 37.6             --                 13.6, 37.6         13.6, 37.6
decap (pF)                  2,700                  --                 2,700              2,700
flops behind clock gates    95.7%                  --                 95.7%              95.7%
DRC, LVS                    clean                  clean              clean              clean
==========================  =====================  =================  =================  =================

"Cells moved" and "nets rerouted" are sign-off's figures, which count no
decap cell (7,609 were moved) and every net whose wiring changed, the kept
nets that the router moved included. "--" was not measured on that
database.

Sign-off of c3's database gave::

    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 6027 (at most 6000)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dirc_pid_eco: run once with --record, and commit it
    SIGNOFF FAIL dirc_pid_eco (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults

Its worst setup path is release 1.2's own K-bank count-gate enable
(``u_bank_k.g_lane[3].bin[5]`` to ``g_entry[10]``'s gate, +0.088 ns); the
written value's worst is +0.128 ns (``access_data[9]`` to counter 5). The
goal of 6,000 rerouted nets, set for about 3,500 changed nets and their
neighbours, is missed by 27: each round's route moves kept nets again
(5,713 after the ECO, 5,873 after the first round, 6,027 after the second).
The record fails as it must until a ``--record`` run of a clean ``make
signoff`` writes the configuration's row. In c3 the legalizer also moved
11,387 decap cells, which it was free to move and which sign-off does not
count; the decap capacitance is unchanged (84,010 cells, 2,700 pF).

Pictures
--------

``runs/022-eco-cells.png`` shows c3's database: the cone cells and their
buffers in red, the decap cells that the ECO moved in blue, the SRAMs grey
(``scripts/eco_picture.tcl``). ``runs/022-route.png`` is its routed layout
(the flow's final report image, ``scripts/layout_png.sh``).

What is open
------------

- A clean ``make signoff`` of both configurations, then ``--record``,
  ``--release``, the views and the power reports from the ECO's database.
  The committed flow runs two timing rounds with c3's settings, so its
  database will differ from c3's.
- The nets-rerouted goal (6,027 against 6,000).
- The timing round's repair cannot size a driver whose net's incremental
  global route is incomplete (RSZ-0074), and the router's callbacks crash
  when a resize comes before that route starts; both are tool faults met
  here, worked round by leaving pin swaps out and keeping the margin at
  0.2 ns.


Net names
---------

The first sign-off of r1 stopped in every netlist check: each buffer for a
register read by the new logic and its output net were both named
``eco_tap_N``, and the layout's Verilog then declares a wire and a cell of
one name (``ERROR: Cannot add cell `\eco_tap_0' because a signal with the
same name was already created``). The nets are now ``eco_tap_net_N``. For
the sign-off of r1's database the 164 nets were renamed in a copy (no
placement or wiring changed); r4 ran with the renamed nets.

Frozen exceptions
-----------------

Sign-off's frozen check does not count decap cells as placement changes: with
the 7,609 moved decap cells listed, it failed with ``7609 frozen.except names
that match no change``. ``scripts/eco_frozen.py`` now lists the 466 removed
cells and the moved cells other than decap cells (the 28 resized access
registers that moved by a site).
