# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![routed layout, run 004](runs/004-route.png)

## Targets and results

Figures come from the runs in `runs/index.rst`. The routed database is run
004 (flow of commit fe92c90). The sign-off figures come from a whole
`signoff run signoff/dirc_pid.toml --record` on that database (constraints,
configuration and pending list of commit 5a96755), and the power ratios
from `scripts/power_ratios.py`, which runs `signoff`'s power check on the
three workloads. Bench figures come from the same sign-off run.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | setup -1.901 ns in mode func, 992 of 20,852 endpoints (extracted, maximum RC); +0.002 ns at global route | 004 | missed |
| hold | 50 ps, slow and fast | -0.234 ns at the fast corner, 274 endpoints, in modes func and shift | 004 | missed |
| register-port clock | 30 MHz | no violating path | 004 | met, not signed off |
| slew, capacitance, fanout | Liberty's and the SDC's | 63 pins over 2.51 ns and 47 over 300 fF at the slow corner; two SRAM pin limits | 004 | missed |
| clock-pin slew | 150 ps at typical | 310 ps, 74 of 9,957 pins over | 004 | missed |
| port-register skew | 2% of the period or 300 ps | 0.223 ns (core_clk, slow corner) | 004 | met |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 | 74,521 at 8 slots (67,436 at 4) | 001, 004 | missed, see below |
| outline | 1.6:1 at 53% | 2,628.5 x 1,644.3 um core, 53.07% | 002 | met |
| flops behind clock gates | at least 90% | 95.7% | 004 | met |
| scan chains | per domain, about 700 at most | 15 chains of 651 to 658 on core_clk, 1 of 94 on cfg_clk, shift simulated on the routed netlist | 004 | met |
| coverage | 90% lines and branches | 100% and 100% | bench | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | bench | met |
| routing and antennas | clean | no router violation, open or short; no antenna violation | 004 | met |
| DRC, LVS | clean | the kit's main DRC rules clean (extra rules left out, as at a release of over 10,000 cells; density not checked); LVS clean, the SRAMs as the kit's black boxes | 004 | met |
| IR drop | 3% per rail | 1.34% on VDD and 1.20% on VSS at full-load power, fed at the 560 strap crossings of each net | 004 | met |
| idle power | at most 15% of full load | 21.0% (19.38 mW of standard-cell power against 92.22 mW) | 004 | missed |
| 25% load power | at most 45% of full load | 42.5% (39.20 mW) | 004 | met |

## Status

The design is **not signed off**. The last whole run of
`signoff run signoff/dirc_pid.toml --record` on the run 004 database ended
`SIGNOFF OPEN dirc_pid (not signed off): 26 passed; open: slack, clocks,
electrical`, and the project's own checks passed five of six, the power
ratios failing on idle power. The RTL, the reference model and the bench
are complete at full size, and the bench passes all ten runs with full
coverage and the mutant bars. The design is routed to GDS with no router
violation and passes LVS, but it misses timing, the electrical limits and
the idle-power target on extracted parasitics. `signoff/pending` lists every
check that fails, with its figure and reason.

What is open, with its cause (runs/004):

- Setup. The worst paths are clock-gate enables and long nets in the bank
  logic, driven by size-1 cells over 300 to 450 um. No repair buffered them,
  since the only slew limit was Liberty's 2.51 ns and the estimates stayed
  under it until extraction. The constraints need a maximum transition, and
  clock gates need to sit beside the logic of their enables; that takes the
  flow from synthesis again.
- Hold. The flow's hold repair at global route stalled on this design, so
  hold is left to a timing ECO on the routed database (`make eco`,
  `flow/eco.tcl`). The ECO reaches -0.046 ns of hold and -0.554 ns of setup
  before routing, but its route of the changed nets does not converge yet,
  so the misses above stand.
- Idle power. The ungated part of the `core_clk` tree burns about 16 mW at
  idle: buffers of size 16 every 100 um of trunk (11 mW) and 224 delay
  buffers that balance the ungated registers against the gated trees (5 mW).
  A tree of smaller buffers, or a coarse clock gate in front of each unit,
  is needed; the second is an RTL change.
- Cell count, as below.

The RTL is not frozen yet: the idle-power miss and the clock-gate enable
paths are the candidates for its last changes. The frozen values so far are
eight slots, a latency of 44 cycles and the outline above.

The cell count is more than twice the requirements' estimate of about 32,000 at
every slot count. The four coalescing queues and the four lanes hold most of
the logic and do not scale with the slot count, so the planned eight slots are
kept. The locked limits plan 64,000 cells, and the size check allows 1.5 times
that.

The design is one flat level, so the flat timing of the hierarchy is the
level's own timing from `signoff`.

`make ci` takes about 41 minutes on four threads, over the 20-minute aim,
because the flow through placement alone takes about 28 minutes at this size.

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
| `make eco` | the timing ECO on the routed database (its route does not converge yet) |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make signoff` | the whole flow from a clean checkout, `signoff run signoff/dirc_pid.toml` and the project's own checks |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
