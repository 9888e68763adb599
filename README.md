# dirc_pid: DIRC Cherenkov-angle lookup-and-histogram engine

`dirc_pid` turns a stream of DIRC photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables (512x64 SRAMs), four lanes
compute the Cherenkov angle and arrival time of each ambiguity against the
hit's track, and up to sixteen increments per hit update four histograms
(256x32 two-port SRAMs), one per hypothesis (e, pi, K, p). When a track
closes, the engine sends the four window counts and the best hypothesis east,
exactly 44 cycles after the close. The block is built for IHP SG13G2 at
120 MHz with eight track slots.

![layout](runs/layout.png)

FIGURES_TABLE

STATUS_TEXT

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
