Run 002: first placement at eight slots
=======================================

The flow ran from the RTL of commit 20dd936 through detailed placement with
the flow scripts of commit 48ceb07 (``make place NUM_CORES=4``). It is the
first run on the designed floorplan at the built slot count.

.. image:: 002-place.png

The flow's synthesis (ABC area script, buffers removed at the floorplan) gave
74,548 logic cells, with 9,957 flip-flops and 428 clock gates. The core was
sized from the scan-swapped area to 53% at 1.6:1.

===================================  ============================
figure                               value
===================================  ============================
core                                 2,628.5 x 1,644.3 um (4.32 mm2)
utilization at the floorplan         53.07%
utilization after placement          56%
WNS / TNS at global placement        -0.02 / -0.04 ns
WNS / TNS after repair               +0.06 / 0.00 ns
trial global route overflow          0 on every layer
scan chains                          15 of 651 to 658 core flops, 1 of 94 cfg flops
===================================  ============================

The two worst paths end in the queue insert of the histogram banks
(``u_bank_pi.g_lane[3].bin[2]`` into ``u_bank_pi.u_queue.entry_count[161]``,
about 27 logic levels), which the plan named as the critical logic. The
placement meets the 5% target of the period (WNS no worse than -0.42 ns) with
scan flops, clock gates, 5% OCV and the locked uncertainty in.

An earlier run of the same scripts was built at four slots and gave -0.01 ns
at global placement. Its numbers are not used. Hold before the clock tree
reads -0.68 ns at the SRAM inputs, as the plan expects; hold is repaired after
the tree.

Run times at four threads: synthesis 3:22, floorplan 1:46, macro placement,
taps and grid 0:33, global placement 12:03, repair 4:16, detailed placement
4:42, and the two stage checks about 3 minutes.
