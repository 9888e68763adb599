# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![routed layout, run 007](runs/007-route.png)

## Targets and results

Figures come from the runs in `runs/index.rst`. The routed database is run
007 (flow of commit da07b51). The sign-off figures come from the whole
`signoff run signoff/dirc_pid.toml -D variant=base --record` on that
database, whose main figures are in `runs/signoff.csv`; the power ratios
come from `scripts/power_ratios.py`, which runs `signoff`'s power check on
the three workloads. Bench figures come from the same sign-off run.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | setup -0.175 ns in mode func, 5 of 20,852 endpoints (extracted, maximum RC) | 007 | missed |
| hold | 50 ps, slow and fast | -0.134 ns at the slow corner (19 endpoints), -0.111 ns at the typical and -0.092 ns at the fast one, both modes | 007 | missed |
| register-port clock | 30 MHz | no violating path | 007 | met, not signed off |
| slew, capacitance, fanout | Liberty's and the SDC's; a buffer at each port | no pin over its limit; a buffer at each port (`electrical` passed) | 007 | met |
| clock-pin slew | 150 ps at typical | 277 ps, 129 of 9,957 pins over | 007 | missed |
| port-register skew | 2% of the period or 300 ps (500 ps with macros) | track input registers 0.567 ns after the registers' mean, 114 of 253 port registers over | 007 | missed |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 | 74,521 at 8 slots (67,436 at 4) | 001, 004 | missed, see below |
| outline | 1.6:1 at 53% | 2,628.5 x 1,644.3 um core, 53.07% | 002 | met |
| flops behind clock gates | at least 90% | 95.7% | 007 | met |
| scan chains | per domain, about 700 at most | 15 chains of 651 to 658 on core_clk, 1 of 94 on cfg_clk, shift simulated on the routed netlist | 007 | met |
| coverage | 90% lines and branches | 100% and 100% | bench | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | bench | met |
| routing and antennas | clean | no router violation, open or short; no antenna violation | 007 | met |
| DRC, LVS | clean | the kit's main DRC rules clean (extra rules left out, as at a release of over 10,000 cells; density not checked); LVS clean, the SRAMs as the kit's black boxes | 007 | met |
| IR drop | 3% per rail | 0.94% at full-load power, fed at the 560 strap crossings of each net | 007 | met |
| idle power | at most 15% of full load | 14.6% (9.80 mW of standard-cell power against 66.95 mW) | 007 | met |
| 25% load power | at most 45% of full load | 38.4% (25.71 mW) | 007 | met |

## Status

The design is **not signed off**. The whole run of
`signoff run signoff/dirc_pid.toml -D variant=base --record` on the run 007
database passed 26 checks and left slack and clocks open (and failed
electrical only because its pending row had nothing left to cover; the row
is gone since). The project's own checks passed all six, the power ratios
included. The RTL, the reference model and the bench are complete at full
size, and the bench passes all ten runs with full coverage and the mutant
bars. `signoff/pending` lists every check that fails, with its figure and
reason.

What is open, with its cause (runs/007):

- Setup, -0.175 ns on 5 endpoints, the queues' entry-counter clock-gate
  enables, behind undersized drivers (an `sg13g2_buf_2` driving 220 fF).
- Hold, -0.134 ns at the slow corner on scan-data inputs and -0.111 ns at
  the typical corner on table 3's SRAM enable.
- Clock-pin slew, 277 ps on 129 pins, and port skew, the track input
  registers 0.567 ns after the registers' mean: trunk delay buffers of
  `sg13g2_buf_4` drive wires that the router takes around the SRAMs.
- The timing ECO (`make eco`, run 008) on sign-off's extraction met port
  skew, cut the clock-pin slew to 217 ps on 59 pins and hold to -0.064 ns,
  but its repair put fanout buffers on nets whose antenna diodes it counted
  as loads, timed them with no wire (setup -1.080 ns at sign-off), and its
  database lost the router's minimum-area patches. The script is fixed
  for all three (runs/008-eco.rst), and has not been run in full since, so
  the hand-off database stays run 007's.
- Cell count, as below.

**RTL freeze.** The RTL is frozen as of commit 20dd936, the last change to
`rtl/`: eight slots (256x32 histogram SRAMs), a close-to-PID latency L of
44 cycles, and a core of 2,628.5 x 1,644.3 um (4.322 mm2) at 53% starting
utilization and 1.6:1, in a die of 2,648.64 x 1,664.46 um (4.409 mm2). The
first full pass (run 005) called for no RTL change: its worst setup path
lost its time in undersized cells (0.85 ns in one `sg13g2_buf_1` driving
168 fF), not in logic depth, and the timing ECO's repair took it to
+0.066 ns before routing with cell changes only (run 006). After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit message (`doc/plan.rst`, "RTL freeze").

The cell count is more than twice the requirements' estimate of about 32,000 at
every slot count. The four coalescing queues and the four lanes hold most of
the logic and do not scale with the slot count, so the planned eight slots are
kept. The locked limits plan 64,000 cells, and the size check allows 1.5 times
that.

The design is one flat level, so the flat timing of the hierarchy is the
level's own timing from `signoff`.

`make ci` runs the bench checks beside the flow through placement, the flow
on eight threads. On a clean clone with an empty HOME it passed in 35
minutes (12 of 12 steps), over the 20-minute aim, because the flow through
placement alone takes most of it at this size. A clean clone of commit
d29c64a, with an empty HOME, the flow on four threads and the bench checks
on two, passed 12 of 12 steps in 19 minutes 20 seconds; one of commit
4ffde3c, the same way beside an eight-thread flow run, in 21 minutes.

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
| `make ci` | the test command: lock, design and bench checks with mutants and coverage, the flow through global placement with its stage checks, the early constraint check and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make final` | the rest of the flow to the routed database and GDS |
| `make eco` | the timing ECO on the routed database (clock-tree sizing, setup and hold repair on sign-off's extraction, then a detailed route of every signal net) |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make signoff` | the whole flow from a clean checkout, `signoff run signoff/dirc_pid.toml` and the project's own checks on the routed database; `SIGNOFF_VARIANT=eco` runs the timing ECO first and signs off its database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
