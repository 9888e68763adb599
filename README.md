# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![placed layout, run 002](runs/002-place.png)

## Targets and results

Placement and route figures come from the runs in `runs/index.rst`: run 002
(RTL of commit 20dd936, flow of commit 48ceb07) and run 003 (flow of commit
8aac719 and later). Bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 5bfee6a.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | WNS -0.02 ns at global placement, -0.009 ns after the clock tree, +0.002 ns after global-route repair | 002, 003 | met to 10 ps before routing; not signed off |
| hold | 50 ps, slow and fast | +0.050 ns after the clock tree and after global route (flow's corners) | 003 | not signed off |
| register-port clock | 30 MHz | no violating path before routing | 002, 003 | not signed off |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 | 74,548 at 8 slots (67,436 at 4) | 001, 002 | missed, see below |
| outline | 1.6:1 at 53% | 2,628.5 x 1,644.3 um core, 53.07% | 002 | met |
| flops behind clock gates | at least 90% | 95.7% | 002 | met |
| scan chains | per domain, about 700 at most | 15 chains of 651 to 658 on core_clk, 1 of 94 on cfg_clk, shift simulated | 003 (clock-tree database) | met before routing |
| coverage | 90% lines and branches | 100% and 100% | bench | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | bench | met |
| routing, DRC, LVS, antennas | clean | detailed route not converged (47,985 violations after its first pass) | 003 | open |
| IR drop | 3% per rail | not run | -- | open |
| idle power | at most 15% of full load | not run | -- | open |
| 25% load power | at most 45% of full load | not run | -- | open |

## Status

The design is **not signed off**. The RTL, the reference model and the bench
are complete at full size. The bench passes all ten runs with full coverage
and the mutant bars, and the design is placed on its designed floorplan within
the timing target. After the clock tree and global route, setup is within
10 ps and hold is met with estimated parasitics. The first detailed route did
not converge, because global routing left too little of Metal2 for pin access
(`runs/003-route.rst`). The routed database, GDS, the power and IR results and
the whole `signoff` run are the next work. `signoff/pending` lists every check
that the whole run cannot pass yet, with its reason.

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

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants and coverage, the flow through global placement with its stage checks, the early constraint check and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make final` | the rest of the flow to the routed database and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make signoff` | the whole flow from a clean checkout, `signoff run signoff/dirc_pid.toml` and the project's own checks |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
