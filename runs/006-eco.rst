Run 006: timing ECO on the routed database of run 005
=====================================================

The timing ECO (``flow/eco.tcl`` as it stood before commit da07b51) ran on
the routed database of run 005 with eight threads. The run's databases and
logs were lost when the machine was shut down; the figures below were taken
from its log and from sign-off's reports while it ran.

Source parasitics
-----------------

``signoff run signoff/dirc_pid.toml --only parasitics -D variant=base``
wrote sign-off's extraction of the run 005 database for each corner (376 s,
PASS). Read into the ECO with ``read_spef -corner``, the repair saw the
-0.198 ns of setup that sign-off reads, where the ECO's own single-corner
extraction had read +0.02 ns.

What the ECO did
----------------

- moved 91 clock buffers, those whose clock pins read over 0.17 ns of slew
  at the slow corner, to the centre of the pins that they drive;
- moved 40 of the delay cells placed at global route to their only load;
- buffered the 18 bare scan ports, each output port's buffer on the whole
  net;
- repaired setup to +0.066 ns and hold to +0.030 ns before routing, on the
  source parasitics for unchanged nets, with 138 delay cells;
- routed every signal net again from an incremental global route: the first
  pass ended with 1,379 violations and the router converged to none in
  about 1.5 hours; one antenna round left three nets
  (``delaynet_154_core_clk``, ``clknet_0_u_bank_k.u_update.first_clk``,
  ``net42649``).

Sign-off on the ECO database
----------------------------

``signoff run --only slack,clocks,electrical`` on the ECO's database, before
and after (run 005 figures from its whole sign-off run):

========================================  ===================  ==============================
figure                                    run 005              run 006
========================================  ===================  ==============================
setup, slow corner                        -0.198 ns, 28        -1.024 ns, 61 endpoints
                                          endpoints            (``u_config.access_address``
                                                               to ``core_rdata``)
hold, slow corner                         -0.065 ns            -0.954 ns (table 0's
                                                               ``pin_wen`` to ``A_WEN``)
hold, fast corner                         -0.082 ns            -0.391 ns
clock-pin slew, typical corner            338 ps, 112 pins     498.5 ps, 9 pins
``port_skew`` of ``core_clk``             0.527 ns             0.772 ns (limit 0.5)
``port_skew`` in mode shift               passed               1.282 ns (limit 1.2)
worst slew, electrical                    1.92 ns (table 2     2.955 ns (an antenna diode's
                                          ``A_DIN[60]``)       net); table 2 ``A_DIN[24]``
                                                               1.085 ns
worst capacitance                         passed               464.5 fF on an output-port
                                                               buffer's net
========================================  ===================  ==============================

Diagnosis
---------

- The table 0 SRAM's clock pin arrived at 6.595 ns against 4.26 ns at the
  flops that drive its write enable. The ECO had moved clock buffers on
  the clock wiring's old parasitics, which the repair then read for nets
  whose wiring it had changed, so the trees were no longer balanced: fewer
  pins over the slew limit, but a worse slew where one remained, and a
  port skew over the limit in both modes.
- The delay cell for table 2's ``A_DIN[24]`` was legalized 289 um west of
  its pin, since its target lay inside the SRAM.
- The output ports' buffers took the whole net, one of them 464.5 fF
  across the core.
- Three nets still broke the antenna rule after one round.

Fixes, in commit da07b51
------------------------

- The ECO leaves the clock trees as built.
- A delay cell whose target lies inside a macro goes outside it, across
  the macro's nearest edge (``outside_macro`` in ``flow/hold_fix.tcl``).
- An output port's buffer drives the port alone (``-load_pins``).
- Antenna repair repeats up to three rounds.
- Port buffers are added after each repair of the flow (after the clock
  tree and at global route), since marking them ``dont_touch`` before
  the repair after the clock tree stopped the hold repair with RSZ-3009
  on input port ``trk_data[7]``.

A second ECO run with those fixes (started on the same database) and a run
of the flow from the clock tree with the new port buffering were both ended
by the machine's shutdown before they finished; their results were lost.
