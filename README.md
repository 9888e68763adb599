# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![routed layout, run 027](runs/027-route.png)

## Status

The current database is **release 1.5**, signed off: run 027's `make
signoff NUM_CORES=11 SIGNOFF_FLAGS=--record` ended in **SIGNOFF PASS** (29
checks passed; frozen, rebuilt, levels, faults and record not applicable),
and the project's own checks passed on the same database, the stricter
antenna check among them (its printed verdict was lost to a log-file clash,
since mended, and read again from the same report; `runs/027-clean.rst`). Setup is +0.176 ns, hold
+0.025 ns, the port-register skew 0.382 ns at the slow corner (limit
0.5 ns), the worst clock-pin slew 139.2 ps typical (limit 150 ps), DRC and
LVS clean. The release bars passed on the same database too: `signoff run
signoff/dirc_pid.toml -D variant=eco_close -j 8 --release` at commit ff66ba8
ended in SIGNOFF PASS (30 passed, the record's 22 figures among them), and
the hand-off views built from it passed their check (66 of 66).

Release 1.5 is release 1.4 with antenna diodes at the SRAMs (review finding
A1, `doc/design_review.rst`, "Release 1.5 antennas"). The SRAMs' abstracts
give the router's antenna check no view of the metal and gates inside them,
so a net into an SRAM could pass it and sign-off's antenna check and still
break the rule in the GDS: in release 1.4's GDS a stricter copy of the
kit's antenna deck read a pair of gates at 236.3, against the limit of
200, inside table 0's SRAM beside its `A_ADDR[4]` and `A_ADDR[5]` pins.
Now each SRAM input and each gate that an SRAM output drives has an
`sg13g2_antennanp` within 25 um of its pin (`flow/sram_diodes.tcl`): placed
after detailed placement, and again by the repair at global route and each
ECO round on any such pin that an edit has put on a new net (2,831 diodes
in run 027). Two checks come with it:

- `scripts/sram_diodes.tcl` fails where such a pin has no diode within the
  radius. The own checks run it on the final database (2,752 pins, the
  farthest diode 23.5 um away), and CI on the placed database and on a copy
  with one SRAM input's diode removed, which it must fail.
- `scripts/antenna_strict.sh` runs a copy of the kit's antenna deck, written
  into the work folder at each run, that counts no diffusion of 0.16 um2 or
  less as a diode and counts a diode only from the metal that joins it at
  each level (`scripts/antenna_strict.py` gives the verdict). A gate polygon
  up to 220 is taken to stand and is listed; one above 220 fails. The own
  checks run it on the final GDS: six gate polygons over 200 (three pairs
  at 200.7 to 201.6, on nets between standard cells), none over 220, none
  on a net that reaches an SRAM. CI runs it on two small
  layouts, one gate with a long Metal2 wire with and without a diode
  (`tests/faults/antenna_gds.py`), and requires the pass and the failure.

Release 1.5 was built by one clean clone and build folder: `make floorplan`
at commit a77b212 (synthesis and floorplan, whose inputs the diode commits
do not change), then `make signoff` at commit 1f6ec1a from placement on
(clone moved to 0bb53df during the clock tree, which changes only the
stricter check's script and CI), and, after the closing round stopped on a
held route of zero nets, the same command again at ff66ba8, which mends
that, from the closing round on. Commit 9887d0f then changed comments only
in `flow/sram_diodes.tcl`, an input of placement onward, and the build
folder's stamps were recorded for it (`scripts/stage_stamps.py --adopt`).
`make signoff` at this commit runs the same stages from committed files;
the whole chain was not run in one command from an empty folder (see What
is open).

Release 1.4 (runs 024 to 026, `runs/024-clean.rst`, `runs/025-eco.rst`)
changed the RTL: review findings C1 and C2 (`doc/design_review.rst`, "Reset
crossings") are mended, so no input of a table SRAM's pin registers or
gates, nor of the register port's holding-register gate, changes between
clock edges, and `scripts/reset_cones.py` checks both on a mapped netlist
(CI runs it on the synthesized netlist and on two damaged copies that it
must fail; the own checks on the final netlist). The counter write of
release 1.3 is part of the sources; the locked testbench in `tb/` stays as
it is, and its counter-write runs are `tb/counter_write.patch`, which `make
bench` applies to the copy that the design description names. Review
findings P1 and P2 (`doc/design_review.rst`, "Release 1.4 closure") are the
two flow faults that runs 024 and 025 showed, and the ECO's clock and
closing rounds mend them.

What is open in release 1.5:

- `make signoff` of this commit has not run from an empty build folder in
  one command (about 4 hours at 11 threads, going by run 027's stages).
  Its stages are run 027's, whose inputs the stage stamps compared.
- Three pairs of gate polygons stand between 200 and 220 in the stricter
  antenna check (200.7 to 201.6), on nets between standard cells; they
  are listed, not mended.
- A control mutant survives (`u_input.g_slot[0].hit_count` never reset). A
  slot's hit count is cleared whenever the slot opens and is read only at
  its close, so no test at the block's ports can tell the mutant apart. The
  mutant bars pass (100% of all, 95% of control).
- The idle-power rise split and review items D1, D2 and D5 stay open from
  release 1.2.
- The histogram SRAMs' pin registers also read registers with an
  asynchronous reset (the bank pipelines, found with the reset-cone check
  pointed at those SRAMs). A core reset makes every histogram read as zero,
  so a write that such a reset cuts is not seen; this was reasoned, not
  tested. The read data that the core holds for the port (`core_rdata`)
  loads through a gate whose enable reads flags with an asynchronous reset,
  so a core reset on the edge where a read completes might load part of a
  word; also reasoned, not traced, and not covered by the check.

Release 1.4 (run 026's closing round, signed off, with its release run and
views) builds from commit a77b212 with `make signoff NUM_CORES=11`, which
runs its whole flow and ECO rounds; its figures are in `runs/025-eco.rst`.
Release 1.3 (run 023, the counter-write ECO on release 1.2's database,
signed off) builds from commit 808b4fe with `make signoff NUM_CORES=11`
there, which builds release 1.2 and then the ECO. Its patches in `eco/`,
its ECO scripts (`flow/eco_counters.tcl`, `flow/eco_counters_timing.tcl`,
`flow/eco_held.tcl`, `flow/eco_held_scratch.tcl`, `scripts/eco_cone.py`,
`scripts/eco_frozen.py`) and its sign-off configuration
(`signoff/dirc_pid_eco.toml`) stay in the tree and run at that commit; the
build and CI no longer use them. Release 1.2 (run 020) builds from commit
2fca610, release 1.1 (runs 015 and 016) from commit 035634c, and release
1.0 is run 010 of commit 33824e0's flow, not signed off.

The RTL, reference model and testbench are complete at full size, and the
testbench passes all twelve runs with full coverage and the mutant bars.

## Targets and results

The figures are release 1.5's, from the sign-off run inside run 027's
`make signoff` (`runs/signoff.csv`, `runs/027-clean.rst`). The idle and 25%
power figures and the stricter antenna figures come from the own checks of
the same command, on the same database, and the decap figures from
`scripts/decap_report.tcl` on it. Bench figures come from the same sign-off
run. Release 1.4's figures are in `runs/025-eco.rst`, release 1.3's in
`runs/023-eco.rst`, release 1.2's in `runs/020-clean.rst`.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | setup +0.176 ns in mode func (extracted, maximum RC); +2.79 ns typical, +3.20 ns fast | 027 | met |
| hold | every corner, both modes | +0.025 ns at the fast corner, +0.075 ns typical, +0.095 ns slow | 027 | met |
| register-port clock | 30 MHz | no violating path | 027 | met |
| slew, capacitance, fanout | Liberty's and the SDC's; a buffer at each port | no pin over at any corner (tightest: a data pin of the K bank's SRAM, 0.411 ns against 0.595 ns at the slow corner; the heaviest load 295.8 fF against 300 fF); a buffer at each port | 027 | met |
| clock-pin slew | 150 ps at typical | 139.2 ps, no pin over | 027 | met |
| port-register skew | 2% of the period or 300 ps (500 ps with macros) | 0.382 ns at the slow corner, 0.240 ns typical, 0.162 ns fast (`core_clk`; `cfg_clk` 0.418 ns against 1.0 ns) | 027 | met |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 (locked limit 149,000) | 78,259 | 027 | over the estimate, within the limit; see below |
| outline | 1.6:1 at 53%; die at most 4,409,000 um2 | 2,628.48 x 1,640.52 um core; die 4,408,555 um2 | 027 | met |
| flops behind clock gates | at least 90% | 95.7% of 9,959 | 027 | met |
| scan chains | per domain, about 700 at most | 14 chains of 658 and one of 651 on core_clk, one of 96 on cfg_clk, shift simulated on the routed netlist | 027 | met |
| coverage | 90% lines and branches | 100% of lines and 100% of branches | 027 | met |
| mutants | 85% of all, 70% of control | 100%, 95% of control (one survivor, see Status) | 027 | met |
| routing and antennas | clean | no router violation, open or short; no antenna violation at sign-off; a diode within 25 um of each of the 2,752 SRAM pins and gates on SRAM outputs; the stricter antenna check: 6 gate polygons over 200 (at most 201.6, standing), none over 220 | 027 | met |
| DRC, LVS | clean | the kit's deck clean with the decap cells; LVS clean, the SRAMs as the kit's black boxes | 027 | met |
| IR drop | 3% per rail | 0.43% (VDD) and 0.30% (VSS) at full-load power, fed at the chip strap crossings | 027 | met |
| decoupling capacitance | a budget from the full-load charge a cycle and the droop allowed (`doc/plan.rst`, "Decoupling"): 2.7 nF | 2,700 pF in 84,410 decap cells, 57.0% of the free sites, 60.1 uW of leakage at the typical corner | 027 | met |
| idle power | at most 15% of full load | 12.8% (8.31 mW of standard-cell power against 65.07 mW) | 027 | met |
| 25% load power | at most 45% of full load | 37.1% (24.11 mW) | 027 | met |
| full-load power | reported | 126.62 mW total, 61.55 mW SRAMs (an estimate from the kit's views), 18.65 mW clock tree, typical corner | 027 | reported |
| reset crossings | no input of a table SRAM's pin registers or gates, nor of the holding registers' gate, changes between clock edges (specification, "Resets") | `scripts/reset_cones.py` on the final netlist: 0 asynchronous sources at each table SRAM, the holding-register gate 0 with the port's reset low | 027 | met |

The logic cell count is over twice the requirements' early estimate of about
32,000. The four coalescing queues and the four lanes hold most of the logic
and do not scale with the slot count, so the planned eight slots are kept.
The planned size at eight slots is 74,500 logic cells (runs 001 and 004:
queues about 32,600, lanes about 20,900, the rest about 21,000), and the
locked limit is 149,000, twice that. Run 027 counts 78,259 logic cells,
without buffers, tie cells and SRAMs (`doc/plan.rst`, "Sizing").

**RTL freeze.** The RTL was frozen at commit 20dd936 and changed three times
after, each with its reason: review finding S7 (commits e946cee and
6a9ce9f), the counter write (release 1.3, in the sources since commit
cfd9f58) and review findings C1 and C2 (commit cfd9f58). Eight slots
(256x32 histogram SRAMs), a close-to-PID latency L of 44 cycles and the
outline stay the frozen ones (`doc/plan.rst`, "RTL freeze").

**Hand-off views.** `make views` writes the views of the signed-off database
to `build/views` (they are generated, not committed): GDS, LEF with each
signal pin's antenna areas, Liberty and SPEF at the slow, typical and fast
corners, the final netlist, standalone SDC for `func` and `shift`, and the
power reports of the three workloads. In run 027's clone, at commit
ff66ba8, `make views NUM_CORES=5` built them from release 1.5's signed-off
database in 16 minutes, beside the release run, and their check
passed 66 of 66 items (full load 126.623 mW, idle 12.8%, 25% load 37.1%,
95.7% of flops gated); `make views-faults` then caught 10 of 10 damaged
copies of these views in 12 minutes 8 seconds. In run 024's clone, at commit de96b9a,
`make views NUM_CORES=5` built them from release 1.4's signed-off database (run 026's closing round) in 24 minutes 28 seconds, beside the
release run, and their check passed 66 of 66 items (full load 126.547 mW,
idle 12.9%, 25% load 37.1%, 95.7% of flops gated). `make views-faults`
then caught 10 of 10 damaged copies of these views in 21 minutes 11 seconds.
Release 1.3's and 1.2's views passed the same check (`runs/023-eco.rst`,
`runs/020-clean.rst`).

The design is one flat level, so the flat timing of the hierarchy is the
level's own timing from `signoff`.

`make ci` runs the bench checks beside the flow through placement, then the
early constraint check and the own structural checks. A clean clone of
commit 9887d0f ran `make ci NUM_CORES=4 BENCH_JOBS=2` with an empty HOME,
beside run 027's views, and passed 24 of 24 steps in 22 minutes 38 seconds
(commit 0bb53df: 24 of 24 in 19 minutes 35 seconds with `NUM_CORES=3
BENCH_JOBS=1` beside run 027). The later commits change documents and
`runs/` only. `.ci/run` itself gives the flow eight threads and
the bench checks four.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command,
version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
and KLayout, and KLayout's Python module for `python3` (`.ci/run` installs
it from PyPI where it is missing). Make `build/` a link to a folder with room for the flow (about
20 GB), or let the Makefile create it.

Each flow target first runs `scripts/stage_stamps.py`, which removes a
stage's results, and all later ones, when the content of the stage's inputs
(its scripts, its section of `flow/config.mk`, the RTL and constraints for
synthesis, and `SLOTS`) differs from the last build's. The flow itself
compares only file dates. The project's own checks on the routed design run
in `scripts/own_checks.sh` (floorplan and scan targets, flops behind clock
gates, the four-state reset simulation, the reset cones of the final
netlist, the scan shift simulation, clock insertion and skew, the power
ratios, the SRAM antenna diodes and the stricter antenna check of the
GDS).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants and coverage, the flow through global placement with its stage checks, the early constraint check, the floorplan check, the gated-flop check, the SRAM diode check, the stricter antenna check on two small layouts, the four-state check, and the reset-cone check on the synthesized netlist and on two damaged copies |
| `make place` | synthesis, floorplan, scan swap, power grid, global and detailed placement, and the antenna diodes at the SRAM pins and their gates |
| `make final` | the rest of the flow to the routed database and GDS: the clock tree, finished before routing, global route, decap cells, detailed route |
| `make eco_clock` | the clock round of the ECO on the routed database: tree drivers sized in place, a buffer at each register clock pin over its slew and a delay chain at each port register that arrives early, on sign-off's extraction, then a detailed route of every signal net |
| `make eco` | the timing round of the ECO on sign-off's extraction of the clock round's database (drivers over their limits sized, setup and hold repair, the decap cells placed again, then a detailed route of every signal net) |
| `make eco_close` | the closing round of the ECO on sign-off's extraction of the timing round's database: drivers over their limits sized, a buffer at each register clock pin at 0.145 ns or more at the typical corner, then a route of only the changed nets with every other wire held; its database is signed off and handed off |
| `make views` | the hand-off views of the signed-off database under `build/views`: GDS, LEF with each pin's antenna areas, Liberty and SPEF at the slow, typical and fast corners, the final netlist, standalone SDC for `func` and `shift`, and the power reports for full load, idle and 25% hits; then `scripts/check_views.py`, which holds them against the database and flat timing |
| `make views-faults` | damaged copies of the built views, each of which the views check must fail |
| `make signoff` | the whole flow from a clean checkout, the three ECO rounds, the bench copy, `signoff run signoff/dirc_pid.toml` and the project's own checks on the closing round's database. `SIGNOFF_VARIANT=eco` or `base` signs off the timing round's or the flow's routed database instead, and `SIGNOFF_FLAGS=--record` or `--release` (each in a run of its own, since sign-off refuses both together) passes options to the sign-off run |
| `make bench` | the testbench with the counter-write runs (`tb/counter_write.patch`) patched into a copy under `build/bench`, which the design description names; the locked testbench in `tb/` stays as it is |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
