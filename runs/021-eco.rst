Run 021: the counter-write ECO on release 1.2's database
=========================================================

Run 021 builds release 1.3's counter write (section Counter-write ECO of the
plan) as an ECO on release 1.2's signed-off database (run 020), in the
project's own build folder, with run 020's flow results taken over by hard
links. Each attempt ran ``flow/eco_counters.tcl`` through the flow's ``run``
target on eight threads, first to the end of its repair only
(``DIRC_ECO_STOP=repair``), to judge it on placement estimates, and then
through routing. The attempts ran on the scripts of commits 857987e to
f1d24bd, the last forms on f1d24bd's.

Logic and timing
----------------

The review's first finding (E1 in the design review) held: with one shared
subtractor behind a select of the addressed counter, 28 levels lay between
the access registers and the counters. Each later form was timed on
placement estimates after the ECO's repair, on the same start database:

=============================================  ==========================  =====  ==========  ======================================
form of the counter logic                      start place, repair         cells  setup (ns)  worst path
=============================================  ==========================  =====  ==========  ======================================
shared subtractor behind the select            (the review's timing)       1,045  -0.688      28 levels, no wire
events added, then the written value taken     mean of neighbours          1,896  -3.071      two adders in a row from ``drop_count``
one carry-save stage ahead of one adder        mean of neighbours          1,845  -1.170      22 ``sg13g2_buf_1`` in a row
the same                                       repair by length (150 um)   1,845  -3.008      the adder as a ripple chain
prefix adder with kept terms                   mean, far buffers ignored   2,695  -3.098      a repeater between each two gates
the same                                       centre of its counters      2,695  -1.228      4.8 ns of logic after 2.2 ns of wire
the same                                       repeaters every 300 um      2,695  -0.398      comparison taken after the adder
prefix comparison beside the prefix adder      the same                    2,740  +0.198      ``u_bank_p`` drop count to counter 6
=============================================  ==========================  =====  ==========  ======================================

Release 1.2's own database reads +0.279 ns on the same estimates. The area
mapping of the flow's synthesis (``ABC_AREA``) turns an adder into a ripple
chain of an AND-OR pair a bit whatever the RTL says, so the prefix adder's
generate and propagate terms are kept wires (``dirc_fast_add``). Placement
mattered as much as logic: a start place at the mean of all neighbours put
the cone cells between the far access registers and the counters, up to
271 um from their legal sites, and left a repeater between each two gates;
starting each cell at the counters whose cone holds it cut the largest
legalization move to 88 um. The repair's margin was 0.3 ns, so +0.198 ns is
where it stopped, not a floor.

Route of the changed nets alone
-------------------------------

The ECO removes the wiring of the nets whose pins changed (3,301 in the
final form: the new nets, the nets of the buffers beside the registers and
ports that the cones read, and the nets that lost a removed cell) and keeps
every other net's wiring. Three attempts were made, each with a different
cause in view:

1. On the flow's routing reserves (Metal2 0.65, Metal3 0.5), with an earlier
   form of the counter logic: the incremental global route
   (``global_route -end_incremental``) had not ended after 40 minutes. Its
   stack then read::

       grt::FastRouteCore::mazeRouteMSMD(...)
       grt::FastRouteCore::run()
       grt::GlobalRouter::findRouting(...)
       grt::GlobalRouter::updateDirtyRoutes(bool)
       grt::GlobalRouter::endIncremental(bool)

   The maze route of the rerouted nets does not converge in the tiles beside
   the counters, which the new cells fill where decap cells stood.

2. The same reserves, with the final logic, the overflow allowed and ten
   congestion rounds: the global route ended after about 25 minutes with
   overflow left, and the detailed route's first pass ended with 40,257
   violations::

       [INFO GRT-0009] rerouting 3300 nets.
       Metal2          139076         20064           14.43%             1 /  5 / 958
       Metal3          300992         61112           20.30%            10 /  1 / 1097
       Metal4          562269         47326            8.42%             2 / 11 / 2935
       Metal5          659109         59688            9.06%             7 /  2 / 1569
       [WARNING GRT-0115] Global routing finished with congestion.
       [INFO DRT-0199]   Number of violations = 40257.
       Short                0      1   4517     11   8300     33   6091     75   8674

   Its second pass still read 33,282 at half way. The route of run 020's
   whole block read 31,215 after its first pass, so the changed nets alone
   conflict with the kept wiring about as often as a whole fresh route
   conflicts with itself. Most are shorts with wiring that stays, which the
   router can clear only by moving the kept nets one by one.

3. Reserves of 0.3 on Metal2 and Metal3 for the ECO's global route alone,
   since the detailed route sees the real tracks: the overflow halved
   (3,331), the global route took 35 minutes, and the first detailed pass
   read 19,110 violations at 60%, as attempt 2 did (18,694). It was stopped
   there.

The cause is the placement of the new logic, not the wiring left behind by
earlier ECOs. The picture of the new cells (``runs/021-eco-cells.png``, red,
from the final form stopped after its repair) shows them in three dense
diamonds: each cell starts at the centre of the counters whose cone holds
it, so nearly all of them start at three points, and the legalizer's
diamond search fills every free site outwards from each. About 3,100 cells
with 10,000 or so pins then sit at full density where decap cells, which
have no signal pins, stood under wiring routed for a region without pins.
The routes to those pins must cross that wiring in every direction, and the
global route cannot find room for them even on the whole block (see below).
A route of the changed nets alone needs the new cells spread at the block's
own density, with the routed tracks above them left free, which is the next
change to the ECO's placement. Until then the full reroute stands, as in the
timing ECO.

Full reroute
------------

With the wiring of every signal net removed and a fresh global route of the
whole block on the flow's reserves (``DIRC_ECO_REROUTE=all``), the dense
placement did no better: the global route ran five batches of 30 overflow
rounds in 50 minutes without clearing its overflow (the flow's own route of
release 1.2 needed 42 rounds and 8.5 minutes), and was stopped.

A last placement then spreads each group of cells that share their counters
over a square that holds them at a set density (``DIRC_ECO_SPREAD``, 0.5 by
default), from a fixed sequence of offsets, and pads each new cell by one
site on either side for legalization. The longer wires inside each group
cost setup on placement estimates:

================================================  =======  =====  ==========  ==========================================
counter logic                                     density  cells  setup (ns)  worst path
================================================  =======  =====  ==========  ==========================================
prefix adder and comparison (as routed below)     0.5      2,740  -1.146      ``drop_count`` through the events' ripple
                                                                              adder, 20 levels of 0.2 to 0.5 ns
the same, events added by a prefix adder too      0.5      2,992  -0.604      ``access_data[6]``: 1.76 ns of repeaters,
                                                                              then 17 gates
the same                                          0.75     2,992  -0.472      the same kind
================================================  =======  =====  ==========  ==========================================

The committed RTL patch is the last form (``dirc_fast_add`` for the events
too). What remains on its worst path is the access registers' own drive
(``sg13g2_sdfrbpq_1``, 0.82 ns into 0.105 pF), 650 um of repeaters and the
gate delays of the spread logic; sizing those start registers, stronger
repeaters and a density between the two are the next steps.

The route of the spread placement at 0.5 (the form of the first row),
again with every signal net removed and a fresh global route on the flow's
reserves, ran 85 overflow rounds in about 50 minutes without clearing the
overflow, and was stopped, so no routed ECO database exists. The flow's own
route of release 1.2 cleared it in 42 rounds, so the new cells still crowd
the routing beside the counters at this density, or the block as routed by
the flow had little room to spare; the congestion map of that route was not
read.

Before and after
----------------

Release 1.2's figures are run 020's at sign-off. The ECO's are run 021's,
from the prefix-adder logic with the packed placement, on placement
estimates where marked; no routed ECO database was reached, so no sign-off
figure exists.

==========================  =======================  ==============================
figure                      release 1.2 (run 020)    ECO (run 021)
==========================  =======================  ==============================
cells added                 --                       2,740 cone, 164 tap, 228 repair
cells removed               --                       466
cells resized               --                       209 (new cells and counter
                                                     registers only)
cells moved                 --                       4,806 decap cells
nets rerouted               --                       not reached
setup (ns)                  +0.070                   +0.198 (estimates; release 1.2
                                                     reads +0.279 on the same)
hold (ns)                   +0.024                   +0.011 (estimates, unchanged)
port skew, clock-pin slew   0.493 ns, 125.3 ps       not reached
IR drop, power              0.63 %, 127.86 mW        not reached
decap                       2,700 pF                 2,700 pF (every cell kept)
==========================  =======================  ==============================

Checks
------

``make eco_source`` stops when a patch no longer applies: with one context
line of ``eco/rtl.patch`` changed it ended with ``Hunk #1 FAILED at 87`` and
exit status 2. Before ``--fuzz=0`` was added, ``patch`` had applied the same
damaged patch with fuzz, so that check had passed a bad input. Sign-off of
the ECO configuration beyond lock, design, bench, coverage and mutants was
not run, since no routed ECO database exists: gate-level simulation,
equivalence, the RTL check, crossings, frozen, placement, timing, electrical,
power, IR drop, DRC, LVS and the goals are open, as are the project's own
checks on the ECO's database.
