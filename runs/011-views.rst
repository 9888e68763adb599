Run 011: hand-off views and power results of run 010
====================================================

``make views`` (commit c8505a8's scripts) built the hand-off views of run
010's database into ``build/views`` and held them together with
``scripts/check_views.py``. Its first check failed one item::

    check_views: FAIL copy/gds: dirc_pid.gds equals .../base/6_final.gds

because a later ``make`` in the same folder had merged the GDS again (same
cells and shapes, a new time stamp in the header). The GDS step was run again
alone (``build_views.py --steps gds``), and the check then passed all 65
items. ``make views-faults`` then damaged nine copies of the views.

Views
-----

=============================  ===================================================================
view                           content and check
=============================  ===================================================================
``dirc_pid.gds``               copy of the flow's GDS, byte for byte
``dirc_pid.v``                 final netlist with scan, byte for byte
``dirc_pid.lef``               2,648.64 by 1,664.46 um, 364 signal pins (west Metal3 180, east
                               Metal3 65, south Metal2 119) on the database's edges and layers,
                               35 ``VDD`` and 35 ``VSS`` shapes on TopMetal1, nothing on TopMetal2
``dirc_pid_<corner>.lib``      slow, typical and fast, each written in a session of its own from an
                               SDC without ``set_driving_cell`` and ``set_load``; against flat
                               timing on sign-off's extraction, 72 setup and hold arcs within
                               0.01 ps and 22 clock-to-output arcs within 0.20 ps at no load and
                               0.57 ps at 20 fF, at every corner
``dirc_pid_<corner>.spef``     sign-off's extraction at each corner
``dirc_pid_func.sdc``,         standalone (no file sourced), 1,105 commands each, periods, derates
``dirc_pid_shift.sdc``         and the budgets of 362 ports from a reference register, read alone
                               in a fresh session
=============================  ===================================================================

Power
-----

Each result is ``signoff``'s power check on run 010's database in mode
``func`` at the typical corner, with the testbench's activity over its
traffic window (100% of 335,135 pins annotated).

=========================  ==========  ==============  ==========  ==========
workload                   total       standard cells  SRAMs       clock tree
=========================  ==========  ==============  ==========  ==========
full load (``workload``)   127.27 mW   65.74 mW        61.54 mW    18.65 mW
idle (``idle``)            8.61 mW     8.61 mW         0.00 mW     6.41 mW
25% hits (``quarter``)     28.53 mW    24.50 mW        4.03 mW     9.59 mW
=========================  ==========  ==============  ==========  ==========

The idle ratio is 13.1% (at most 15%), the 25% ratio 37.3% (at most 45%), and
95.7% of the flip-flops (9,526 of 9,957) are behind clock gates (at least
90%). The clock tree's figure counts the tree buffers and the clock gates.

The SRAM figures rest on the kit's Liberty views of the SRAMs, black boxes
whose power tables were not checked here, so they are estimates. Only the
typical corner was run for power. The IR drop (run 010) used the full-load
power only.
