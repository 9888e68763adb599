DIRC PID engine
===============

The engine turns a stream of photon hits into one particle-identification
word per track. Each hit reads four ambiguity tables. Four lanes, one per
ambiguity, compute the Cherenkov angle of the photon against the direction of
the hit's track and check its arrival time. Up to sixteen increments per hit
update four histograms, one per hypothesis (e, pi, K, p). When a track closes,
the engine sends the window counts of the four hypotheses and the best of them
east.

The block is one flat hardened level, ``dirc_pid``, on IHP SG13G2. It runs at
120 MHz (``core_clk``, 8.333 ns) with a register port on its own 30 MHz clock
(``cfg_clk``, 33.333 ns), asynchronous to the core. The chip places four
copies, one per bar-box group.

The ports and registers are specified in the interface description. This
document gives the data formats, the arithmetic, the rules for tracks and
slots, the latency, the resets, and the floorplan and clocking.

Sizing
------

The slot count ``SLOTS`` is a parameter of the top, accepted from 4 to 12.
It sets the number of tracks in flight and the histogram depth (``SLOTS`` x 32
words of two bins). Up to 8 slots the histograms use the 256x32 two-port SRAM,
and from 9 to 12 the 512x32 one. The built configuration has ``SLOTS`` = 8,
which gives the eight tracks in flight that the requirements name. The first
synthesis counted 67,436 logic cells at 4 slots, 71,893 at 8 and 74,917 at 12.
Every setting is more than twice the early estimate of 32,000 cells, because
the four coalescing queues and the four lanes, which do not scale with the
slot count, hold most of the logic. The smallest setting would save 6% of the
cells and halve the tracks in flight, so the planned 8 is kept (see the run
records).

=====================================  ===============  ==========================================
count                                  logic cells      source
=====================================  ===============  ==========================================
early estimate                         about 32,000     the requirements
planned size at eight slots            74,500           runs 001 and 004: the four
                                                        queues about 32,600, the four lanes about
                                                        20,900, the input, banks, router, readout
                                                        and configuration about 21,000
measured at eight slots                78,647           the floorplan database of run 010
=====================================  ===============  ==========================================

Logic cells are counted without buffers, tie cells and SRAMs, after the scan
swap. The locked limit on cells is 149,000, twice the planned size.

RTL freeze
----------

The RTL was frozen as of commit 20dd936. Three changes followed, each with
its reason:

- The configuration port's request synchronizers and edge detector take the
  retimed reset (review finding S7, commits e946cee and 6a9ce9f).
- A write to a counter subtracts the written value (release 1.3, section
  Counter-write ECO below).
- The registers that decide a table access, and those that decide a load of
  the holding registers, reset at the first clock edge after their reset
  falls, and the holding registers' gate is closed during the port's reset
  (review findings C1 and C2, release 1.4).

The outline stays the frozen one, and the core is held at the frozen size
(53.8% at the floorplan) instead of being sized again. The frozen values
are:

=================================  ==========================================
item                               frozen value
=================================  ==========================================
slot count ``SLOTS``               8 (256x32 two-port histogram SRAMs)
close-to-PID latency L             44 cycles of ``core_clk``
core at 53% utilization, 1.6:1     2,628.5 by 1,644.3 um (4.322 mm2)
die, with a 10.08 um margin        2,648.64 by 1,664.46 um (4.409 mm2)
=================================  ==========================================

The first full pass (run 005, routed to GDS, with a whole sign-off run in both
modes) called for no RTL change. Its worst setup paths, -0.198 ns at the slow
corner, ran from a queue entry's address registers through the arrival match
into the entry counters and their clock-gate enables. The worst of them spent
0.85 ns in an ``sg13g2_buf_1`` driving 168 fF with a 1.06 ns edge, and about
0.5 ns in each of two single-drive gates with 0.6 ns edges: a sizing miss, not
a logic depth one. The timing ECO's repair on sign-off's extraction of that
database took setup to +0.066 ns with cell changes only (run 006). The
pass's other misses (hold, slew, port buffers, clock-pin slew) are layout
misses. After the freeze, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

Data formats
------------

All numbers are two's complement unless marked unsigned. Q1.11 is a 12-bit
signed value with 11 fraction bits, and Q1.13 a 14-bit signed value with 13
fraction bits. Times are unsigned 16-bit counts of the hit clock and are taken
modulo 65,536.

Hit word
~~~~~~~~

=======  =====  ==================================================================
bits     field  meaning
=======  =====  ==================================================================
[15:0]   time   hit time, unsigned, modulo 65,536
[24:16]  pixel  pixel position relative to the track's bar (table index, 0 to 511)
[28:25]  slot   track slot
[47:29]  --     reserved, ignored
=======  =====  ==================================================================

Track descriptor
~~~~~~~~~~~~~~~~

=========  ======  ====================================================================
bits       field   meaning
=========  ======  ====================================================================
[3:0]      slot    track slot
[4]        close   1 for a close marker, 0 for an open
[16:5]     dir_x   track direction x, Q1.11
[28:17]    dir_y   track direction y, Q1.11
[40:29]    dir_z   track direction z, Q1.11
[54:41]    cos_e   expected cos θc for e, Q1.13
[68:55]    cos_pi  expected cos θc for pi, Q1.13
[82:69]    cos_k   expected cos θc for K, Q1.13
[96:83]    cos_p   expected cos θc for p, Q1.13
[112:97]   t0      track time, unsigned, modulo 65,536
[124:113]  length  photon path length from the impact position to the readout, unsigned
[127:125]  --      reserved, ignored
=========  ======  ====================================================================

A close marker uses only ``slot`` and ``close``. The other fields of a close
are ignored.

Ambiguity table word
~~~~~~~~~~~~~~~~~~~~

Each of the four tables holds 512 words of 64 bits, indexed by the hit's
pixel. Table *a* serves ambiguity *a* of every bar.

=======  =====  ====================================================
bits     field  meaning
=======  =====  ====================================================
[11:0]   ph_x   photon direction x, Q1.11
[23:12]  ph_y   photon direction y, Q1.11
[35:24]  ph_z   photon direction z, Q1.11
[51:36]  tprop  propagation time per unit length, unsigned Q8.8
[52]     valid  1 if this ambiguity exists for the pixel
[63:53]  --     reserved, ignored by the lanes, stored and read back
=======  =====  ====================================================

PID word
~~~~~~~~

=======  ========  ==========================================================
bits     field     meaning
=======  ========  ==========================================================
[11:0]   count_e   window count of hypothesis e
[23:12]  count_pi  window count of hypothesis pi
[35:24]  count_k   window count of hypothesis K
[47:36]  count_p   window count of hypothesis p
[49:48]  best      hypothesis with the largest count (0 e, 1 pi, 2 K, 3 p)
[53:50]  slot      track slot
[54]     forced    the track was closed by the close-slot command
[55]     reopen    an open for this slot was refused while the track was open
[56]     dropped   at least one increment of this track was dropped
[63:57]  hits      accepted hits of the track, saturating at 127
=======  ========  ==========================================================

When two or more counts are equal and largest, ``best`` is the lowest index
among them.

Lane arithmetic
---------------

A hit that is accepted for an open slot is evaluated in four lanes. Lane *a*
reads word ``pixel`` of table *a*. When the word's ``valid`` bit is 0, the lane
produces no increment. Otherwise it computes the following, with the track
fields of the hit's slot.

Cherenkov angle
  The three products ``ph_x * dir_x``, ``ph_y * dir_y`` and ``ph_z * dir_z``
  are summed exactly (Q3.22). The sum is shifted right arithmetically by 9
  bits, which truncates toward minus infinity to Q1.13, and is then saturated
  to the range -8192 to 8191. The result is ``cos``. Saturation matters for
  parallel vectors. Against itself, (-2048, 0, 0) gives 8192 after the shift
  and (-2048, -2048, -2048) gives 24576, and both are stored as 8191.

Expected arrival time
  ``t_exp = (t0 + ((tprop * length) >> 8)) mod 65536``. The product is exact
  (28 bits unsigned) and the shift truncates.

Time cut
  ``dt`` is ``(time - t_exp) mod 65536`` read as a signed 16-bit number. The
  photon passes the cut of hypothesis *h* when ``lo[h] <= dt <= hi[h]``, with
  the signed window bounds of the ``TIME_WINDOW`` register of *h*. Because the
  difference is taken modulo 65,536, a track near the wrap of the time counter
  is handled like any other. A window with ``lo > hi`` passes nothing.

Bin index
  ``offset = cos - cos_h`` (15 bits signed) and
  ``bin = (offset >>> scale) + 32``, where ``>>>`` is an arithmetic shift
  that rounds toward minus infinity and ``scale`` is the ``BIN_SCALE``
  register (0 to 7). The photon adds one count to bin ``bin`` of hypothesis
  *h* when it passes the time cut of *h* and ``0 <= bin <= 63``.

A hit therefore issues from 0 to 16 increments, at most four per hypothesis.
The four increments of one hypothesis are taken in lane order (lane 0 first).

Histograms and queues
---------------------

Each hypothesis has a bank: a two-port SRAM of ``SLOTS`` x 32 words, a
coalescing queue of depth D = 26, and a 12-bit window count for each slot. Bin
*b* of slot *s* is half ``b mod 2`` of word ``s * 32 + b / 2``. Bin 2k is held
in bits [15:0] of the word and bin 2k+1 in bits [31:16]. A bin is a 16-bit
counter that saturates at 65,535.

Queue rule
~~~~~~~~~~

An entry holds a slot, a word address and a 7-bit count for each of the word's
two bins. Seven bits hold 4 x D = 104 increments, so merging never wraps.
The queue of a bank does the following in every cycle, in this order.

1. If the queue is not empty, its oldest entry leaves the queue and is
   retired. The entry that leaves takes no merge in this cycle.
2. The arriving increments of the bank are taken in lane order. An increment
   whose slot and word match an entry still in the queue (including one
   created earlier in the same cycle) adds one to that entry's count of its
   bin. Otherwise, if fewer than D entries remain in the queue, it creates a
   new entry at the tail with a count of one. Otherwise it is dropped, the
   bank's ``DROPPED`` counter rises by one, and the ``dropped`` flag of its
   track is set.

A queue that is full but holds the increment's word therefore still merges it.
Entries leave in the order in which they were created. The queue never stalls,
so for every bank the accepted plus the dropped increments equal the issued
ones.

Retiring an entry adds its two counts to the two bins of its word, each
saturating at 65,535. A read of a word that is still being updated by an
earlier entry sees that update (forwarding by slot and word address), and every
write-back writes both bins. A word that has not been written since its slot
was opened reads as zero.

Rated load and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rated load is at most 32 surviving increments per hypothesis in any 32
consecutive cycles, with at most one hit per cycle. A bank retires one entry
per cycle. With at most four arrivals per cycle, the backlog under the rated
load stays below 0.75 x 32 + 2 = 26 entries with no credit for coalescing, so
D = 26 entries drop no increment. The worst case is eight hits with four
increments each into distinct words, which leaves 25 entries after the eighth
cycle. The reference model checks this bound by simulation over burst patterns
at the bound (``python3 model/dirc_model.py --depth-check``). Coalescing only
adds headroom.

Window counts
~~~~~~~~~~~~~

The ``BIN_WINDOW`` register of a hypothesis names its first and last bin. A
window whose first bin is above its last counts nothing.
Whenever a retired entry raises a bin inside that window, the slot's window
count of the bank rises by the same amount, saturating at 4095. The window
count therefore equals the sum of the window's bins, saturated at 4095. The
readout never reads the SRAM, so the bank's port stays free for the queue.

Slots and tracks
----------------

A slot is free, open or closing. All events of one cycle are judged against
the slot states at the start of that cycle.

==================  =============  ===================================================================================================================
event in cycle t    slot state     outcome
==================  =============  ===================================================================================================================
open of slot s      free           s is open from cycle t+1. Its context is stored, and its histogram, window counts, hit count and flags are cleared.
open of slot s      open           refused, ``OPEN_REFUSED`` rises, and the ``reopen`` flag of the open track is set
open of slot s      closing        refused, ``OPEN_REFUSED`` rises
close of slot s     open           s is closing. Its PID word leaves in cycle t + L.
close of slot s     free, closing  refused, ``CLOSE_REFUSED`` rises
hit for slot s      open           accepted, even when a close of s is on the track bus in the same cycle
hit for slot s      free, closing  refused, ``HIT_REFUSED`` rises
PID word of slot s  closing        s is free from cycle t+1
==================  =============  ===================================================================================================================

A slot number of ``SLOTS`` or more is never open, so its hits and closes are
refused and counted, and its opens are refused and counted as ``OPEN_REFUSED``.
A hit in the same cycle as the open of its slot is refused. A slot's histogram
stays readable over the register port after its PID word has left, until the
slot is opened again.

Close-slot command
~~~~~~~~~~~~~~~~~~

A close that is lost upstream would leave its slot open for good. The host
then writes the ``COMMAND`` register with the slot number. The command is
accepted while the engine is busy. The core holds it until the first cycle in
which no close is on the track bus, and in that cycle the command acts as a
close of the slot, with the ``forced`` flag set in the PID word. That word
leaves L cycles after the command took effect. When the slot is not open in
that cycle, the command is refused and ``CLOSE_REFUSED`` rises. The
``refused`` status flag is not set. A command written while another is still
held is refused, sets the ``refused`` status flag and is not counted in
``CLOSE_REFUSED``.

Upstream may also reopen a slot whose close was lost. That open is refused,
and the ``reopen`` flag marks the PID word of the track that still holds the
slot, so the trigger can tell that the word may hold hits of two tracks.

Idle
~~~~

The engine is idle in a cycle when every slot is free at the start of that
cycle and no close-slot command is held. Writes to the tables, the windows and
the bin scale, and reads of the tables and histograms, are accepted only while
the engine is idle. A refused write changes nothing, a refused read returns
zero, and both set the ``refused`` status flag. When a configuration write and
an open meet in one cycle, the write is accepted and applies to the new track.

Latency
-------

The close-to-PID latency is frozen at L = 44 cycles for every hit pattern and
every slot count. A close sampled at rising edge *k* of ``core_clk`` is
followed by ``pid_valid`` sampled high at edge *k* + 44, and ``pid_valid`` is
high for exactly one cycle per word. The close marker waits in a delay line
for a fixed number of cycles. Every increment of a track has retired before
its window counts are read, because the last accepted hit enters the queue at
most 12 cycles after its close, waits at most D = 26 cycles, and retires within
3 more.

========================================================  ======  ==============
stage                                                     cycles  region
========================================================  ======  ==============
input registers, slot context read, table address         2       west strip
table read, read data registered at the SRAM              1       west channels
dot product and arrival time                              3       west channels
transport to the central column                           1       wire
time cut and bin index for four hypotheses                1       central column
increment router, 16 increments to 4 banks                1       central column
transport to the east channels                            1       wire
queue insert                                              1       east channels
queue wait, at most D                                     26      east channels
read, read data register, forward, increment, write-back  3       east channels
window-count read, best hypothesis                        2       east strip
PID output register and spare                             2       east strip
total                                                     44
========================================================  ======  ==============

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own clock
domain. In ``test_mode`` the synchronizers are bypassed. Each reset must stay
low for at least 400 ns, and for at least 12 ``cfg_clk`` cycles when
``cfg_clk`` runs slower than 30 MHz. This covers the synchronizers of both
domains and the register-port handshake.

``core_rst_n`` alone
  Every slot becomes free, the queues empty, every histogram reads as zero,
  the window counts, counters, status flags and held command clear, and the
  configuration registers return to their reset values. The table contents are
  kept. ``pid_valid`` is low. The hit and track buses are sampled again from
  the third rising edge of ``core_clk`` after ``core_rst_n`` rises. Every
  register that drives a table SRAM pin, and the whole configuration write
  path, is reset synchronously from the synchronized reset. The registers
  that decide a table access (the input valid bits, the slot states and the
  held command) reset synchronously at the first ``core_clk`` edge after
  ``core_rst_n`` falls, and are released with the synchronizer. No input of
  a register or clock gate that drives a table SRAM pin therefore changes
  between clock edges, and a table write that is in progress when
  ``core_rst_n`` falls either completes with its full address and data or
  does not take place.

``cfg_rst_n`` alone
  ``reg_ack`` and ``reg_rdata`` go low, and the register port forgets the
  transfer in progress. The core finishes an access that it has already
  started, so the target keeps either its old value or exactly the requested
  one. Hit processing is not disturbed. The holding registers have no reset.
  Their clock gate is held closed while ``cfg_rst_n`` is low, and the port
  registers that decide a load reset synchronously at the first ``cfg_clk``
  edge after ``cfg_rst_n`` falls, so the holding registers stay stable while
  the core samples them.

The register-port behaviour under each reset is specified in the interface
description.

Clocks and test
---------------

============  =========  =============================================================
clock         period     domain
============  =========  =============================================================
``core_clk``  8.333 ns   hits, tracks, lanes, banks, PID word, configuration registers
``cfg_clk``   33.333 ns  register-port pins and holding registers
============  =========  =============================================================

The two clocks are asynchronous. Only these signals cross: the register-port
request and acknowledge levels, each through a two-stage synchronizer, the
holding registers and read data, which are qualified by those levels and stay
stable while they are sampled, and each domain's reset state, seen through a
synchronizer in the other domain.

Every register group with an enable sits behind a clock gate
(``sg13g2_slgcp_1`` in the wrapper ``dirc_clock_gate``), whose test enable is
``scan_en``. At least 90% of the flip-flops are behind a gate. The multiplier
operands and the queue compare inputs come from gated registers that load only
with an accepted hit, and the SRAM enables are asserted only on an access.

In scan shift (mode ``shift``) both clocks run at 25 MHz with ``scan_en`` = 1.
Every flip-flop is a scan flop. The chains are separate per clock domain and
hold at most about 700 flops each: chains 0 to 14 are in ``core_clk`` and chain
15 in ``cfg_clk``.

Floorplan
---------

The outline is a rectangle of 1.6:1, long side west to east, with standard
cells and macros at 53% of the core area at the floorplan stage. The eight
SRAMs form four facing pairs. In each pair the upper macro is placed R0 and the
lower MX, so both pin edges face a shared logic channel. Metal1 to Metal4 are
blocked over the macros, so vertical routing uses three full-height columns of
logic.

====================  ==========================================================================================================================================
region, west to east  contents
====================  ==========================================================================================================================================
west strip            hit and track input registers, slot context store, table address drivers
west macro column     ambiguity tables 0 and 1 (north pair) and 2 and 3 (south pair), with lanes 0 and 1 in the north channel and lanes 2 and 3 in the south one
central column        time cut and bin index, increment router, configuration registers, register-port logic at the south edge
east macro column     histograms e and pi (north pair) and K and p (south pair), with queues and bank logic in the channels
east strip            best hypothesis and PID output registers
====================  ==========================================================================================================================================

At eight slots the first placement gave the following floorplan. The
synthesized cells after the scan swap and the eight SRAMs take 2,288,304 um2,
so a core of 4.32 mm2 holds them at 53%. At 1.6:1 that is 2,628.5 by
1,644.3 um, and the die adds a 10.08 um margin on every side (2,648.64 by
1,664.46 um). The west channels are capped at 250 um, and the height that is
left over goes to the middle band.

=========================  ==========================
region                     size (um)
=========================  ==========================
west strip                 120.0 wide
west macro column          784.5 plus halos, from x = 133.9
central column             946.0 wide
east macro column          702.8 plus halos, from x = 1,872.0
east strip                 60.0 wide
west channels              250.0 high
east channels              358.2 high
middle band                371.9 high
pin-edge halos             18.9 (four rows and the hold cells)
=========================  ==========================

The hit and track ports are on the west edge, the PID word on the east edge,
and the register port, the test ports and ``cfg_clk`` on the south edge.
``core_clk`` enters at the middle of the west edge. Signals use Metal2 to
TopMetal1, and TopMetal2 is left to the chip. The exact coordinates, halos and
channel widths are derived by the floorplan script from the macros' LEF views
and the synthesized area.

Power grid
----------

Standard cells take Metal1 rails. Metal5 stripes cross the SRAMs' Metal4
supply pins, and TopMetal1 stripes over the whole core are the block's supply
pins. The static IR drop is at most 3% of the supply on each rail, fed where
the chip's TopMetal2 straps cross the TopMetal1 stripes.

Clock trees, routing and timing closure
---------------------------------------

Each clock gets one tree, built by the tree builder for the Liberty fanout
limit of 8: clusters of at most 8 sinks within 60 um, ``sg13g2_buf_4`` at
the leaves, ``sg13g2_buf_8`` at the levels above them and ``sg13g2_buf_16``
every 250 um on the trunk. The clock gates and the ungated registers of
``core_clk`` are the sinks of one tree, and each gate's registers form a
subtree of their own below it. The tree builder would otherwise build the
gates and the ungated registers as two trees and balance them with some 180
delay buffers ahead of the gates, all of which switch at idle; on the placed
database that tree drew 8.1 mW above the gates against 5.3 mW for one tree
(OpenSTA, typical corner, run 009). The registers behind a gate then arrive
later than the gate by the depth of its subtree, about 0.5 ns at the slow
corner, and the ungated registers with them. That is accepted for ungated
registers inside the block, whose paths the timing repair covers, but not
for the ungated registers next to the hit, track and PID ports and the core
reset synchronizer, because the port budgets count from the registers' mean.
Each group of those gets a short chain of delay cells to the gated registers'
mean.

After the tree is built (``flow/clock_buffers.tcl``):

- every tree-buffer net that drives no other tree buffer and whose loads
  span more than 150 um (half perimeter) is cut into parts of at most
  150 um, each driven by a copy of the buffer at its centre from the same
  net. The tree builder leaves a small gated group on one leaf whatever its
  spread, and the router detours such nets: one of run 010 spanned 886 um,
  routed 1.64 mm and gave 494 ps of clock-pin slew at the typical corner;
- every clock net with more than 8 loads is split among copies of its
  driving buffer;
- under each queue entry gate (address and entry counter) whose level buffer
  feeds at most three leaves, that level buffer is moved above the gate, to
  drive the gate's clock pin, and the gate drives the leaves itself. The tree
  builder balances a gate's clock pin one subtree ahead of its registers, and
  the enable path loses that lead: the queue gate enables missed by 0.67 ns
  before repair in run 010 and were the worst setup endpoints of release 1.1
  (review finding R16). The gate's clock now arrives one level later, while
  its registers keep their arrival. A K-bank count gate drives five leaves,
  which ``sg13g2_slgcp_1`` cannot drive in time, so its subtree stays;
- every leaf buffer below a gate takes the smallest of ``sg13g2_buf_4``,
  ``buf_8`` and ``buf_16`` that keeps the slew at its loads within 0.15 ns at
  the slow corner (about 0.10 ns at the typical one, against the 0.15 ns
  limit), or within 0.10 ns where its loads span more than 100 um, since the
  tree builder gives the leaves of a gated subtree its level buffer;
- the SRAM clock pins, which are taken off the clock before the tree is
  built, are each tapped through an ``sg13g2_buf_8`` from the ungated tree
  buffer whose arrival puts them nearest 0.9 ns ahead of the registers' mean.
  The SRAMs' data inputs need 0.98 ns of hold at the slow corner, so an SRAM on
  the register tree needs about two delay cells a pin, and the read path
  (6.5 ns from clock to data out) gains the lead;
- the tree is then finished on the fitted wire estimates
  (``flow/clock_sizing.tcl``): each tree buffer whose loads see more than
  0.15 ns at the slow corner is sized one or two steps up (``sg13g2_buf_4``
  to ``buf_8`` to ``buf_16``), a gate whose port register arrives more than
  0.35 ns after the registers' mean is clocked from one tree level higher,
  and each register clock pin still over 0.15 ns gets a buffer of its own.
  These limits lie below the ones that the same steps used on the routed
  database up to release 1.1 (0.20, 0.40 and 0.21 ns), because the router
  detours some tree nets past the estimate.

Every clock change but the last sizing and pin buffers is made in this
stage, so that the router routes the finished tree once and each later
repair times clock wiring that exists. Up to release 1.1 the last three
steps ran in the timing ECO on the routed database, which timed its own
moves without their wiring: in run 015 the first round repaired setup to
+0.139 ns and sign-off read -0.057 ns after its route, and a second round
was needed, which moved three gates again. What the routed wires still
show is handled by the ECO's clock round below, which no timing repair
precedes.

The constraints are then read again, so that the port budgets count from the
mean clock arrival at the registers, and timing is repaired at the slow,
typical and fast corners with a hold margin of 0.05 ns.

This differs from a designed trunk with spines along the central column and
the channels. The tree builder's H-tree reached 2.5 ns of insertion at the
slow corner on the placed database, with 0.15 ns of slew (run 009), and a
trunk of our own would have had to reproduce its balancing. Its arms do
cross the macros, where the router can use Metal5 only. A gated subtree of the same
depth under every gate was tried as well: without the tree builder's
balancing inside the subtrees, the registers spread over 2 ns (run 009).

A clock gate drives a single root buffer. Where that buffer ends up more than
50 um from its gate, the gate is moved beside it before the repair, because
``sg13g2_slgcp_1`` cannot drive a long net: the enable net takes the distance
instead.

The flow estimates wires with per-layer resistance and capacitance fitted to
sign-off's extraction of a routed run (``flow/set_rc.tcl``, written by
``scripts/rc_fit.py``), with sign-off's capacitance scale at the slow and fast
corners. The platform's own values read 0.086 fF/um on Metal5, which carries
the long west-east nets, where the extraction reads 0.187, so a routed
database missed setup by 1.9 ns that global route had read as met. Slew and
capacitance are repaired to 70% and 75% of the Liberty limits.

Global routing keeps back 65% of Metal2 and 50% of Metal3 for pin access,
and 15% of Metal4 and Metal5. Setup is repaired on global-route parasitics,
and hold by a delay cell in front of each endpoint whose hold slack is under
the margin, where setup slack allows (``flow/hold_fix.tcl``); the flow's own
hold repair stalled there on this design. After detailed routing the ECO
(``flow/eco.tcl``) runs in two rounds, each on sign-off's own extraction of
the database before it for the slow, typical and fast corners (``signoff run
--only parasitics``), so that it repairs against the figures that sign-off
will read.

The clock round (``make eco_clock``) changes only the clock. It sizes each
tree buffer whose loads see more than 0.20 ns at the slow corner one or two
steps up, in place, and gives each register clock pin still over 0.21 ns
(about 0.14 ns at the typical corner) a buffer of its own. The tree stage's
estimates cannot see every detour: in the flow of commit c5e5add three
clock pins read 0.199 to 0.334 ns at the typical corner on the routed wires
(run 018), against a limit of 0.15 ns, two on trunk ``sg13g2_buf_16`` nets
of the K bank that also drive tree buffers and one on a lane 3 fan-out
buffer. Last, it gives each port register that arrives more than 0.45 ns
before the mean of ``core_clk``'s registers at the slow corner (0.9 ns for
``cfg_clk``; both with the SDC's 5% late derate, against sign-off's 0.5 and
1.0 ns without it) a chain of delay cells of its own ahead of its clock pin
(``flow/port_skew.tcl``): one ``sg13g2_dlygate4sd1_1`` for each whole
0.27 ns of the lead, then one ``sg13g2_buf_2`` for each 0.09 ns left, at
least one, which drives the pin. The port registers are taken from the timing graph in
functional mode, the endpoints of the inputs' paths and the startpoints of
the outputs', where the tree stage follows each port through buffers only:
since release 1.4 the synchronous reset puts a gate ahead of
``u_input.hit_valid_q`` and ``trk_valid_q``, which the tree stage therefore
left at their leaves' arrival, 0.679 ns early in run 024. Its changes are
routed and extracted before the timing round, so that no repair times a
clock move without its wiring.

The timing round (``make eco``) changes no clock net. It moves each delay
cell more than 40 um from the one pin that it drives to that pin (outside
the macro where that pin is an SRAM's); it puts a buffer on each port that
meets logic without one; it sizes the driver of each net over its
capacitance or slew limit to the next stronger cell of its family, in place
(``flow/drive_sizing.tcl``); it repairs setup to a margin of 0.2 ns by sizing
cells and swapping pins only, since a net that it created would be in no
SPEF and timed with no wire (run 008), then hold with the same delay cells as
at global route.

Both rounds legalize only their new, moved and resized cells, place the
decap cells again, route every signal net again in detail from an
incremental global route, and repeat antenna repair up to three rounds, and
both report the worst register clock-pin slew on the routed wires. A
detailed route of the changed nets alone left about 1,600 violations on the
untouched wiring, whatever the change.

Because the timing round routes every signal net again, a net that it left
near a limit on the extraction before its route can end just over it:
in run 025, ``u_table3.read_data[43]`` drove 310.1 fF against 300 fF at the
slow corner, and the clock pin of ``u_lane0.a_t0[15]``, 410 um from its
``sg13g2_buf_16`` trunk driver, read 151.9 ps against 150 ps at the typical
corner. The closing round (``make eco_close``, ``flow/eco_close.tcl``)
reads sign-off's extraction of the timing round's database and changes
only what misses there: it sizes each driver over its capacitance or slew
limit to the next stronger cell of its family, in place; it gives each
register clock pin that reads 0.15 ns at the typical corner (report_slews
gives two decimals, so 0.145 ns or more) an ``sg13g2_buf_4`` of its own
beside it, and adds a delay cell at any endpoint whose hold this makes
negative; then it legalizes the changed cells with the rest locked and
routes only the nets whose pins changed, with every other wire held, as
release 1.3's counter ECO did (``flow/eco_held.tcl``). The rest of the
extraction therefore stays as sign-off read it.

The closing round's database is the hand-off: the flow's own routed
database missed hold by 6 ps at one SRAM data pin (run 010), which the ECO
cleared (run 013).

Antenna diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's abstract gives each pin a gate area and the area of its own wire
(the table SRAM's ``A_ADDR[3]``: 10.6 um2 of Metal2 over 0.20 um2 of gate,
a ratio of 53 on Metal2 alone), but the router's antenna check does not see
the metal and gates inside the macro, so a net into an SRAM can pass it and
break the rule in the GDS, which the stricter copy of the kit's antenna deck
below reads with the macros' metal and gates (review finding A1).

Each SRAM input and each gate that an SRAM output drives therefore gets an
``sg13g2_antennanp`` (2.0 um2 of diffusion) with its centre within 25 um of
the pin (``flow/sram_diodes.tcl``). After detailed placement the diode of an
SRAM input goes into the first row outside the macro's halo, in front of the
pin, and the diode of a gate over the gate's pin; legalization then takes
each to the nearest free site. The SRAM clock inputs get theirs after the
repair at global route, since the tree stage builds their nets again. The
repair at global route and each ECO round give a diode to every such pin
that an edit has put on a new net without one (a hold cell at an SRAM input
does). A direct Metal2 wire of 25 um between pin and diode holds about
5 um2, a ratio of 25 on a gate of 0.2 um2.

The stricter copy of the kit's antenna deck (``scripts/antenna_strict.sh``,
written into the work folder at each run) counts no diffusion of 0.16 um2
or less as a diode and, at each metal and via level, counts a diode only
from the metal that joins it at that level, where the kit's deck counts a
diode or driver that only a higher metal joins. Each gate polygon counts
once, at its largest cumulative ratio; a ratio up to 220 against the limit
of 200 is taken to stand and is listed, and one above 220 fails
(``scripts/antenna_strict.py``).

Decoupling
----------

At each rising edge of ``core_clk`` the clock tree and the registers switch
within a few hundred picoseconds, faster than the grid and the package can
follow, and take their charge from the capacitance that holds the rails
locally. At full load they draw 18.65 mW and 28.14 mW (run 016, typical
corner), which is 325 pC a cycle at 120 MHz and 1.2 V, or an effective
capacitance :math:`C_{edge}` of 271 pF. The rest of the logic (19.4 mW)
switches over the cycle, as its paths settle. Sharing the edge charge, the
rails droop by

.. math::

   \Delta V / V = C_{edge} / (C_{edge} + C_{dec} + C_{sym})

where :math:`C_{dec}` is the placed decap and :math:`C_{sym}` the
capacitance of the quiet nets that are held high. The step from the nominal
1.2 V to the slow corner's 1.08 V, at which timing is signed off, is 10%.
The block's static drop may take 3% of it (section Power grid), which leaves
7% (84 mV) for the droop at the edge. That needs 3.60 nF in all. The
extraction of run 016 holds 1.13 nF of wire capacitance and about as much
again of pin capacitance, of which 0.38 nF switches in a cycle; half of the
quiet rest, 0.94 nF, is counted as held high. The decap budget is therefore
2.7 nF (``DIRC_DECAP_TARGET``). The chip's own supply tolerance has no share
of the 10% here and must be met by the chip's supply, and the SRAMs
(61.5 mW, an estimate from the kit's views) are not counted, since their
charge is drawn inside the macros.

==================  =========  ===========  ============  ==========
cell                area um2   capacitance  leakage (TT)  fF per um2
==================  =========  ===========  ============  ==========
``sg13g2_decap_8``  12.70      35.5 fF      791 pW        2.79
``sg13g2_decap_4``  7.26       17.9 fF      396 pW        2.47
==================  =========  ===========  ============  ==========

The capacitances come from an AC analysis of each cell's netlist with the
kit's typical transistor models at 1.2 V and 25 C, and the leakage from the
typical Liberty (``scripts/decap_capacitance.py``, which writes
``flow/decap_cells.tcl``). The analysis runs at 1 MHz, where the channel
resistance of the 1 um long transistors does not show, so the capacitance
that a decap cell delivers at an edge is somewhat lower. At 2.79 fF per um2,
2.7 nF takes about 0.97 mm2, or 57% of the 1.70 mm2 of free sites that run
016 left to filler; its leakage is about 60 uW.

The decap cells are placed after global routing and before detailed
routing (``flow/decap.tcl``): the grid analysis ranks the free sites by
drop, which follows the current, and ``insert_decap`` fills them from the
worst down to the budget. For that analysis Metal1 takes its rails'
resistance (0.135 ohm per square over 0.44 um), because the fitted wire
values give it almost none and the drop map would read flat. In run 018 the middle of the core, between the SRAM
columns, took 67 to 83% of its free sites (4 by 4 tiles), and the west
corners, beside the SRAMs, 13 to 15%. Placed
this way the kit's decap cells route clean, whereas added as fill after
detailed routing they break rule M1.b next to routed wires. Plain fill
cells take the remaining sites. The timing ECO takes the decap cells out
with the fillers before it places its own cells, so that its delay cells
and resized cells find free sites next to their pins, and places them again
to the same budget before it routes. ``scripts/decap_report.tcl`` reports
the decap of a routed database (cells, capacitance, leakage and share of
the free sites, in total and by tile).

Counter-write ECO
-----------------

Release 1.3 changes one function after freeze: a write to a counter
subtracts the written value, floored at zero, where release 1.2 clears the
counter (section "Register map" of the interface specification). Release 1.3
is built as an ECO on release 1.2's signed-off database, so that the rest of
that database, which passed sign-off, stays as it was. Its RTL, reference
model and testbench changes are the patches in ``eco/``, and its scripts
(``flow/eco_counters.tcl``, ``flow/eco_counters_timing.tcl``,
``flow/eco_held.tcl``, ``scripts/eco_cone.py``) and its sign-off
configuration (``signoff/dirc_pid_eco.toml``) build and sign it off at
commit 808b4fe, from ``make signoff`` there. Release 1.4 carries the counter
write in the sources and builds it in one run of the flow with the rest of
the design, so the ECO is no longer part of the build. The testbench stays
the locked one, and its counter-write runs are ``tb/counter_write.patch``,
which ``make bench`` applies to the copy that the design description names.
The sections below describe the ECO of release 1.3.

RTL change
~~~~~~~~~~

The written value comes from the access data registers, which sit at the
south edge of the core beside the table SRAMs, at least 620 um from the
counters (y 26 to 64 um against 687 to 888 um). Release 1.2's clear already
takes 5.12 ns from those registers to the counters at the slow corner, and
the counters' clock arrives 0.475 ns before the access registers' clock, so
a path from them has 7.3 ns from clock pin to D. A single subtractor behind a
select of the addressed counter, ahead of each counter's incrementer, came to
28 levels and missed by 0.69 ns in the netlist alone. Each counter therefore
subtracts on its own, and the written value meets the count and the events
in one carry-save stage ahead of a single adder,

.. math::

   \max(v - w, 0) + e =
   \begin{cases} e & v < w \\ v + e - w & v \ge w \end{cases}

where *v* is the count, *w* the written value and *e* the events of the
cycle. The adder, the comparison of *v* with *w* and the sum of the count and the
events for a cycle without a write are parallel-prefix (Kogge-Stone) adders
in a module of their own (``dirc_fast_add``), whose
generate and propagate terms are kept through synthesis: the flow's area
mapping otherwise folds an adder into a ripple chain of about two gates a
bit, 34 levels for 17 bits, which missed by 3.0 ns on placement estimates.
The write is already part of each counter's clock-gate enable, so no enable
changes.

Cone and cells
~~~~~~~~~~~~~~

The changed registers are the 112 bits of the seven counters. Their fan-in
cones in the netlist synthesized from the patched RTL, cut at registers and
ports, hold 2,992 cells (24,870 um2) once synthesis's buffers are passed
through. The cones start at 162 registers (the access address and data, the
write and execute flags, the retimed reset, the 112 counter bits and the 15
event registers) and at ``core_rst_n`` and ``test_mode`` through the reset
bypass of scan. Each of those 164 registers and ports gets one
``sg13g2_buf_16`` for the new loads, so that its own net gains a single load
and the new wire to the counters, up to 650 um, is a new net driven by the
kit's strongest buffer (a ``sg13g2_buf_2`` there needed 1.76 ns of repeaters,
run 021). The 32 access data registers, whose written value starts the new
paths, take the next drive (``sg13g2_sdfrbpq_2``, one site wider), which
saves about 0.2 ns of clock-to-output into their nets. The old cones of the
counter registers, 466 cells, become dead once the D pins are moved, and are
removed.

The counter registers lie in the box x 1,184 to 1,712 um, y 687 to 888 um.
Filler takes 6,660 um2 of that box, mostly in gaps of one to three sites, and
decap cells 46,100 um2. The decap cells within 60 um of the box are lifted
(7,766 cells). Each new cell starts at the mean place of the registers of the
counters whose cone holds it, and a global placement of the new cells alone,
with every start cell locked, places them by wire length and density; it is
stopped at an overflow of 0.3, since with 83% of the core fixed its overflow
does not fall below 0.2, and the cells are legalized from there with one
site of padding on either side. Every form without that global placement
(packed from the counters' centres, or spread over squares at densities of
0.35 to 1.0) put each counter's cells in a random order: 676 mm more global
route and about 4,000 gcells' overflow on the horizontal tracks over the
counters after the first round, against 116 for release 1.2, and no
convergence in 50 rounds. With it, 220 mm more and 139 (run 022). The lifted
decap cells then go back under their own names, in their own sites where
those are free and in the nearest free sites otherwise. The decap
capacitance therefore stays exactly as placed.

Route and timing
~~~~~~~~~~~~~~~~

The new logic is repaired on placement estimates with every start cell but
the counter registers, and every start net, held, so that the repair sizes
and buffers only what the patch made and the counters' D pins. The design
repair buffers for slew, capacitance and fanout, not by wire length, and the
setup repair then only sizes cells and swaps pins: with its own buffering it
strung 22 ``sg13g2_buf_1`` in a row on one counter input (run 021), and read
-0.42 ns where sizing alone read -0.21 ns (run 022). On placement estimates
the ECO's paths then meet the period with release 1.2's own worst slack,
+0.279 ns, left as the worst (run 022).

Only the changed nets are routed, and the rest of release 1.2's wiring
stays where the router leaves it. In run 021 that failed three times with
the cells packed or spread in random order (the global route overflowed,
and the detailed route's first passes left 19,000 to 40,000 violations,
after which the runs were stopped). With the cells placed by wire length
(run 022), the incremental global route of the 3,471 changed nets ends
without overflow, and the detailed route's first three passes hold some
5,800 violations with the kept wiring, which its fourth pass, ripping up
every net in each window, clears but for 145; the fifth ends clean. About
5,700 nets are rerouted in all.

Around the kept wiring some new nets run several times longer than placed
(about 100 fF for 50 um), so the routed ECO missed setup by 2.2 ns at
sign-off where its placement estimates met the period. A timing round
(``flow/eco_counters_timing.tcl``, ``make eco_counters_timing``) therefore
reads sign-off's extraction of the routed ECO, sizes the drivers on the
failing paths (no new buffers, which would need sites among the kept
cells), legalizes the resized cells with every other cell locked, and
routes the nets whose pins changed. Its database is the one that release
1.3 signs off.

A fresh detailed route of an ECO database reads several hundred spacing
faults in kept wiring that its own route left clean and that sign-off's DRC
passes: 676 on run 022's second round with nothing changed, 586 of them on
Metal1, mostly clock nets under their non-default rules against the supply
rails and clock buffers (run 023). From its fourth pass the router clears
them by routing every net in their windows again, so each round of run 022
moved about 300 kept nets, and in one round a K-bank path of release 1.2's
lost 0.84 ns that way. The timing round therefore routes the changed nets
in a scratch session read from a DEF, in which every other signal net is
special, with its wiring as special shapes that the router does not move
(``flow/eco_held.tcl``, ``signoff help closing``, section "ECOs"); the held
nets that the remaining faults name join the routed ones in the next pass,
up to three passes, and the wiring is copied back opcode by opcode. The
round's own detailed route runs only where faults remain, and an antenna
round routes the nets that a diode joins in the same way.

Budgets
~~~~~~~

==================  ==========  =============================================
figure              budget      basis
==================  ==========  =============================================
cells added         3,500       2,992 cone cells, 164 buffers, repair
cells removed       500         466 cells of the old cones
cells moved         5,300       set for the 5,222 decap cells lifted within
                                20 um; sign-off counts no decap cell (run
                                022), so the figure holds the resized start
                                cells that moved
nets rerouted       6,000       about 3,500 changed nets and their neighbours
setup slack         +0.070 ns   release 1.2
hold slack          +0.024 ns   release 1.2
decap               2.7 nF      every decap cell kept
==================  ==========  =============================================

The ECO's sign-off configuration (``signoff/dirc_pid_eco.toml``) includes
the block's limits, so its bars are the block's own, and holds its database
to release 1.2's ports, pins, pin order, outline, clock tree and placement.
Its exceptions list the removed cells and the moved decap cells, generated
from the ECO's own lists (``scripts/eco_frozen.py``).
