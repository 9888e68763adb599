Run 024: release 1.4, one make signoff from a clean clone with the reset crossings mended
=========================================================================================

Release 1.3 was an ECO on release 1.2's database, and its build folder was
not kept. Release 1.4 carries the counter write of release 1.3 in the
sources, together with the mend of review findings C1 and C2, and is built
by one run of the flow. A clean clone of commit cfd9f58, beside the project
so that the locked limits applied, with an empty build folder and an empty
HOME, ran ``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--record`` in one
command from 17:31. Commit cfd9f58 had folded the counter-write bench into
the locked testbench, which sign-off's lock check refuses, so at 17:37,
during synthesis, the clone was moved to commit 9f33a51, which restores the
testbench and names a patched copy of it in the design description, and
``make bench`` wrote that copy by hand. Commits 98d693f and 9f33a51 change
no flow input (the reset-cone check, CI, the own checks, documents, the
crossing reason of the holding registers and the bench copy). The running
make kept cfd9f58's Makefile, whose ``signoff`` target does not yet depend
on ``bench``; sign-off and the own checks read 9f33a51's files. Beside it ran, on four threads at most, the bench and
mutant checks of the main checkout, the flow's synthesis of release 1.3's
RTL for the reset-cone check, and a clean clone's ``make ci NUM_CORES=3
BENCH_JOBS=1``.

Reset crossings
---------------

C1. A core reset cleared the slot states, the held command and
``hit_valid_q`` at once, so ``idle`` and the hit read could change between
clock edges. Both feed the D pins and gate enables of the table SRAMs' pin
registers, which reset synchronously but whose inputs did not. A reset edge
in the setup window of the edge that ends a refused ``TABLE`` write could
then take part of that write. These registers now reset synchronously from
``edge_rst_n``, a copy of the synchronized reset that asserts at the first
edge after ``core_rst_n`` falls (``timed_stage[0]`` still holds the old 1
until then) and releases with ``rst_n``, so the inputs are still sampled
from the third edge after the release.

C2. The register port's ``take`` opened the holding registers' clock gate
and was 1 for the whole of its own reset while the host held ``reg_req``,
since ``taken``, ``port_req``, ``aborting`` and ``reg_ack`` were cleared at
once. ``taken``, ``port_req`` and ``aborting`` now reset from the port's
``edge_rst_n``, a copy of ``reg_ack`` (``ack_held``) that resets the same
way guards ``take`` in its place, since ``reg_ack`` must still fall at once,
and ``cfg_rst_n`` itself holds ``take`` low. That reset is the only input of
the gate enable that can change between edges, and it can only close the
gate.

``scripts/reset_cones.py`` checks both on a mapped netlist. On the flow's
synthesis of release 1.3's RTL (commit 808b4fe with ``eco/rtl.patch``) it
failed::

    reset_cones: FAIL u_table0.u_sram: 76 pin registers, 2 clock gates, 241 asynchronous sources
    reset_cones: FAIL u_table1.u_sram: 76 pin registers, 2 clock gates, 241 asynchronous sources
    reset_cones: FAIL u_table2.u_sram: 76 pin registers, 2 clock gates, 241 asynchronous sources
    reset_cones: FAIL u_table3.u_sram: 76 pin registers, 2 clock gates, 241 asynchronous sources
    reset_cones: FAIL holding-register gate u_reg_port.u_hold_gate.u_gate: 6 faults
    reset_cones: FAIL, 5 faults

The asynchronous sources were the 16 slot-state bits and ``command_held``
(56 pin registers and gates each) and ``hit_valid_q`` (12), all on
``rst_n``. The holding-register gate read ``taken``, ``port_req``,
``aborting`` and ``reg_ack`` on ``port_cfg_rst_n``, did not read that reset,
and was unknown with it low. On run 024's synthesized netlist the same
check passed (0 asynchronous sources at each SRAM, 0 faults at the gate),
and in CI it fails both damaged copies.

Flow
----

Synthesis gave 166,113 cells (3.10 mm2 with buffers). The placed database
passed the flow's stage checks and the floorplan check (chains of 658 and
651 flops on ``core_clk`` and 96 on ``cfg_clk``, 9,959 scan flops). The
clock-tree stage wrote::

    clock_buffers: 206 level buffers moved above their gates, as sg13g2_buf_1
    cts_repair: 206 of 208 queue entry gates lifted; worst enable setup -0.793 ns before and
      -0.684 ns after at the lifted gates, -0.793 and -0.684 ns at all queue entry gates
    clock_sizing: 22 of 3252 tree buffers sized; worst clock-net slew 0.229 ns before, 0.149 ns after
    clock_sizing: 3 gates clocked one level earlier
    clock_sizing: 0 clock pins over 0.15 ns buffered

Global routing ended with no overflow and -0.04 ns of setup on its
estimates, the decap stage placed 84,260 cells (2.699985 nF), and detailed
routing reached zero violations in 51 minutes.

ECO rounds
----------

The clock round read sign-off's extraction of the routed database, sized
tree drivers and buffered three register clock pins::

    eco: routed: setup -0.007 ns, hold -0.000 ns, setup TNS -0.007 ns
    eco: worst register clock-pin slew 0.268 ns on the routed wires
    clock_sizing: 17 of 3252 tree buffers sized; worst clock-net slew 0.364 ns before, 0.292 ns after;
      12 drivers still over 0.20 ns
    clock_sizing: 3 clock pins over 0.21 ns buffered
    eco: 35 nets changed; wiring of 101387 nets removed

The timing round then read sign-off's extraction of the clock round's
route::

    eco: routed: setup 0.036 ns, hold 0.000 ns, setup TNS 0.000 ns
    eco: worst register clock-pin slew 0.202 ns on the routed wires
    eco: after setup repair: setup 0.202 ns, hold 0.000 ns, setup TNS 0.000 ns
    eco: after hold cells: setup 0.202 ns, hold 0.030 ns, setup TNS 0.000 ns
    eco: 2700.0 pF of decap placed
    eco: 85 nets changed; wiring of 101332 nets removed

Both rounds routed every signal net again to zero violations, with one
antenna round each.

Sign-off
--------

``signoff run signoff/dirc_pid.toml -D variant=eco -j 11 --record`` gave::

    FAIL  clocks       15 of 16 items passed, 659 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.67858 ns (at most 0.5),
              u_input.trk_valid_q$_SDFF_PN0_/CLK at 1.69, mean 2.369; 2 of 253 port registers over
    SIGNOFF FAIL dirc_pid (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (twelve runs), coverage
(100% of lines and branches), mutants (100%, and 95% of control), gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc,
constrained, exceptions and goals. The record run rewrote the block's rows
of ``runs/signoff.csv``.

The two registers over the skew limit are ``trk_valid_q`` and
``hit_valid_q``, on plain leaves of the ungated tree
(``clkbuf_leaf_60_core_clk`` and ``clkbuf_leaf_14_core_clk``). The
clock-tree stage delays each group of ungated port registers towards the
gated registers' mean (``delay_ungated_registers`` in
``flow/clock_buffers.tcl``, four groups and 18 cells in this run), and finds
the port registers by walking from the ports through buffers only. With the
synchronous reset a logic gate (``sg13g2_nor2b_1`` for ``hit_valid_q``) stands between each valid input and its
register, so neither was found. The typical and fast corners pass (0.427
and 0.279 ns). The item stands in ``signoff/pending``. Its fix, a search
that passes the reset gate or a clock ECO on the routed database, needs a
new route and a sign-off run.

Own checks
----------

``scripts/own_checks.sh`` of commit 9f33a51 ran after sign-off. The
floorplan and scan targets, the flops behind clock gates, the four-state
reset, the scan shift and the clock insertion passed. The reset-cone step
failed::

    reset_cones: FAIL holding registers: no net named u_reg_port.cfg_rst_n or
      u_reg_port.port_cfg_rst_n or port_cfg_rst_n

The flow renames that net. Commit 8f41989 takes the port's reset net from
the reset pin of ``u_reg_port.reg_ack``, back through buffers, and on the
same final netlist the check passed::

    reset_cones: pass u_table0.u_sram: 76 pin registers, 2 clock gates, 0 asynchronous sources
    reset_cones: pass u_table3.u_sram: 76 pin registers, 2 clock gates, 0 asynchronous sources
    reset_cones: port reset: _064887_, at the RESET_B pin of u_reg_port.reg_ack
    reset_cones: pass holding-register gate u_reg_port.u_hold_gate.u_gate: 0 faults
    reset_cones: PASS, 0 faults

The other own checks passed: 95.7% of 9,959 flops behind clock gates, no
control output unknown after reset in the four-state simulation, every
chain shifting its pattern on the routed netlist, clock insertion of
``core_clk`` 2.414 ns, and idle and 25% load power at 12.8% and 37.1% of full
load (8.35 mW and 28.14 mW against 126.52 mW, of which 8.34, 24.11 and 64.98
mW are standard-cell power). ``scripts/own_checks.sh`` of commit 8f41989 ran
again on the database afterwards, with six threads, and passed 7 of 7
checks with the same figures.

Before and after
----------------

Release 1.3's figures are run 023's sign-off and own checks; release 1.4's
are this run's, and ``scripts/decap_report.tcl`` on its database (84,359
decap cells, 2,699.997 pF, 56.5% of the free sites).

==============================  =====================  =====================
figure                          release 1.3 (run 023)  release 1.4 (run 024)
==============================  =====================  =====================
setup, slow corner              +0.167 ns              +0.072 ns
hold, fast corner               +0.028 ns              +0.030 ns
port-register skew, slow        0.488 ns               0.679 ns (limit 0.5)
clock-pin slew, typical         125.3 ps               145.5 ps
tightest pin slew, slow         0.589 ns (K bank       0.439 ns (e bank
                                address)               data)
IR drop, VDD and VSS            0.63% and 0.66%        0.43% and 0.29%
full-load power                 127.96 mW              126.51 mW
idle and 25% load               13.6% and 37.6%        12.8% and 37.1%
logic cells                     80,669                 78,259
cell area                       1,594,130 um2          1,535,349 um2
scan flops, cfg_clk chain       9,957, 94              9,959, 96
reset-cone check                fails (C1, C2)         passes
==============================  =====================  =====================

Views
-----

After the run, the clone at commit 0f6b343 ran ``make views NUM_CORES=12``
on release 1.4's database (15 min 50 s). Every view and the three power
reports were built, and the views check passed::

    check_views: pass power/workload: total 126.515 mW, clock tree 18.641 mW, idle 12.8%, 25% 37.1%,
      gated 95.7%, annotated 100.0%
    check_views: 66 passed, 0 failed
    check_views: PASS

``make views-faults`` then damaged ten copies of those views (14 min 59 s),
and the check caught every one::

    views_faults: spef_cut: status 1, caught by spef/slow_1p08V_125C/annotation
    views_faults: 10 of 10 faults caught
    views_faults: PASS

What is open
------------

- The port-register skew at the slow corner, above.
- ``signoff run --release`` was not run on release 1.4, since it would fail
  on the pending item, nor the stricter antenna probe.
- Control mutant 94 (``u_input.g_slot[0].hit_count`` never reset)
  survives. The count is cleared whenever its slot opens and read only at
  the slot's close, so no test at the block's ports can tell it apart.
- The histogram SRAMs' pin registers read registers with an asynchronous
  reset (the reset-cone check pointed at those SRAMs finds the bank
  pipelines). A core reset makes every histogram read as zero, so a write
  that it cuts is not seen; this was reasoned, not tested.
- The read data that the core holds for the port (``core_rdata``) is loaded
  through a gate whose enable reads ``arrived``, and ``arrived`` reads the
  table's ``config_done`` and the readout's done flags, which reset
  asynchronously. A core reset that lands on the edge where a read
  completes might therefore load part of a word, which the port could then
  return. This was found by reasoning and not traced through the port's
  acknowledge logic, and the reset-cone check does not cover this register.
