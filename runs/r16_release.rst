Release run
===========

R16 is ``make signoff`` on a clean checkout of commit ``0f2e19f``, on 8
threads, with ``build/`` empty at the start. It is the run of release
1.0. Every stage from synthesis to the GDS, the ECO, sign-off, the
project's scripts and the hand-off views ran in this one checkout. It
took 4.2 hours.

Flow
----

Up to the routed database R16 repeats R14, whose stage inputs are the
same. The tree log matches R14's line for line::

    clock tree: 785 cells; drivers by number of leaf buffers: 1 29 2 23 3 21 4 20 5 29 6 26
    clock tree: built by flow/clock_tree.tcl, builder not run
    trunk padding: 1 pads, latest sink 339.9 ps at slow, target 350 ps
    clock tree slow: insertion 340.8 ps, skew over flops and SRAMs 62.7 ps, port registers 317.7 to 338.3 ps (mean 332.4, spread -14.7/+5.9)

Global routing ended with no overflow and +0.85 ps of setup on the flow's
estimate. Detailed routing took 34 minutes to 0 markers. The ECO then
did what it did in R15. Its clock-net step is the one-walk version of
``0f2e19f``, and it printed and resized exactly as R15's::

    eco routed: hold at fast, worst slack -2.74 ps, 3 endpoints failing
    eco routed: clock-net slew at most 64.0 ps, driven by _145728_ (ICGx2_ASAP7_75t_L)
    eco clock: _145728_ ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock: clock_gate2_clone1 ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock: clock_mem_west_0 (BUFx24_ASAP7_75t_SL) has no larger size
    eco clock: _145702_ ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco: 122 cells added, 3 resized
    eco routed_again: hold at fast, worst slack 6.16 ps, 0 endpoints failing
    eco routed_again: setup at slow, worst slack 28.34 ps, 0 endpoints failing
    eco routed_again: clock-net slew at most 58.8 ps, driven by clock_mem_west_0 (BUFx24_ASAP7_75t_SL)
    eco: 1701 hold buffers in the design, 1.15% of standard-cell area; 122 cells added here, 1558 s

Sign-off
--------

``signoff run`` in the run's own checkout passed every check::

    SIGNOFF PASS dpd_est: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there, since that checkout has no copy of the
specification's limits beside it. From the project's checkout on R16's
database, ``signoff run --record`` compared the lock, passed the same 28
checks and wrote ``runs/signoff.csv``, whose 18 figures equal R15's. A
run with ``--release`` after it applied the release bars and compared
that record::

    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts all passed, and ``make signoff`` ended with "every
step passed":

==============================  ================================================
Script                          Result
==============================  ================================================
Scan shift, final netlist       16,488 checks through 8 chains, 0 errors
Four-state, final netlist       pass
Clock report                    every clock target at SS, TT and FF
Slew at every tree pin          9,031 pins, 0 over 60 ps at SS, TT and FF
Target checks                   hold buffers, SLVT share, utilization
Power windows                   idle 1.332 of 24.307 mW, 5.48%
Views                           written, and read back at SS, TT and FF
==============================  ================================================

Figures
-------

R16's figures equal R15's, which came from the same stage inputs. Its
final DEF and netlist are byte for byte those of R15, and its clock
report and sign-off figures are the same to the last digit. Only the GDS
differs, in 636 bytes of the times stamped into its library and cell
headers.

==================================  ==============  ==============
Figure                              R15             R16
==================================  ==============  ==============
Setup slack, ``func`` SS            +28.3 ps        +28.3 ps
Hold slack, FF                      +6.2 ps         +6.2 ps
Clock skew at SS                    67.0 ps         67.0 ps
Latest sink at SS                   346.3 ps        346.3 ps
West port registers at SS           322.4-345.0 ps  322.4-345.0 ps
Port registers from their mean, SS  14.7 ps         14.7 ps
Tree-pin slew at SS (own check)     58.8 ps         58.8 ps
Hold buffers (area share)           1,701 (1.15%)   1,701 (1.15%)
SLVT cells                          641 (0.78%)     641 (0.78%)
Idle power / full load              5.48%           5.48%
Power at SS (workload)              49.0 mW         49.0 mW
Static IR drop, worse rail          1.10%           1.10%
Cells placed                        81,815          81,815
Router markers                      0               0
Views, model against layout         2.30 ps         2.30 ps
==================================  ==============  ==============

Open and not run
----------------

The control draw of mutants caught 18 of 20, against a bar of 14. The
reasons no port test can show the two survivors (91 and 108) are in
*Verification*. The items listed under *Not checked* in the integration
notes were not run on R16 either.
