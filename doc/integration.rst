Integration notes
=================

``dpd_est`` is placed beside the actuator, with its west edge abutting the
actuator's reference tap and coefficient input. Two instances serve the
eight transmit chains of the radio unit, each time-shared over four chains
by software through ``CHAIN``.

Hand-off views
--------------

``make views`` builds the views below from the routed database into
``build/views/``. Each is written by the flow, never edited by hand.

==========================  ==================================================
View                        Contents
==========================  ==================================================
``dpd_est.gds``             Routed layout, macros as references
``dpd_est.lef``             Abstract with pins, obstructions on M1 to M7
``dpd_est_<corner>.lib``    Timing model at SS, TT and FF, one session each
``dpd_est.v``               Final netlist with scan
``dpd_est_<corner>.spef``   Extracted parasitics
``dpd_est_func.sdc``        Functional-mode constraints as used at sign-off
``dpd_est_shift.sdc``       Scan-shift constraints
``west_pins.txt``           West-edge pin order, south to north
``clock_report.txt``        Insertion delay per SRAM, gated branch and port
                            register group at SS, TT and FF
==========================  ==================================================

The timing views are written from a constraint file without
``set_driving_cell``, one corner per session, so that the clock port's
driver is not counted into every arc and the fast view keeps its own
clock-to-output delays.

West edge
---------

The west-edge pins follow the actuator's order, south to north:
``coef_data[35]`` to ``coef_data[0]``, ``coef_valid``, ``coef_ready``,
``ref_valid``, ``ref_data[63]`` to ``ref_data[0]``. They lie within the
height of the centre band, because the macros block M1 to M4 along the
west edge of each row. ``west_pins.txt`` gives each pin's layer and
position as placed.

Clocking
--------

The core clock enters at the north centre. The insertion delay to every
sink, root gates included, is 350 ps at SS to match the actuator, and the
west-edge port registers arrive between 320 and 350 ps. The port budgets
of the specification count from the mean clock arrival at the port
registers: 375 ps on the reference tap, 425 ps on the coefficient port in
both directions, 515 ps on the observation input and 4.0 ns on APB. The
SoC top must deliver ``clk`` with the actuator's latency minus 350 ps at
the block's pin.

The tree does not meet this yet. In the routed database of R10 the latest
sink is at 473.5 ps at SS and the west port registers at 332.6 to
385.6 ps, so until the tree is closed the top must take each group's
latency from ``clock_report.txt`` rather than from the figures above.

``pclk`` is asynchronous to ``clk``. ``rst_n`` and ``presetn`` are
asynchronous, active low, and must each be held low for at least 50 ns.

Software sequence
-----------------

1. After a core reset, start a capture with a trial ``D`` and find the
   loop delay by correlation in software. A core reset can move the
   capture's origin by two samples, so repeat this after every core reset.
2. Write ``CHAIN``, ``DELAY``, ``STEP``, ``PASSES`` and ``TAP0`` to
   ``TAP3``.
3. Write CAPTURE to ``CMD`` and wait for CAPTURED.
4. Write ESTIMATE to ``CMD`` and wait for DONE or ``irq``. The
   coefficients leave on the coefficient port, and stay in place for the
   next estimation of the same chain.
5. To switch chains, read the 3 x TAPS coefficients through ``COEF_I`` and
   ``COEF_Q``, save them, and write the next chain's set while the block is
   idle.

Power
-----

The static IR-drop limit of 3% per rail is the block's own share. The SoC
top adds its own drop, so the two levels' shares must add up to the SoC's
budget. The block's supply pins are on M9. For the drop analysis each
256x64 macro counts 1.2 mW and each 256x32 macro 0.7 mW when active.
