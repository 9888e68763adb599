# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![routed layout, run 010](runs/010-route.png)

## Status

The design is **not signed off**. Release 1.0 is the routed database of run
010 (flow of commit 33824e0, see below). The best routed result since is run
014: `make signoff` from a clean clone of commit f073d4d (153 minutes on 12
threads), whose sign-off run of the timing ECO's database passed 27 checks
and failed two, listed in `signoff/pending` with their causes in
`runs/014-clean.rst`:

- slack: setup -0.007 ns at the slow corner on one queue entry-counter gate
  enable (1 of 20,852 endpoints); hold met at every corner (+0.021 ns worst);
- clocks: port skew 0.591 ns against 0.5 ns at the slow corner on the last
  flop of scan chain 1, behind table 3's read-data gate; clock-pin slew
  292 ps against 150 ps at the typical corner on 3 of 9,957 pins (run 010:
  494 ps on 173 pins).

Capacitance, DRC, LVS, IR drop (1.23%) and the project's own checks (6 of 6)
passed there. Commit 9368b2f adds three ECO steps for what is left (a gate
clocked one level earlier where a port register behind it is late, a buffer
at each clock pin still over 0.21 ns at the slow corner, a setup margin of
0.2 ns); they have not been through a sign-off run, and `make signoff` from a
clean checkout of that commit has not been run. Run 014 was not recorded
with `--record`; `runs/signoff.csv` still holds run 010. The timing ECO's
database is the hand-off from commit f073d4d on (`SIGNOFF_VARIANT=eco` is
the default), since the flow's own routed database missed hold at one SRAM
pin (run 010) and the ECO met it (runs 013 and 014).

The RTL, reference model and testbench are complete at full size, and the
testbench passes all ten runs with full coverage and the mutant bars.

What changed since run 007 (runs 009 and 010):

- The `core_clk` tree is one tree for the clock gates and the ungated
  registers, `sg13g2_buf_16` every 250 um on the trunk, with the SRAM clock
  pins tapped about 0.9 ns ahead of the registers and the leaves sized to
  their slew (`flow/clock_buffers.tcl`). Insertion fell from 4.89 to 2.37 ns
  at the slow corner, the hold buffers after the tree from 2,182 to 546, and
  the idle power ratio from 14.6% to 13.1%.
- The flow repairs at the slow, typical and fast corners.
- The configuration port's request synchronizers and edge detector take the
  retimed reset (review finding S7), the one RTL change after the freeze.
- The core keeps the frozen outline (2,628.48 x 1,644.30 um, 53.8% at the
  floorplan), held by `DIRC_CORE_SIZE`.

## Targets and results

Figures come from the runs in `runs/index.rst`. The table gives release
1.0's figures; run 014's are in `runs/014-clean.rst`. Sign-off figures are from the
whole sign-off run on the run 010 database (commit 33824e0), whose main
figures are in `runs/signoff.csv`; the power ratios come from
`scripts/power_ratios.py`, which runs `signoff`'s power check on the three
testbench workloads of the same database. Bench figures come from the same
sign-off run.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps | setup +0.017 ns in mode func (extracted, maximum RC); +2.62 ns typical, +3.11 ns fast | 010 | met |
| hold | every corner, both modes | -0.006 ns at the fast corner, 1 endpoint; +0.015 ns typical, +0.033 ns slow | 010 | missed |
| register-port clock | 30 MHz | no violating path | 010 | met |
| slew, capacitance, fanout | Liberty's and the SDC's; a buffer at each port | one pin at 662.5 fF against 600 fF; slew and fanout met; a buffer at each port | 010 | missed |
| clock-pin slew | 150 ps at typical | 494 ps, 173 of 9,957 pins over | 010 | missed |
| port-register skew | 2% of the period or 300 ps (500 ps with macros) | 0.620 ns at the slow corner, 2 of 253 port registers over (the reset synchronizer); 0.39 ns typical, 0.26 ns fast | 010 | missed |
| throughput | 1 hit per cycle at the rated load | `hits_per_cycle` 1.0, `increments_per_hypothesis` 1.0 | bench `workload` | met |
| dropped increments at the rated load | 0 | `dropped_increments` 0 | bench `workload` | met |
| close-to-PID latency | fixed, at most 64 cycles | 44 cycles in every run, spread 0 | bench, all runs | met |
| logic cells | about 32,000 (locked limit 149,000) | 78,647 | 010 | over the estimate, within the limit; see below |
| outline | 1.6:1 at 53%; die at most 4,409,000 um2 | 2,628.48 x 1,644.30 um core, 53.8% at the floorplan; die 4,408,555 um2 | 010 | met |
| flops behind clock gates | at least 90% | 95.7% | 010 | met |
| scan chains | per domain, about 700 at most | 14 chains of 658 and one of 651 on core_clk, one of 94 on cfg_clk, shift simulated on the routed netlist | 010 | met |
| coverage | 90% lines and branches | 100% (704 of 704) and 100% (217 of 217) | 010 | met |
| mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | 010 | met |
| routing and antennas | clean | no router violation, open or short; no antenna violation | 010 | met |
| DRC, LVS | clean | the kit's deck (590 rules) clean; LVS clean, the SRAMs as the kit's black boxes | 010 | met |
| IR drop | 3% per rail | 1.75% (VSS) and 1.25% (VDD) at full-load power, fed at the chip strap crossings | 010 | met |
| idle power | at most 15% of full load | 13.1% (8.61 mW of standard-cell power against 65.74 mW) | 010 | met |
| 25% load power | at most 45% of full load | 37.3% (24.50 mW) | 010 | met |
| full-load power | reported | 127.27 mW total, 61.54 mW SRAMs, 18.65 mW clock tree, typical corner | 010 | reported |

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
to `build/views` (they are generated, not committed): GDS, LEF, Liberty and
SPEF at the slow, typical and fast corners, the final netlist, standalone SDC
for `func` and `shift`, and the power reports of the three workloads. On run
010 its check passed 65 items (`runs/011-views.rst`), and
`make views-faults` showed the check failing on each damaged copy.

**Release 1.0** is marked at the commit that adds this paragraph. Its
database is run 010 of commit 33824e0's flow, not signed off, with the open items of `runs/010-route.rst`. It was not produced by `make signoff`
from a clean checkout: the flow ran from the placed database of the same
synthesis, floorplan and placement inputs, and the sign-off run read its
database. `signoff run --release` was not run, since it admits nothing open.

The design is one flat level, so the flat timing of the hierarchy is the
level's own timing from `signoff`.

`make ci` runs the bench checks beside the flow through placement. A clean
clone of commit bc8e2f0, with an empty HOME, the flow on three threads and
the bench checks on two, passed 12 of 12 steps in 23 minutes 36 seconds,
beside a 12-thread flow run; commit d29c64a ran the same way, alone, in
19 minutes 20 seconds.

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
| `make eco` | the timing ECO on the routed database (clock-tree sizing, late gates clocked earlier, slow clock pins buffered, drivers over their limits sized, setup and hold repair on sign-off's extraction, then a detailed route of every signal net) |
| `make views` | the hand-off views of the signed-off database under `build/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, standalone SDC for `func` and `shift`, and the power reports for full load, idle and 25% hits; then `scripts/check_views.py`, which holds them against the database and flat timing |
| `make views-faults` | damaged copies of the built views, each of which the views check must fail |
| `make signoff` | the whole flow from a clean checkout, the timing ECO, `signoff run signoff/dirc_pid.toml` and the project's own checks on the ECO's database; `SIGNOFF_VARIANT=base` signs off the flow's routed database instead, and `SIGNOFF_FLAGS="--release --record"` passes options to the sign-off run |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the register-port protocol
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
