Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument.

First review
------------

===  ===========================================================  ========  ===================================================  ==========================
id   failing case                                                 severity  fix                                                  covered by
===  ===========================================================  ========  ===================================================  ==========================
R1   32 hits with two increments each into distinct words, then   serious   rated load bounded (32 increments per hypothesis     ``queue`` (burst at the
     32 without: a 16-entry queue drops 16 of 64                            in any 32 hits), D = 26, L raised to 44              bound), ``workload``
R2   bin 2k and bin 2k+1 of one word updated back to back: the    serious   forward by slot and word at distances 1 to 3,        ``bins`` (readback
     second write restores the first bin's old value                        whole word, both bins written every time             against the model)
R3   an increment merges into the entry that is being retired     serious   the leaving entry takes no merge                     ``bins`` (N hits into
     and is lost without a drop                                                                                                  one bin give N)
R4   one word collects 4 increments per cycle for D cycles and a  moderate  7-bit counts (4 x 26 = 104 fits)                     ``queue``
     4-bit count wraps
R5   a full queue that already holds the word refuses the merge   minor     full means no matching and no free entry             ``queue``
R6   a reset during a register transfer writes or acknowledges    serious   cfg_clk registers on every port, holding registers,  ``resets``, crossings
     wrongly, and the port budgets cannot be timed                          no acknowledge in reset, aborted-transfer rule       and constrained checks
R7   the low half of a table word is written, a slot opens, the   serious   staging register, both halves in one SRAM write,     ``regs``
     high half is refused: the word mixes old and new                       refused together
R8   a lost close keeps its slot open for good                    moderate  close-slot command, ``forced`` flag                  ``slots``
R9   SRAM inputs need 0.85 to 1.03 ns of hold at the slow corner  minor     hold cells budgeted at the pin edges, wide halos     hold slack at both corners
                                                                                                                                 in the routed run records
R10  the regions did not fit the cell area at 3.0 mm2             moderate  core derived from the synthesized area at 53%,       floorplan check in CI,
                                                                            west strip of at least 120 um                        first global route
===  ===========================================================  ========  ===================================================  ==========================

Second review
-------------

==  ==============================================================  ========  =================================================  ===========================
id  failing case                                                    severity  fix                                                covered by
==  ==============================================================  ========  =================================================  ===========================
S1  a close-slot command and a track-bus close in the same cycle    serious   the command is held until a cycle with no bus      ``slots``
    both need the one PID port slot                                           close, and its latency counts from that cycle
S2  core_rst_n falls just before the edge of a table write, and     serious   SRAM pin registers and the configuration write     ``resets`` (table words
    the SRAM latches a half-cleared address with write enable high            path reset synchronously from the synchronized     read back after each reset)
                                                                              reset
S3  a track near the wrap of the 16-bit time fails every window     serious   times and differences taken modulo 65,536, the     ``bins``
    under widened arithmetic                                                  difference read as signed 16 bits
S4  after a lost close the next track's open is refused and its     moderate  a refused open of an open slot sets ``reopen`` in  ``slots``
    hits join the old track's word without a flag                             that track's PID word
S5  a core-only reset during a request leaves a four-phase host     serious   the request is acknowledged once after the core    ``resets``
    waiting for an acknowledge that never comes                               is out of reset, with ``aborted`` set
S6  parallel unit vectors give a dot product of 8192, which         moderate  saturate to 8191 after the truncation              ``bins``
    wraps to -8192 in 14 bits
S7  core_rst_n falls in the setup window of the edge that starts a  moderate  the request synchronizers and the edge detector    ``resets``; the hazard
    table write: the edge detector's asynchronous reset changes               take the retimed reset, applied after the second   itself is a timing effect
    ``start`` between edges, and the holding registers and the                synchronizer stage, so ``start`` changes only at   that RTL simulation cannot
    access step can disagree                                                  clock edges                                        show
==  ==============================================================  ========  =================================================  ===========================

S7 was left as a residual weakness of S2 and is fixed after the RTL freeze,
with this finding as the reason.

Clock tree, after the first routed run
--------------------------------------

The first routed run (run 007) built ``core_clk`` from ``sg13g2_buf_4`` every
100 um: 4.96 ns of insertion, 1.66 ns of skew and 277 ps of clock-pin slew.
The revised tree plan (R11 to R13) and then the tree that was built (R14 to
R17) were reviewed against the budgets with the kit's Liberty and LEF
figures.

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
R11  SRAM clock pins on the register tree at 0.3 ns of skew need     serious   the SRAM clock pins are tapped from the ungated     run 010: SRAM clock leads,
     two delay cells a pin for input hold (about 2,200 cells)                  tree ahead of the registers                         hold at the SRAM pins at
                                                                                                                                   three corners, hold cells
R12  one ``sg13g2_slgcp_1`` cannot drive a wide gated group, and     serious   no balancing delay ahead of the gates: one tree     run 010: buffers above and
     balancing delay above the gates switches at idle                          for the gates and the ungated registers, leaves     below the gates, clock-pin
                                                                               sized to their slew                                 slew, idle power ratio
R13  an H-tree's second-level arms cross the inner macro of each     moderate  not taken: the tree builder's H-tree, whose arms    run 010: clock-tree picture,
     pair, where Metal2 to Metal4 are blocked                                  cross the macros on Metal5                          insertion and skew
R14  the built tree (two trees, 180 ``sg13g2_buf_8`` delay buffers   serious   one tree for the gates and the ungated registers    run 010: idle power ratio
     ahead of the gates) draws 8.1 mW above the gates against 6.4,             (``-no_insertion_delay``), 5.3 mW above the gates
     and the idle ratio becomes about 16.8%                                    on the placed database
R15  at a lead of 0.16 to 0.64 ns the SRAM data inputs (0.98 ns of   serious   the SRAM clock pins are tapped 0.9 ns ahead of the  run 010: hold at the SRAM
     hold at the slow corner) still need a delay cell each, and                registers' mean                                     pins, hold cells, setup at
     tables 2 and 3 two                                                                                                            the read-data registers
R16  a gate is clocked ahead of its registers by its subtree, about  serious   from release 1.2 the level buffer under each queue  run 010: setup at the gate
     0.57 ns at the slow corner, and the queue entry-counter gate              entry gate with up to three leaves drives the       enables; run 017 and run
     enables missed by 0.67 ns before repair                                   gate's clock pin instead, as ``sg13g2_buf_1``       018: the enables at the
                                                                                                                                   clock tree; run 020: worst
                                                                                                                                   address-gate enable +0.239
                                                                                                                                   ns at sign-off (release 1.1:
                                                                                                                                   +0.108 ns)
R17  register arrivals 0.66 ns early and 0.40 ns late around the     moderate  the ungated port registers get delay cells to the   run 010: port skew at three
     mean against the 0.5 ns port budget                                       gated registers' mean; from commit f073d4d the      corners; run 014: the core
                                                                               core reset synchronizer's too (0.62 ns early in     reset synchronizer
                                                                               run 010)
R18  a small gated group's registers lie hundreds of micrometres     serious   tree-buffer nets that span more than 150 um are     run 014: clock-pin slew at
     apart on one leaf, and the routed detour gives up to 494 ps of            cut into parts, each with a copy of the buffer at   the typical corner
     clock-pin slew at the typical corner (run 010), 267 ps after              its centre; leaves over 100 um are sized to
     the ECO's sizing (run 013)                                                0.10 ns at the slow corner
===  ==============================================================  ========  ==================================================  ============================

R18 comes from reading the clock-pin slew of runs 010 and 013 (``runs/013-eco.rst``).

Run 015 (``runs/015-clean.rst``) met the budgets that R16 to R18 name, at
sign-off on the second ECO round's database: setup +0.108 ns, the worst
endpoint a queue address-gate enable (R16, with the change left undone: the
ECO's setup repair covers it); port skew 0.387 ns at the slow corner (R17);
clock-pin slew 133 ps at the typical corner, no pin over (R18).

R14's own estimate (from run 007's 9.80 mW idle and 66.95 mW full load)
assumes that the tree above the gates is the only change; the measured idle
ratio of run 010 settles it. With one tree the ungated registers that are not
next to a port stay about 0.5 ns ahead of the gated ones, which the timing
repair covers with hold cells where needed.

Decoupling and the finished clock tree
--------------------------------------

Release 1.2 adds the decap budget, finishes the clock tree before routing
and makes the R16 change (sections Decoupling and Clock trees, routing and
timing closure of the plan). The revised plan was reviewed against the
budgets, with the clock-tree probes of run 017 and run 016's power and
extraction figures.

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
D1   a droop budget of 10% takes the whole step to the slow corner,  serious   the edge charge (clock tree and registers, 271 pF)  run 018: decap report;
     and the SRAMs' 61.5 mW are not counted: with them a 10%                   against 7% of droop, the static drop's 3% kept      open: no dynamic grid
     droop on the cycle's charge needs 5.9 nF, more than the                   apart; the chip's supply tolerance and the SRAMs    analysis, SRAMs and supply
     1.70 mm2 of free sites hold (4.74 nF)                                     are left out and stated                             tolerance not counted
D2   the quiet-net capacitance is 0.94 nF, not 0.75, and the cell    moderate  0.94 nF used; the 1 MHz figure and its limit at an  open: the cells' capacitance
     capacitance is taken at 1 MHz, above what an edge sees                    edge are stated                                     at edge rates was not analysed
D3   the drop map that ranks the free sites is flat (0.05% worst),   serious   Metal1 takes its rails' resistance for the grid     run 017: 0.21% worst with it
     since the fitted wire values give Metal1 no resistance                    analysis, and the fitted values are read again      in the route stage
                                                                               after it
D4   the ECO places the decaps again on a new drop map, beside       serious   not taken: the ECO removes the wiring of every      run 018 and run 019: the ECO
     clock wiring that stays as routed                                         signal net, clock nets included, before it routes   places 2.7 nF again; run
                                                                               again, so its decaps are placed before a detailed   020: sign-off DRC clean
                                                                               route as in the flow
D5   rows filled to the last site leave no room for the antenna      moderate  open: no share of each region is held free; the     run 018: 11 diodes placed
     diodes of the route and of the ECO's antenna rounds                       route's and the ECO's antenna counts are read       beside the decaps; run 020:
                                                                                                                                   sign-off antenna check
                                                                                                                                   passes
D6   no route with decaps had finished, and LVS and the routing      moderate  a detailed route with 83,897 decaps; sign-off's     run 018: zero violations in
     time with them were unmeasured                                            LVS on the database with decaps                     48 min, sign-off LVS passed
                                                                                                                                   on the routed base; run 020:
                                                                                                                                   LVS and DRC pass at sign-off
C1   the lifted buffers switch at idle, as ``sg13g2_buf_8`` about    serious   each lifted buffer becomes an ``sg13g2_buf_1``,     run 020: idle 13.6% of full
     10 uW each, 1.9 mW for 199, which takes the idle ratio over               which drives one clock pin                          load (release 1.1: 12.9%)
     15%
C2   the lift gains little at the enables (0.155 ns in the first     moderate  the lift is timed at the lifted gates in the clock  run 018: -0.477 to -0.388 ns
     probe), and the K-bank count gates, the worst enables, are not            stage's log, before and after; the K-bank count     before repair; run 020: a
     lifted; hold at the enables loses the same amount                         gates keep their subtree                            K-bank count gate is the
                                                                                                                                   worst endpoint at sign-off,
                                                                                                                                   +0.070 ns

C3   re-clocking a late gate undoes a lift and leaves a buffer that  moderate  lifted gates are not re-clocked, a leaf that        run 017: the stage stops on
     drives nothing                                                            drove only a re-clocked gate is removed, and the    a buffer without loads, none
                                                                               stage stops on a tree buffer without loads          left
C4   nothing repairs the clock on the routed wires, though routed    serious   a clock round of the ECO sizes tree drivers in      run 018: three pins at 0.199
     trees read 267 to 494 ps of clock-pin slew in earlier runs,               place and buffers clock pins over 0.21 ns on the    to 0.334 ns typical without
     and the ECO reports the slow corner's slew only                           routed extraction, and is routed and extracted      it; run 020: 125.3 ps worst
                                                                               before the timing round                             at sign-off

===  ==============================================================  ========  ==================================================  ============================

Counter-write ECO
-----------------

Release 1.3's counter write (section Counter-write ECO of the plan) was
reviewed as a change and as an ECO plan before the ECO script was written,
with the patched netlist's cones, release 1.2's database and its timing at
the slow corner.

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
E1   one subtractor behind a select of the addressed counter, ahead  serious   each counter subtracts on its own, with the count,  run 021: +0.198 ns on
     of each incrementer: 28 levels from ``access_address[1]``,                the events and the negated written value in one     placement estimates;
     -0.688 ns with no wire; the access registers lie 620 um south             carry-save stage ahead of a parallel-prefix adder   run 022: -2.21 ns routed;
     of the counters, whose clock arrives 0.475 ns earlier                     whose terms synthesis keeps                         run 023: +0.167 ns at
                                                                                                                                   sign-off after one timing
                                                                                                                                   round
E2   1,045 new cells need 5,818 sites in gaps of four or more; the   serious   the decap cells within 60 um of the counters are    run 022: every new cell
     fill near the counters is in gaps of one to three sites, and              lifted, the new cells placed and legalized, and     legal, the 7,766 decap
     the decap there is the whole 2.7 nF budget                                the decap cells put back under their own names      cells back; sign-off's
                                                                                                                                   placement check
E3   773 of 1,045 new cells connect only to new cells and have no    moderate  a global placement of the new cells alone, with     run 022: 220 mm of new
     start place                                                               every start cell locked, from the registers of      global route and 139
                                                                               the counters whose cone holds each                  gcells' overflow
E4   the rebuilt reset bypass drives 105 loads from one              moderate  a buffer for each register and port that the        run 022: sign-off's
     ``sg13g2_inv_1``; 30 new nets over the fanout limit; the                  cones read; the new logic repaired on placement     electrical check on the
     timing ECO's repair cannot buffer nets missing from the SPEF              estimates with every start cell and net held        routed ECO
E5   the plan's cause of the 1,600 route violations (decaps under    moderate  cause struck from the plan; the changed nets        run 022: route clean at
     routed Metal1) cannot hold: no signal net has Metal1 wiring               alone routed with the cells placed by wire length,  the fifth pass; the
                                                                               and the detailed route run past its third pass      earlier runs had stopped
                                                                                                                                   after one or two
E6   the frozen placement exceptions list only the removed cells,    minor     the exceptions are generated from the ECO's lists   run 022: sign-off counts
     not the cells that must move                                              of removed and moved cells, without decap cells     no decap cell; frozen
                                                                                                                                   check
E7   five counter bits carry flow names (``_300912_``), so a lookup  minor     registers are found by name and else by the net     run 021: 112 D pins moved
     by instance name finds 107 of 112                                         that their Q drives
E8   a write in the first cycle after a reset ends cannot be made:   minor     the bench writes with the first request after each  ``counters``
     the earliest write executes in the third cycle                            reset, which is the earliest write
E9   a mutant that forces bits 15:12 of the shared subtractor's      moderate  the shared subtractor is gone (E1); the bench       mutants check on the
     result to 0, and a select mutant when counters hold equal                 writes 1 to a saturated counter with drops in the   patched RTL: 30 of 30 and
     counts, survive the listed tests                                          same cycle, and each counter holds its own count    19 of 20 caught
===  ==============================================================  ========  ==================================================  ============================

Reset crossings
---------------

Two faults of the same kind as S2 and S7 were found in release 1.3: a register
that feeds a synchronous write took a value that an asynchronous reset can
change between clock edges. RTL simulation cannot show either, and
sign-off's crossing check does not judge reset crossings or data stability,
so ``scripts/reset_cones.py`` checks the structure on the synthesized and
the final netlist (CI and the project's own checks).

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
C1   core_rst_n falls in the setup window of the edge that ends the  serious   the input valid bits, the slot states and the held  reset-cone check: no
     execute cycle of a refused TABLE write: the slot states and               command reset synchronously from ``edge_rst_n``,    register with an
     the held command clear at once, ``idle`` rises between edges,             which asserts at the first edge after the fall and  asynchronous reset in the
     and the table SRAM's pin registers and gates resolve apart, so            releases with ``rst_n``, so the inputs are sampled  cones of the table SRAMs'
     a wrong word can be written                                               from the same edge as before                        pin registers and gates
C2   cfg_rst_n falls while a request is in progress: the port is     moderate  ``taken``, ``port_req``, ``aborting`` and a copy    reset-cone check: the
     idle for the whole reset, so the holding registers load the               of ``reg_ack`` reset at the first edge after the    holding registers' gate
     host's reset values while the core may still sample them                  fall, and ``cfg_rst_n`` holds the holding           enable is 0 with
                                                                               registers' gate closed                              ``cfg_rst_n`` low and reads
                                                                                                                                   no other reset
===  ==============================================================  ========  ==================================================  ============================

Release 1.4 closure
-------------------

Sign-off of release 1.4 found two faults of the flow rather than of the
design, one in each ECO run that followed the clean run (runs 024 to 026,
``runs/024-clean.rst`` and ``runs/025-eco.rst``).

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
P1   the synchronous reset of C1 puts a gate between ``hit_valid``   serious   the ECO's clock round takes the port registers      run 025: 0.398 ns at the
     and ``trk_valid`` and their registers; the tree stage finds               from the timing graph in functional mode and gives  slow corner, 0 of 253 over;
     port registers through buffers only, so both kept their                   each that arrives more than 0.45 ns before its      run 026: sign-off's clocks
     leaf's arrival, 0.679 ns before the mean at the slow corner               clock's mean (with the late derate) a delay chain   check passes
     (limit 0.5 ns, run 024)                                                   of its own (``flow/port_skew.tcl``)
P2   the timing round routes every signal net again, so a net that   serious   a closing round on sign-off's extraction of the     run 026: sign-off's
     it left near a limit can end over it: 310.1 fF at                         timing round's database sizes drivers over a        electrical and clocks
     ``u_table3.read_data[43]`` (300 fF) and 151.9 ps at the clock             limit and buffers clock pins at 0.145 ns typical    checks pass
     pin of ``u_lane0.a_t0[15]`` (150 ps) in run 025                           or more, then routes only the changed nets with
                                                                               every other wire held (``flow/eco_close.tcl``)
===  ==============================================================  ========  ==================================================  ============================

Release 1.5 antennas
--------------------

Release 1.4's GDS, read with the SRAMs' own metal and gates, broke the
antenna rule on a net into an SRAM, which the router's check and sign-off's
antenna check had passed (specification, "Antenna diodes at the SRAMs"; run record 027).

===  ==============================================================  ========  ==================================================  ============================
id   failing case                                                    severity  fix                                                 covered by
===  ==============================================================  ========  ==================================================  ============================
A1   the SRAMs' abstracts give the router's antenna check no view    serious   an ``sg13g2_antennanp`` within 25 um of each        run 027: the SRAM diode
     of the metal and gates inside them, so a net into an SRAM                 SRAM input and of each gate that an SRAM output     check and the stricter
     passes it and breaks the rule in the GDS: in release 1.4's                drives, placed after detailed placement, and        antenna check on the
     GDS a pair of gates inside table 0's SRAM, beside its                     again by the repair at global route and each ECO    final database and GDS
     ``A_ADDR[4]`` and ``A_ADDR[5]`` pins, read 236.3 against 200              round on any such pin that an edit put on a new
     in the stricter copy of the kit's deck (run record 025);                  net (``flow/sram_diodes.tcl``)
     a new route moves the fault to other nets
===  ==============================================================  ========  ==================================================  ============================
