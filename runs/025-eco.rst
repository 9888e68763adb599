Runs 025 and 026: release 1.4 closed by ECO rounds on run 024's database
========================================================================

Run 024 built release 1.4 in one run and failed one sign-off item, the
port-register skew of ``core_clk`` at the slow corner (``runs/024-clean.rst``).
Both runs here continue run 024's clone and build folder: the stage stamps
found every stage up to the routed database (``finish``) unchanged, so only
the ECO rounds after it ran again.

Run 025: the clock round delays the early port registers
---------------------------------------------------------

``flow/port_skew.tcl`` (commit 609536e) takes the port registers from the
timing graph in functional mode and gives each that arrives more than
0.45 ns before its clock's mean at the slow corner (0.9 ns for ``cfg_clk``;
the arrivals carry the SDC's 5% late derate) a chain of delay cells ahead
of its clock pin. It runs at the end of the ECO's clock round. Before the
run, on run 024's signed-off database and its sign-off extraction, the
procedure found 251 of sign-off's 253 port registers of ``core_clk`` (the
timer finds no path from the reset ports, so the reset synchronizers' first
stages are missing) and, with the chains in place and the new nets without
wires, put the two registers at 2.389 and 2.356 ns against a mean of
2.486 ns.

The clone was pulled to commit 609536e. With an empty HOME, ``make signoff
NUM_CORES=11 SIGNOFF_FLAGS=--record`` ran from 23:43. The stamps removed the
``eco_clock`` and ``eco`` results, since the clock round's inputs had
changed. The clock round wrote::

    clock_sizing: 17 of 3252 tree buffers sized; worst clock-net slew 0.364 ns before, 0.292 ns after;
      12 drivers still over 0.20 ns
    clock_sizing: 3 clock pins over 0.21 ns buffered
    port_skew: core_clk: 251 port registers, mean 2.483 ns, earliest u_input.trk_valid_q$_SDFF_PN0_ at 1.771 ns
    port_skew: u_input.hit_valid_q$_SDFF_PN0_ at 1.831 ns, 0.652 ns early: 2 x sg13g2_dlygate4sd1_1, 1 x sg13g2_buf_2
    port_skew: u_input.trk_valid_q$_SDFF_PN0_ at 1.771 ns, 0.713 ns early: 2 x sg13g2_dlygate4sd1_1, 2 x sg13g2_buf_2
    port_skew: cfg_clk: 83 port registers, mean 0.749 ns, earliest u_reg_port.reg_ack$_DFF_PN0_ at 0.322 ns
    port_skew: cfg_clk: 0 port registers delayed with 0 cells
    eco: 44 nets changed; wiring of 101387 nets removed

The timing round then read sign-off's extraction of the clock round's
route::

    eco: routed: setup -0.048 ns, hold -0.000 ns, setup TNS -0.048 ns
    eco: worst register clock-pin slew 0.191 ns on the routed wires
    drive_sizing: round 1: place37464 sg13g2_buf_1 to sg13g2_buf_2
    eco: after setup repair: setup 0.199 ns, hold -0.000 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.199 ns, hold 0.031 ns, setup TNS 0.000 ns
    eco: 78 nets changed; wiring of 101347 nets removed

Both rounds routed every signal net again to zero violations. The setup
miss before the timing round's repair (-0.048 ns, against +0.036 ns in run
024) comes from the later launch of the two delayed registers.

Sign-off (02:25 to 02:56) failed on three items::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table3.read_data[43]$_DFF_P_/Q
              310.1 fF (at most 300)
    FAIL  clocks       14 of 17 items passed
            fail slew/func/typ_1p20V_25C: 151.93 ps (at most 150), u_lane0.a_t0[15]$_DFF_P_/CLK; 1 of 9959 pins over
            fail pending/port_skew/func/slow_1p08V_125C/core_clk: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL dirc_pid (not signed off): 27 passed; failed: clocks, electrical

The port-register skew passed at every corner: 0.398 ns at the slow corner
(``u_config.g_counter[0].value[9]``, 1.966 ns against a mean of 2.364 ns;
0 of 253 over), 0.250 ns typical and 0.164 ns fast. Setup was +0.154 ns and
hold +0.026 ns. The two new misses are nets that the timing round's route,
which routes every signal net again, left just over their limits:
``table_rdata[235]`` (``u_table3.read_data[43]``, an ``sg13g2_sdfrbpq_1``)
has 285 fF of wire to loads 460 um away, and the clock pin of
``u_lane0.a_t0[15]`` hangs 410 um from its ``sg13g2_buf_16`` trunk driver
(0.193 ns at the slow corner, under the clock round's 0.21 ns threshold).
The make was stopped after sign-off, during the own checks, which had not
reached a result, so that the closing round below could use the cores.

Run 026: the closing round
--------------------------

``flow/eco_close.tcl`` (commits ac427b8 and 277a113) reads sign-off's
extraction of the timing round's database, sizes each driver over its
capacitance or slew limit in place, gives each register clock pin that
reads 0.15 ns at the typical corner (``report_slews`` gives two decimals,
so 0.145 ns or more) a buffer of its own, adds a delay cell wherever that
makes hold negative, legalizes the changed cells with the rest locked, and
routes only the nets whose pins changed with every other wire held
(``flow/eco_held.tcl``). Its first start, at ac427b8, read the typical slew
through ``with_output_to_variable``, whose body runs in a scope of its own,
so it read nothing and buffered no pin; it was stopped during its route, and
277a113 reads the slew through a string redirect and stops on an empty read.

The clone was pulled to 277a113 and ran ``make signoff NUM_CORES=11
SIGNOFF_FLAGS=--record`` with an empty HOME from 03:10. Before the
sign-off step it was pulled to d9484ba, which only empties the pending
list (the port-skew row would otherwise fail as a row under which nothing
fails). The stamps kept every stage up to the timing round. The round
wrote::

    eco: timing round, sign-off's extraction: setup 0.154 ns, hold 0.026 ns, setup TNS 0.000 ns
    drive_sizing: round 1: u_table3.read_data\[43\]$_DFF_P_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    eco_close: u_lane0.a_t0[15]$_DFF_P_/CLK at 0.15 ns typical gets eco_close_clkbuf_0
    eco_close: 1 clock pins over 0.145 ns at the slow corner read at the typical one, 1 buffered
    eco_close_hold: hold round 1: 0 endpoints under 0.000 ns, 0 delay cells, 0 left for lack of setup slack
    eco_close: 8 nets changed, their wiring removed
    held_route: pass 1 routed 8 nets, 1 violations, 1 held nets in them
    held_route: pass 2 routed 9 nets, 0 violations, 0 held nets in them
    eco_close: 1 of 101418 kept nets rerouted

No antenna violation was found after the route. The round, with sign-off's
extraction before it and the report and GDS after it, ran from 03:17 to
03:38.

Sign-off (03:40 to 04:12) passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dirc_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.154 ns (slow corner), hold +0.026 ns (fast corner), the
port-register skew of ``core_clk`` 0.398 ns at the slow corner, 0.250 ns
typical and 0.164 ns fast (0 of 253 over), the worst clock-pin slew 81.6 ps
typical (``u_lane1.a_dot_low[0][6]``), the tightest pin slew 0.429 ns
against 0.595 ns (a data pin of the e bank's SRAM), IR drop 0.43% (VDD) and
0.29% (VSS), 126.55 mW at full load, 78,259 logic cells and 1,535,470 um2 of
cell area. The record run rewrote the block's rows of ``runs/signoff.csv``.
``scripts/decap_report.tcl`` on the database: 84,354 decap cells,
2,699.996 pF, 56.5% of the free sites.

Own checks
----------

``scripts/own_checks.sh`` ran after sign-off on the closing round's
database and passed 7 of 7 checks: the floorplan and scan targets (chains
of 658 and 651 flops on ``core_clk``, 96 on ``cfg_clk``), 95.7% of 9,959
flops behind clock gates, no control output unknown after reset in the
four-state simulation, the reset cones (0 asynchronous sources at each table
SRAM, 0 faults at the holding-register gate), every chain shifting its
pattern on the routed netlist, clock insertion of ``core_clk`` 2.409 ns,
and the power ratios::

    power_ratios: full: total 126.547 mW, standard cells 65.008 mW
    power_ratios: idle: total 8.363 mW, standard cells 8.361 mW
    power_ratios: quarter: total 28.167 mW, standard cells 24.137 mW
    power_ratios: pass idle at 12.9% of full load (bar 15%)
    power_ratios: pass quarter at 37.1% of full load (bar 45%)

The whole command ended with status 0 after 70 minutes.

Stricter antenna probe
----------------------

Sign-off's antenna check passes, and the kit's antenna deck passes most nets
that cross an SRAM's edge, since it counts a driver that only a higher
metal joins. A copy of the deck that counts no diode under 0.16 um2 of area
(written to ``/var/cache`` from the kit's ``antenna.drc`` by the ``sed`` of
'signoff help closing', section "ihp-sg13g2"; not committed) ran in KLayout
on one thread: 47 minutes on run 024's GDS, 53 minutes on run 025's and 56
minutes on run 026's. Counting each gate polygon once at its largest
cumulative ratio (limit 200, of which up to 220 is taken to stand; the
polygons come in pairs, two to a net's gate):

==========  =============  ============================================
GDS         polygons over  ratios, one for each pair
==========  =============  ============================================
run 024     8              209.5, 208.3, 204.4, 203.4
run 025     10             236.3, 209.5, 208.3, 204.8, 204.4
run 026     10             236.3, 209.5, 208.3, 204.8, 204.4
==========  =============  ============================================

The pair at 236.3 lies inside table 0's SRAM (x = 531.2 um, y = 1498.0
and 1499.6 um), 40 um above its pin edge (y = 1459.2 um). The nearest driven
pin below them is ``A_ADDR[5]`` (net ``net41803``, an ``sg13g2_buf_4``
driver, pin at x = 531.67 um); the net was not confirmed, and no diode was
added. This is open.

Release run and views
---------------------

The clone was then pulled to commit de96b9a (this run's record, documents
and picture; no flow input), and two commands ran side by side with an
empty HOME. ``signoff run signoff/dirc_pid.toml -D variant=eco_close -j 8
--release --out build/signoff/release`` ran the release bars on run 026's
database, with the comparison against the committed record::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dirc_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 40 minutes 42 seconds. ``make views NUM_CORES=5`` built every view and
the three power reports from the same database in 24 minutes 28 seconds,
and the views check passed::

    check_views: pass power/workload: total 126.547 mW, clock tree 18.674 mW, idle 12.9%, 25% 37.1%,
      gated 95.7%, annotated 100.0%
    check_views: 66 passed, 0 failed
    check_views: PASS

``make views-faults`` then damaged ten copies of those views (21 minutes 11
seconds), and the check caught every one::

    views_faults: 10 of 10 faults caught
    views_faults: PASS

What is open
------------

- ``make signoff`` of the final commit has not run from an empty build
  folder in one command; release 1.4's database is run 024's flow with the
  ECO rounds run again in runs 025 and 026.
- The pair of gates at 236.3 in the stricter antenna probe, above.
- The clock round judges clock-pin slew at the slow corner (0.21 ns) while
  sign-off holds the typical one (0.15 ns): a pin on a long wire, whose
  typical slew is 0.79 of its slow one, passed the first and failed the
  second. The closing round reads the typical corner; the clock round was
  left as it is.
- The tree stage's own search for port registers still passes buffers
  only; the clock round repairs what it misses.
