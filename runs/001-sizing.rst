Run 001: slot count from the first synthesis
============================================

The full RTL was synthesized at 8.333 ns with the slow-corner Liberty
(yosys with ``read_slang``, ``synth -flatten``, ``dfflibmap`` and
``abc -D 8333``) at three slot counts, to set ``SLOTS`` to the value nearest
the planned 32,000 logic cells. Buffers and tie cells are left out of the
counts.

=====  ===========  ==========  ===========  =========================
SLOTS  logic cells  flip-flops  clock gates  flops behind a clock gate
=====  ===========  ==========  ===========  =========================
4      67,436       8,691       384          95.2%
8      71,893       9,957       428          95.7%
12     74,917       11,247      472          96.0%
=====  ===========  ==========  ===========  =========================

Every setting is more than twice the planned count. The slot count changes
only the context store, the written bits, the window counts and the delay-line
queue. Most of the logic does not scale with it: at eight slots the four
coalescing queues take about 32,600 cells (26 entries, each compared with four
arrivals per cycle, with per-entry load muxes and a 26-way head read-out), and
the four lanes about 20,900 (four 12x12 signed products and one 16x12 product
each, split over three pipeline stages).

Decision: ``SLOTS`` = 8. The setting nearest 32,000 cells is 4, but it is
only 6% smaller than 8 and still more than twice the estimate, while it would
halve the eight tracks in flight that the requirements name. The locked limits
plan 64,000 cells, and the size check allows 1.5 times that, so the design
passes that check at every setting. The gap to the requirements' estimate is
recorded as an open item.

Not checked here: timing (no placement), and the count after the flow's own
synthesis script, which is recorded with the floorplan run.
