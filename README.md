# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![routed layout, run 023](runs/023-route.png)

## Status

The released and signed-off database is **release 1.3**, run 023: the
counter-write ECO on release 1.2's database, signed off with SIGNOFF PASS
(30 checks) and its own goals, the release bars passed, and the project's
own checks 6 of 6 (`runs/023-eco.rst`; details below). It builds from
commit 905b192, or any later commit of `main` that changes no flow input,
with `NUM_CORES=11`: `make signoff` builds release 1.2 and then the ECO, and `make signoff-eco`
builds and signs off the ECO on a build that holds release 1.2.

Release 1.2, run 020, stays buildable from commit 2fca610: a clean
clone of commit 2fca610, with an empty build folder and an empty HOME, ran
`make signoff NUM_CORES=11 SIGNOFF_FLAGS=--record` in one command
(4 h 13 min) and sign-off gave SIGNOFF PASS with 29 checks, the lock check
among them; the own checks passed 6 of 6 (`runs/020-clean.rst`). Release 1.2
builds from commit 2fca610, or any later commit of `main` that changes no
flow input, with that command. It changes the layout and the flow, not the
RTL or the outline:

- The clock tree is finished before routing: tree drivers sized, late gates
  clocked one level earlier and slow clock pins buffered on the fitted
  estimates at the clock-tree stage (`flow/cts_repair.tcl`).
- Review finding R16: the level buffer under each queue entry gate with up
  to three leaves drives the gate's clock pin instead, as `sg13g2_buf_1`
  (181 of 208 gates). At sign-off the worst queue address-gate enable reads
  +0.239 ns against release 1.1's +0.108 ns.
- 2.7 nF of the kit's decap cells are placed before detailed routing
  (`flow/decap.tcl`), a budget derived in `doc/plan.rst`, "Decoupling": 84,010
  cells in 57.5% of the free sites, 60 uW of leakage (`scripts/decap_report.tcl`,
  picture `runs/020-decap.png` from `scripts/decap_picture.tcl`). Sign-off's DRC
  and LVS pass with them.
- The ECO runs in two rounds with distinct jobs (`make eco_clock`, then
  `make eco`): the clock round sizes tree drivers in place and buffers clock
  pins still over their slew on sign-off's extraction of the routed
  database (three pins in run 020), and is routed and extracted before the
  timing round repairs setup and hold without changing a clock net.

What is open in release 1.2 (release 1.3 keeps its layout but for the
ECO's cells and nets, and its figures follow each item):

- Setup at sign-off, +0.070 ns, is 0.038 ns below release 1.1's (release
  1.3: +0.167 ns, 0.059 ns above release 1.1's). The worst
  endpoint is now a K-bank queue count-gate enable; those gates have five
  leaves and are not lifted, and the timing round's route lost 0.089 ns
  against its own reading there (`runs/020-clean.rst`, "Setup and R16").
  Hold, +0.024 ns, is 0.009 ns better.
- The port-register skew of `core_clk` at the slow corner is 0.493 ns
  against its 0.5 ns limit (release 1.1: 0.387 ns; release 1.3: 0.488 ns). The clock-tree stage
  moves table 3's read-data gate onto a trunk net whose route reaches it
  with about 0.2 ns of wire delay (`runs/020-clean.rst`, "Port-register
  skew"); nothing in the flow yet bounds that wire.
- The tightest electrical figure is an address pin of the K bank's SRAM,
  0.589 ns of slew against its 0.595 ns limit at the slow corner (release
  1.1's tightest pin: 0.424 ns; release 1.3: the same pin, 0.589 ns). The last repeater before the pin,
  `wire45648`, drives 0.316 pF of wire to it, where release 1.1's
  `wire45657` stood near the pin and drove 0.100 pF; the path has 5.8 ns
  of setup slack (`runs/020-clean.rst`, "Electrical margin").
- Idle power is 13.6% of full load (release 1.1: 12.9%), within the 15%
  bar. The clock tree holds 0.38 mW of the 0.44 mW rise; its split between
  the lifted buffers and the other tree changes was not separated.
- The review of the change (`doc/design_review.rst`, "Decoupling and the
  finished clock tree") leaves open a dynamic analysis of the grid, the
  SRAMs' and the supply tolerance's share of the droop budget (D1), the
  decap cells' capacitance at edge rates (D2) and a free share of sites
  for antenna diodes in each region (D5).
- A stricter copy of the kit's antenna deck, which gives no credit to a
  diode joined only by a higher metal, finds one net of release 1.2 at a
  ratio of 201.8 against 200 (two gates), inside the kit's SRAM layout of
  `u_bank_e`, and none on the block's wiring (`runs/020-clean.rst`; release
  1.1: three such nets inside SRAM layouts). Sign-off's antenna and DRC
  checks pass.

Release 1.1 (run 016) builds from commit 035634c with the same command.

Release 1.3, a functional change after freeze, is **signed off** (run 023,
`runs/023-eco.rst`): a register write to a counter subtracts the written
value, floored at zero, instead of clearing the counter, so that a read and
write-back loses no event (`doc/interface.rst`, "Register map"). It is built
as an ECO on release 1.2's signed-off database, with release 1.2's sources
and flow unchanged and the changes as patches in `eco/` (`doc/plan.rst`,
"Counter-write ECO"; review findings E1 to E9 in `doc/design_review.rst`).

- The patched copy passes sign-off's lock, design, bench, coverage (100% of
  lines and branches) and mutant checks with twelve bench runs, among them
  `counters` and `drop_loop`, which fail on release 1.2's RTL.
- The new cells (2,992 cone cells, 164 buffers for the registers and ports
  that the cones read) are placed by a global placement of their own among
  the locked start cells (`flow/eco_counters.tcl`). Only the 3,507 changed
  nets are routed; the rest of release 1.2's wiring stays where the
  detailed router leaves it (runs 021 and 022).
- One timing round on sign-off's extraction (`flow/eco_counters_timing.tcl`)
  sizes drivers and routes the nets whose pins changed in a scratch session
  in which every other wire, patches included, is held as special wiring
  (`flow/eco_held.tcl`); the held nets that its faults name join the next
  pass. A fresh detailed route reads several hundred faults in kept clock
  wiring and reroutes whole windows to clear them, which in run 022 moved a
  K-bank path of release 1.2's by 0.84 ns and cost 6,027 rerouted nets
  against the goal of 6,000.
- Run 023 built the ECO in a clean clone of `main`, whose build folder held
  run 020's release 1.2 stages (kept by the content stamps), and signed it
  off with `make signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record` at commit
  905b192: SIGNOFF PASS, 30 checks, the goals met (cells added 3,228,
  removed 466, moved 59, nets rerouted 5,804), setup +0.167 ns (release
  1.2: +0.070 ns), hold +0.028 ns (+0.024 ns), port-register skew 0.488 ns,
  IR drop 0.66%, power 127.96 mW, DRC and LVS clean; the own checks passed
  6 of 6 on its database. The same clone's `make signoff` at 37818cd had signed off
  release 1.2 again (SIGNOFF PASS, own checks 6 of 6) and failed the ECO on
  routing, DRC and LVS, since the held wiring then lacked the kept nets'
  patches; 905b192 holds them.
- In the same clone, `signoff run signoff/dirc_pid_eco.toml --release` on
  that database gave SIGNOFF PASS with 31 checks, the record comparison
  with the ECO's new row of `runs/signoff.csv` among them.
- `make views SIGNOFF_VARIANT=eco_counters_timing` built every view and the
  three power reports from release 1.3's database, and its check passed 66
  of 66 items (idle 13.6% and 25% load 37.6% of full load, 95.7% of flops
  behind clock gates).
- Open: release 1.2's half and the ECO's half of `make signoff` ran as two
  commands on that clone, and a single `make signoff` from an empty build
  folder (about 6 h) was not run; the ECO's own route still moves about
  2,200 kept nets around its 3,507 changed ones; the faults that a fresh
  detailed route reads in kept clock wiring were not traced inside the
  router (`runs/023-eco.rst`, "What is open").

The RTL, reference model and testbench are complete at full size, and the
testbench passes all ten runs with full coverage and the mutant bars.

## Targets and results

The figures are release 1.3's. Sign-off figures come from the record run
inside `make signoff-eco NUM_CORES=11 SIGNOFF_FLAGS=--record` of run 023
(clean clone of commit 905b192, the counter-write ECO's timing round on
release 1.2's database; `runs/signoff.csv`, `runs/023-eco.rst`). The idle
and 25% power figures come from the own checks of the same command, on the
same database, and the decap figures from `scripts/decap_report.tcl` on it.
Bench figures come from the same sign-off run, on the patched bench.
Release 1.2's figures are in `runs/020-clean.rst`.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | setup +0.167 ns in mode func (extracted, maximum RC); +2.69 ns typical, +3.13 ns fast | 023 | met |
| hold | every corner, both modes | +0.028 ns at the fast corner, +0.060 ns typical, +0.095 ns slow | 023 | met |
| register-port clock | 30 MHz | no violating path | 023 | met |
| slew, capacitance, fanout | Liberty's and the SDC's; a buffer at each port | no pin over at any corner (tightest: an SRAM address pin of the K bank, 0.589 ns against 0.595 ns at the slow corner); a buffer at each port | 023 | met |
| clock-pin slew | 150 ps at typical | 125.3 ps, no pin over | 023 | met |
| port-register skew | 2% of the period or 300 ps (500 ps with macros) | 0.488 ns at the slow corner (table 3's read data, see Status), 0.342 ns typical, 0.245 ns fast | 023 | met |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 (locked limit 149,000) | 80,669 (release 1.2: 78,647) | 023 | over the estimate, within the limit; see below |
| outline | 1.6:1 at 53%; die at most 4,409,000 um2 | 2,628.48 x 1,640.52 um core; die 4,408,555 um2 | 023 | met |
| flops behind clock gates | at least 90% | 95.7% of 9,957 | 023 | met |
| scan chains | per domain, about 700 at most | 14 chains of 658 and one of 651 on core_clk, one of 94 on cfg_clk, shift simulated on the routed netlist | 023 | met |
| coverage | 90% lines and branches | 100% (709 of 709) and 100% (221 of 221), patched RTL | 023 | met |
| mutants | 85% of all, 70% of control | 100%, 95% of control | 023 | met |
| routing and antennas | clean | no router violation, open or short; no antenna violation | 023 | met |
| DRC, LVS | clean | the kit's deck clean with the decap cells; LVS clean, the SRAMs as the kit's black boxes | 023 | met |
| IR drop | 3% per rail | 0.63% (VDD) and 0.66% (VSS) at full-load power, fed at the chip strap crossings | 023 | met |
| decoupling capacitance | a budget from the full-load charge a cycle and the droop allowed (`doc/plan.rst`, "Decoupling"): 2.7 nF | 2,700 pF in 84,010 decap cells, 58.5% of the free sites, 60.1 uW of leakage at the typical corner | 023 | met |
| idle power | at most 15% of full load | 13.6% (9.02 mW of standard-cell power against 66.42 mW) | 023 | met |
| 25% load power | at most 45% of full load | 37.6% (24.98 mW) | 023 | met |
| full-load power | reported | 127.96 mW total, 61.53 mW SRAMs (an estimate from the kit's views), 19.10 mW clock tree, typical corner | 023 | reported |
| ECO goals | cells added at most 3,500, removed 500, moved 5,300, nets rerouted 6,000 (`doc/plan.rst`, "Budgets") | 3,228, 466, 59, 5,804 | 023 | met |

The logic cell count is over twice the requirements' early estimate of about
32,000. The four coalescing queues and the four lanes hold most of the logic
and do not scale with the slot count, so the planned eight slots are kept.
The planned size at eight slots is 74,500 logic cells (runs 001 and 004:
queues about 32,600, lanes about 20,900, the rest about 21,000), and the
locked limit is 149,000, twice that. Run 010 counts 78,647 logic cells,
without buffers, tie cells and SRAMs (`doc/plan.rst`, "Sizing").

**RTL freeze.** The RTL was frozen at commit 20dd936 and changed once after,
for review finding S7 (commits e946cee and 6a9ce9f); the freeze stands at
6a9ce9f: eight slots (256x32 histogram SRAMs), a close-to-PID latency L of
44 cycles, and the frozen outline (`doc/plan.rst`, "RTL freeze").

**Hand-off views.** `make views` writes the views of the signed-off database
to `build/views` (they are generated, not committed): GDS, LEF with each
signal pin's antenna areas, Liberty and SPEF at the slow, typical and fast
corners, the final netlist, standalone SDC for `func` and `shift`, and the
power reports of the three workloads. In run 020's clone, after its
`make signoff`, `make views` built every view and report and its check
passed 66 of 66 items; `make views-faults` caught 10 of 10 damaged copies (`runs/020-clean.rst`, "Release run
and views").

**Release 1.3** is the signed-off database of run 023 (the counter-write
ECO's timing round on release 1.2's database). In the same clone,
`signoff run signoff/dirc_pid_eco.toml --release` passed the release bars
with the record comparison: SIGNOFF PASS, 31 checks. Release 1.3 is
marked at the commit that adds this paragraph; its database builds from commit 905b192 with `NUM_CORES=11`.
In the same clone, `make views SIGNOFF_VARIANT=eco_counters_timing`
(commit d6758b1's views script) built its views and power reports, and
their check passed 66 of 66 items.

**Release 1.2** is the signed-off database of run 020 (the ECO's timing
round after its clock round, with decap). In the same clone,
`make signoff SIGNOFF_FLAGS=--release` passed
the release bars with the record comparison: SIGNOFF PASS, 30 checks. Release 1.2 is marked
at the commit that adds this paragraph. Release 1.1 stays as marked before:
the database of runs 015 and 016, which builds from commit 035634c
(`runs/016-clean.rst`). Release 1.0 is run 010 of commit 33824e0's flow,
not signed off, with the open items of `runs/010-route.rst`.

The design is one flat level, so the flat timing of the hierarchy is the
level's own timing from `signoff`.

`make ci` runs the bench checks, and the counter-write ECO's patches with
that configuration's design and bench checks, beside the flow through
placement. A clean clone of commit 905b192 ran `.ci/run` with an empty
HOME and passed 13 of 13 steps in 20 minutes 47 seconds, beside the
six-job release run of release 1.3; the later commits change documents and
`runs/` only. A clean clone of commit 924015b ran `.ci/run` with an empty
HOME, alone on the machine, and passed 13 of 13 steps in 21 minutes
27 seconds; commit 6790dd0 passed the same in 21 minutes 50 seconds beside
a ten-thread ECO run. A clean clone of commit 028b40c ran `.ci/run` (the
flow on eight threads, the bench checks on four) with an empty HOME, alone
on the machine, and passed 13 of 13 steps in 20 minutes 28 seconds; commit cccce93
passed the same steps through `scripts/ci.sh` in 18 minutes 57 seconds with
four flow threads and two bench jobs, beside an ECO run. A clean clone of
commit 2160d12 ran `.ci/run` (the flow on eight threads, the bench
checks on four) with an empty HOME and passed 12 of 12 steps in 20 minutes
2 seconds, beside a one-thread antenna probe; commit 853e213 took 37 minutes
54 seconds at a lower priority beside two flow runs on the same machine;
commit 25c06b3 took 24 minutes 37 seconds beside a three-job views fault run,
and commit d29c64a, with the flow on four threads and the bench checks on
two, ran alone in 19 minutes 20 seconds.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command,
version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
and KLayout. Make `build/` a link to a folder with room for the flow (about
20 GB), or let the Makefile create it.

Each flow target first runs `scripts/stage_stamps.py`, which removes a
stage's results, and all later ones, when the content of the stage's inputs
(its scripts, its section of `flow/config.mk`, the RTL and constraints for
synthesis, and `SLOTS`) differs from the last build's. The flow itself
compares only file dates. The project's own checks on the routed design run
in `scripts/own_checks.sh` (floorplan and scan targets, flops behind clock
gates, the four-state reset simulation, the scan shift simulation, clock
insertion and skew, and the power ratios).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants and coverage, the counter-write ECO's patches with its design and bench checks, the flow through global placement with its stage checks, the early constraint check and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make final` | the rest of the flow to the routed database and GDS: the clock tree, finished before routing, global route, decap cells, detailed route |
| `make eco_clock` | the clock round of the ECO on the routed database: tree drivers sized in place and a buffer at each register clock pin over its slew, on sign-off's extraction, then a detailed route of every signal net |
| `make eco` | the timing round of the ECO on sign-off's extraction of the clock round's database (drivers over their limits sized, setup and hold repair, the decap cells placed again, then a detailed route of every signal net); its database is signed off and handed off |
| `make views` | the hand-off views of the signed-off database under `build/views`: GDS, LEF with each pin's antenna areas, Liberty and SPEF at the slow, typical and fast corners, the final netlist, standalone SDC for `func` and `shift`, and the power reports for full load, idle and 25% hits; then `scripts/check_views.py`, which holds them against the database and flat timing. `SIGNOFF_VARIANT=eco_counters_timing` builds release 1.3's views with the ECO's configuration; give it `VIEWS` and `VIEWS_WORK` folders of its own to keep release 1.2's |
| `make views-faults` | damaged copies of the built views, each of which the views check must fail |
| `make eco_source` | applies the patches in `eco/` (release 1.3's counter write: RTL, testbench, reference model, design description) to a copy of the sources under `build/eco/src` and writes the copy's cases with the patched generator; a patch that no longer applies stops it |
| `make eco_rtl` | synthesizes the patched copy with the flow's settings |
| `make eco_counters` | the counter-write ECO on release 1.2's database (`flow/eco_counters.tcl`): the patched cones added, the old ones removed, the decap cells beside the counters lifted, the new cells placed by a global placement of their own and legalized, the decap cells put back, the new logic repaired, the changed nets routed, then the final report and GDS |
| `make eco_counters_timing` | the counter-write ECO's timing round (`flow/eco_counters_timing.tcl`): sign-off's extraction of the ECO's database, drivers sized, resized cells legalized, the nets whose pins changed routed in a scratch session with every other wire held (`flow/eco_held.tcl`), then the final report and GDS; its database is the one that `signoff/dirc_pid_eco.toml` signs off |
| `make signoff` | the whole flow from a clean checkout, both ECO rounds, `signoff run signoff/dirc_pid.toml` and the project's own checks on release 1.2's database; then the counter-write ECO, `signoff run signoff/dirc_pid_eco.toml` and the own checks on its database. `SIGNOFF_VARIANT=base` signs off the flow's routed database instead of release 1.2's, and `SIGNOFF_FLAGS=--record` or `--release` (each in a run of its own, since sign-off refuses both together) passes options to both sign-off runs |
| `make signoff-eco` | the counter-write ECO with its timing round, its sign-off and own checks alone, on a build that holds release 1.2 |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
