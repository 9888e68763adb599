Run 027: release 1.5, the whole flow with antenna diodes at the SRAMs
=====================================================================

Release 1.4's GDS, read with the SRAMs' own metal and gates, broke the
antenna rule on a net into table 0's SRAM, which the router's antenna check
and sign-off's antenna check had passed (review finding A1). Release 1.5
puts an ``sg13g2_antennanp`` beside each SRAM input and beside each gate that
an SRAM output drives (``flow/sram_diodes.tcl``; specification, "Antenna
diodes at the SRAMs"), so its placement, and all that follows, is new, and
it is built by a new run of the whole flow. The RTL and constraints are
release 1.4's.

A clean clone beside the project, with its build folder empty and an empty
HOME, ran ``make floorplan NUM_CORES=11`` at commit a77b212 from 16:56,
then the placement stage and ``make signoff`` with the diode scripts of
commit 77ec35d, stopped at the start of the clock tree (see What failed
along the way), then, from 17:17, ``make signoff NUM_CORES=11
SIGNOFF_FLAGS=--record`` at commit 1f6ec1a in the same build folder. The content stamps kept synthesis
and the floorplan, whose inputs the diode commits do not change, and built
placement and every later stage again. During the clock-tree stage the
clone was moved to commit 0bb53df, which changes only the stricter antenna
check's script and CI. The closing round of the ECO stopped at 20:06 (see
What failed along the way); commit ff66ba8 mends it, and the same command
ran again at 20:08 from that stage on, the earlier stages kept by their
stamps. Beside it ran a clean clone's ``make ci NUM_CORES=3 BENCH_JOBS=1``
and, on three threads, the stricter antenna check on the flow's and the
timing round's GDS.

Antenna diodes
--------------

Each pass of ``flow/sram_diodes.tcl`` gives a diode to each SRAM input and
each gate on a net that an SRAM output drives that has none within 25 um::

    sram_diodes: place: 2740 pins, 7 with a diode within 25.0 um, 2733 diodes added
    sram_diodes: place: 2740 pins, 0 without a diode within 25.0 um, farthest diode 20.1 um
    sram_diodes: grt: 2752 pins, 2657 with a diode within 25.0 um, 95 diodes added
    sram_diodes: route: 2752 pins, 0 without a diode within 25.0 um, farthest diode 23.5 um
    sram_diodes: eco_clock: 2752 pins, 2752 with a diode within 25.0 um, 0 diodes added
    sram_diodes: eco: 2752 pins, 2749 with a diode within 25.0 um, 3 diodes added
    sram_diodes: eco_close: 2752 pins, 2752 with a diode within 25.0 um, 0 diodes added

The 2,752 pins are the 2,368 SRAM inputs and 384 gates; the placement pass
leaves out the 12 SRAM clock inputs, which the global route's pass adds.
At global route the other 83 new diodes went to pins that the repair had
put on new nets (hold cells at SRAM inputs), and the timing round added 3
for its own hold cells. Seven pins at placement share a net with a pin
whose diode lies within the radius. The final database holds 2,831 diodes
of these passes and 237 of the router's antenna repair:

.. image:: 027-diodes.png

(Written by ``scripts/diode_picture.tcl`` on the closing round's database
as SVG and converted to PNG by ImageMagick's ``convert``: SRAMs grey, the
SRAM pins' and their gates' diodes red, the router's blue. The routed
layout in ``027-route.png`` is the flow's final report image of the same
database, reduced by ``scripts/layout_png.sh``.)

Flow
----

==========================  =========
step                        time
==========================  =========
synthesis                   1 min 50 s
floorplan                   1 min 11 s
global placement            6 min 0 s
repair after placement      2 min 46 s
detailed placement, diodes  2 min 49 s
clock tree                  6 min 5 s
global route and repair     10 min 39 s
detailed route              34 min 33 s
final report and GDS        7 min 42 s
==========================  =========

Global routing ended with no overflow and -0.426 ns of setup on its
estimates (a lane multiplier path behind a chain of ``sg13g2_buf_1``
fan-out buffers, not an SRAM path), and its antenna repair placed 216
diodes. Detailed routing reached zero violations. The clock-tree stage
lifted 206 of 208 queue entry gates (worst enable setup -0.769 ns before,
-0.658 ns after; run 024: -0.793 and -0.684 ns).

ECO rounds
----------

The clock round read sign-off's extraction of the routed database::

    eco: routed: setup -0.085 ns, hold -0.059 ns, setup TNS -0.085 ns
    clock_sizing: 15 of 3254 tree buffers sized; worst clock-net slew 0.380 ns before, 0.358 ns after; 19 drivers still over 0.20 ns
    clock_sizing: 2 clock pins over 0.21 ns buffered
    port_skew: u_input.hit_valid_q$_SDFF_PN0_ at 1.822 ns, 0.690 ns early: 2 x sg13g2_dlygate4sd1_1, 2 x sg13g2_buf_2
    port_skew: u_input.trk_valid_q$_SDFF_PN0_ at 1.747 ns, 0.764 ns early: 2 x sg13g2_dlygate4sd1_1, 2 x sg13g2_buf_2
    eco: 40 nets changed; wiring of 101321 nets removed

The timing round read sign-off's extraction of the clock round's route::

    eco: routed: setup -0.083 ns, hold -0.016 ns, setup TNS -0.136 ns
    eco: after setup repair: setup 0.213 ns, hold -0.016 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.213 ns, hold 0.033 ns, setup TNS 0.000 ns
    eco: 71 nets changed; wiring of 101274 nets removed
    antenna_rounds: 0 rounds of antenna repair

The closing round found nothing to mend on sign-off's extraction of the
timing round's database (setup +0.176 ns, hold +0.025 ns, no driver over a
limit, two clock pins over 0.145 ns at the slow corner and none at 0.15 ns
at the typical one), and routed no net.

Sign-off
--------

::

    PASS  antenna      1 of 1 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 305 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 529 s
    PASS  lvs          11 of 11 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1223 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dirc_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.176 ns at the slow corner, hold +0.025 ns at the fast one (+0.075
typical, +0.095 slow); the worst clock-pin slew 139.2 ps typical at
``u_lane0.a_t0[15]`` (150 ps), the port-register skew of ``core_clk``
0.382, 0.240 and 0.162 ns at the slow, typical and fast corners (0.5 ns;
``cfg_clk`` 0.418 ns against 1.0 ns); the worst load 295.8 fF at
``u_table2.read_data[51]`` (300 fF); IR drop 0.43% (VDD) and 0.30% (VSS);
126.62 mW at full load; 78,259 logic cells and 1,549,675 um2 of cell area.
``scripts/decap_report.tcl`` reads 84,410 decap cells, 2,699.995 pF, 57.0%
of the free sites.

Own checks
----------

::

    gated_flops: 9526 of 9959 flip-flops behind clock gates (95.7%, bar 90.0%)
    clock_tree: core_clk register insertion min 1.538 mean 2.430 max 2.916 ns, 5% to 95% 2.053 to 2.733 ns
    power_ratios: pass idle at 12.8% of full load (bar 15%)
    power_ratios: pass quarter at 37.1% of full load (bar 45%)
    sram_diodes: check: 2752 pins, 0 without a diode within 25.0 um, farthest diode 23.5 um

    own_checks: pass stricter antennas
    own_checks: failed: none
    9 passed, 0 failed

The stricter check's verdict printed nothing into the run's log: its
background output went to ``stricter_antennas.log``, the same file that the
check step tees into, which the step emptied before reading it. The step's
status was the verdict's. ``scripts/antenna_strict.py`` read the same
report again afterwards (below); commit dc9eebe gives the background output
a file of its own.

Stricter antenna check
----------------------

``scripts/antenna_strict.sh`` runs a copy of the kit's antenna deck that
counts no diffusion of 0.16 um2 or less as a diode and counts a diode only
from the metal that joins it at each level. On release 1.4's GDS (run 026)
it found a pair of gates at 236.3 inside table 0's SRAM and four pairs at
204 to 210 (run record 025). On this run's GDS:

==========================  =============  ======================================
GDS                         polygons over  ratios, one for each pair of polygons
                            200 (220)
==========================  =============  ======================================
the flow's (base)           4 (0)          201.2 (Metal4), 200.9 (Metal4)
the timing round's (eco)    6 (0)          201.6 (Metal4), 200.9 (Metal4),
                                           200.7 (Metal3)
the closing round's         6 (0)          201.6 (Metal4), 200.9 (Metal4),
(eco_close, signed off)                    200.7 (Metal3)
==========================  =============  ======================================

The closing round's report, read again by ``scripts/antenna_strict.py``::

    antenna_strict: 201.6 at Ant.b_Metal4 (stands), gate (900.985,1238.24;900.985,1239.36;901.115,1239.36;901.115,1238.24)
    antenna_strict: 201.6 at Ant.b_Metal4 (stands), gate (902.34,1236.54;902.34,1237.28;902.47,1237.28;902.47,1236.54)
    antenna_strict: 200.9 at Ant.b_Metal4 (stands), gate (887.065,1238.24;887.065,1239.36;887.195,1239.36;887.195,1238.24)
    antenna_strict: 200.9 at Ant.b_Metal4 (stands), gate (888.42,1236.54;888.42,1237.28;888.55,1237.28;888.55,1236.54)
    antenna_strict: 200.7 at Ant.b_Metal3 (stands), gate (985.13,907.92;985.13,908.92;985.26,908.92;985.26,907.92)
    antenna_strict: 200.7 at Ant.b_Metal3 (stands), gate (985.39,909.65;985.39,910.39;985.52,910.39;985.52,909.65)
    antenna_strict: 6 gate polygons reported, 6 over 200, 0 over 220, 0 items of other rules
    antenna_strict: PASS

The check ran on three threads beside the flow for the first two (about 26
and 30 minutes) and in the own checks for the last (36 minutes); KLayout
used about one core throughout.

Every gate polygon over 200 lies on a net between standard cells, none on
a net that reaches an SRAM. The pairs at 200.9 and 201.6 are two
``sg13g2_a22oi_1`` gates in the channel between tables 0 and 1 (x = 887 to
902 um, y = 1,237 um), which select table words from the read registers;
the pair at 200.7 is in lane 0's
``a_t0[1]`` register (x = 985 um, y = 908 um). The check takes a ratio up
to 220 as standing and lists it.

Release run and views
---------------------

In the same clone, at commit ff66ba8 with this run's record, two commands
ran side by side with an empty HOME. ``signoff run signoff/dirc_pid.toml
-D variant=eco_close -j 8 --release --out build/signoff/release`` ran the
release bars on the closing round's database::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dirc_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 30 minutes 59 seconds. ``make views NUM_CORES=5`` built every view and
the three power reports from the same database in 16 minutes, and the
views check passed::

    check_views: pass power/workload: total 126.623 mW, clock tree 18.648 mW, idle 12.8%, 25% 37.1%, gated 95.7%, annotated 100.0%
    check_views: 66 passed, 0 failed
    check_views: PASS

``make views-faults NUM_CORES=5`` then damaged ten copies of those views
(12 minutes 8 seconds), and the check caught every one::

    views_faults: 10 of 10 faults caught
    views_faults: PASS

Commit 9887d0f changes comments only in ``flow/sram_diodes.tcl``, an input
of placement and of every later stage. The clone was moved to it and its
stamps recorded with ``scripts/stage_stamps.py --adopt build/flow eco_close
SLOTS=8``, so that the build folder's stages stand for that commit.

What failed along the way
-------------------------

- The first start of ``make signoff`` (commit 77ec35d) was stopped at the
  start of the clock tree: it put each gate's diode right of the gate's cell, and
  the diodes of the scan flops that read an SRAM stood 15 to 19 um from
  their D pins (``sg13g2_sdfrbpq_1`` is 16.8 um wide). Commit 1f6ec1a
  centres them on the pin before legalization (0 to 10 um on the same
  placed database), which changed the placement stage, so the run began
  again from placement.
- The first CI run of the new checks (commit 77ec35d) failed the stricter
  check on the small layout with a diode: KLayout took the report's relative
  path from the deck's folder, could not write it and still ended with
  status 0, and the test of the layout without a diode passed on the
  missing report. Commit 0bb53df gives KLayout absolute paths, fails on
  any error in its log, and makes CI's test require the failure on the
  gate's ratio.
- The closing round had no net to route, and the held route of zero nets
  stopped on an empty guide (GRT-0253). Commit ff66ba8 routes only when a
  net changed; the round then ended with nothing changed.

What is open
------------

- ``make signoff`` at the final commit has not run in one command from an
  empty build folder: synthesis and floorplan came from ``make floorplan``
  at commit a77b212, the closing round onward from the second start at
  ff66ba8; the stage stamps compared each stage's inputs.
- The gate polygons between 200 and 220 above stand, listed.
