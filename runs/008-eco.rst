Run 008: timing ECO on the routed database of run 007
=====================================================

``make eco NUM_CORES=8`` ran the timing ECO (``flow/eco.tcl`` of commit
420f9b2) on the routed database of run 007, after sign-off's extraction of
that database (``--only parasitics``, 261 s). It took 76 minutes. A first
start, with the clock sizing judged at register clock pins only (36 of
2,297 leaf drivers sized, worst slew 0.421 to 0.295 ns), was stopped in its
detailed route when run 007's sign-off showed the port-skew miss behind
the trunk's delay buffers.

What the ECO did
----------------

From its log::

  eco: routed: setup -0.175 ns, hold -0.134 ns, setup TNS -0.317 ns
  clock_sizing: 69 of 3727 tree buffers sized; worst clock-net slew 0.646 ns before, 0.385 ns after;
    26 drivers still over 0.20 ns
  eco: after clock sizing: setup -0.332 ns, hold -0.031 ns, setup TNS -8.620 ns
  [INFO RSZ-0035] Found 24 fanout violations.
  [INFO RSZ-0038] Inserted 37 buffers in 24 nets.
  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  eco: after setup repair: setup 0.027 ns, hold -0.031 ns, setup TNS 0.000 ns
  eco_hold: hold round 1: 51 endpoints under 0.030 ns, 51 delay cells, 0 left for lack of setup slack
  eco: 508 nets changed; wiring of 102059 nets removed

The router's first pass ended with 29,837 violations and it converged to
none in eight passes; three antenna rounds followed (26, 2 and 0 nets),
each converging to none.

Sign-off on the ECO database
----------------------------

``signoff run signoff/dirc_pid.toml -D variant=eco --record -j 6`` (its
figures were not kept in ``runs/signoff.csv``, which holds run 007's)::

  SIGNOFF FAIL dirc_pid (not signed off): 24 passed; failed: routing, drc, electrical; open: slack, clocks
  fail setup/func/slow_1p08V_125C: -1.0805 ns, u_config.access_address[3]$_SDFF_PN0_/Q to
    u_config.core_rdata[9]$_DFF_P_/D; 27 of 20852 endpoints miss, by 8.744 ns in all
  fail hold/func/slow_1p08V_125C: -0.063935 ns, u_lane2.b_time[15]$_DFF_P_/Q to u_lane1.a_time[5]$_DFF_P_/SCD;
    1 of 20848 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.024701 ns, same endpoint; 5 of 20848 endpoints miss
  fail slew/func/typ_1p20V_25C: 216.57 ps (at most 150), u_bank_k.u_update.first_address[5]$_DFF_PN0_/CLK;
    59 of 9957 pins over
  fail slew/func/slow_1p08V_125C: 11 pins over; worst u_table0.pin_din[33]$_DFF_P_/D 2.562 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout46309/X 404 fF (at most 300)
  fail rules/Min_Area/Metal2: 15119 in .../routing/violations.txt
  fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

======================================  ==================  ==================
figure                                  run 007             run 008
======================================  ==================  ==================
setup, slow corner                      -0.175 ns, 5        -1.080 ns, 27
hold, slow / fast corner                -0.134 / -0.092 ns  -0.064 / -0.025 ns
clock-pin slew, typical corner          277 ps, 129 pins    217 ps, 59 pins
port skew (clocks check)                0.567 ns, failed    passed
electrical                              passed              failed
router violations (sign-off's reader)   0                   18,955
``core_clk`` insertion, skew (own)      4.963, 1.657 ns     4.722, 1.341 ns
idle, 25% load power                    14.6%, 38.4%        14.8%, 38.5%
======================================  ==================  ==================

Diagnosis
---------

- The clock sizing did what it was for: port skew passes, and the
  clock-pin slew fell from 277 to 217 ps on fewer than half the pins. The
  59 pins left sit behind drivers that already are ``sg13g2_buf_16`` or
  whose wires alone give the edge.
- The worst setup path runs through ``fanout46337``, an ``sg13g2_buf_1``
  that the ECO's ``repair_design`` inserted, driving 390 fF with a 2.01 ns
  edge (1.66 ns of delay). The resizer counted the antenna diodes of run
  007's nets as fanout, which sign-off leaves out, and buffered 24 such
  nets; the new nets are in no SPEF, so the ECO timed them with no wire at
  all (EST-0027) and saw +0.027 ns.
- The ECO wrote its database after ``extract_parasitics``, which drops the
  router's minimum-area patches: 18,955 violations in sign-off's reading,
  and four Metal2 spacing misses in the kit's deck.

Fixes
-----

- No ``repair_design`` in the ECO: run 007 met every slew, capacitance and
  fanout limit at sign-off.
- Setup repair sizes cells and swaps pins only (``-skip_buffering
  -skip_gate_cloning -skip_buffer_removal``), so that it creates or merges
  no net that the SPEF lacks. Placement estimates for such nets were tried
  first: estimating after the SPEF had been read stopped the repair with
  ``[ERROR EST-0104] inconsistent parasitics state``.
- The database is written before the closing extraction.

A probe ran the fixed script on the run 007 database up to the hold cells
(four threads): the same 69 tree buffers sized, setup repaired from
-0.332 to +0.005 ns with sizing alone, 51 delay cells for hold (+0.031
ns), and no EST-0027 warning in its log (two in run 008's).

The flow's hand-off database stays run 007's, and ``make signoff`` signs
it off; ``make signoff SIGNOFF_VARIANT=eco`` runs the ECO first.
