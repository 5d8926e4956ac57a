Release 1.3 run
===============

Release 1.3 masks ``coef_valid`` with the core reset (commit ``3ac42f2``)
and times ``scan_en`` in the ``shift`` mode, so the layout is built again
from synthesis. R23 was the first layout of the new RTL, R24 the release
run.

R23
---

R23 is ``make eco`` on a clean checkout of ``3ac42f2``, on 8 threads.
While it placed, ``signoff run --early`` on its placed database with the
first ``shift`` constraints, where ``scan_en`` was referenced to both
clocks and its launch by one clock at the other's flops was a false path,
failed two checks::

    FAIL  constrained  18 of 19 items passed, 92 s
            fail crossings/shift: clk to pclk: no bound on the paths to _144556_/SE, _144557_/SE and 208 more; pclk to clk: no bound on the paths to _144519_/SE, _144520_/SE and 7265 more
    FAIL  exceptions   2 of 3 items passed, 92 s
            fail paths: 2 of 10 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:8, set_false_path at constraints/shift.sdc:9

A 941 ps bound cannot hold a port whose budget is 4.0 ns, so a false path
was the only exception left, and sign-off takes it as an unbounded
crossing. The tester drives both clocks from one waveform in scan shift,
so ``pclk`` became a clock generated from ``clk`` in ``shift``, and the
crossing bounds there start at the registers of each clock and leave the
port out. The early checks and the crossings check then passed on the
same placed database, the latter after the two reset-pin crossings were
listed for ``shift`` as well. These changes left the functional SDC as it
was, so R24 repeated R23's databases.

R23 routed with 0 overflow and 0 markers. Its ECO, the scripts of
release 1.1, ended::

    eco routed_again: hold at fast, worst slack 6.32 ps, 0 endpoints failing
    eco routed_again: setup at slow, worst slack 5.09 ps, 0 endpoints failing
    eco routed_again: clock-net slew at most 60.7 ps, driven by clock_mem_east_3 (BUFx24_ASAP7_75t_SL)

and the clock report on its database failed two targets::

    clock skew at SS: 82.9 ps over 7311 flops (286.2 to 353.1 ps) and 20 SRAM clock pins (270.2 to 307.6 ps), limit 80 ps FAIL
    insertion delay at SS: latest sink 353.1 ps, limit 350 ps FAIL

The latest sinks are the observation port registers of ``u_capture`` on
the ``cap`` branch. Their leaf driver stands behind two RVT ``BUFx2``
port pads, which the tree added to lift the port registers to their
floor, and the routed branch arrived 12 ps later than the tree's
estimate of 340.9 ps. The slew miss is on the net of
``clock_mem_east_3``, a half driver already at ``BUFx24``: 92 um of wire,
42.6 um of it on M5, to an SRAM pad buffer in the south-east corner.

The ECO therefore gained two steps (*Verification*, section "Hold and
setup ECO"). A padding cell on the clock path of a sink later than 350 ps
moves to a faster threshold flavour, and every clock net that the ECO
routes goes on M6 and M7, whose resistance is lower than that of M5. A
first version routed the net at twice the width and spacing instead, and
its router stopped at three ``Rect Only`` markers on M5 that it could not
clear.

R24
---

R24 is ``make eco`` on a clean checkout of ``2c941c0``, whose flow inputs
differ from R23's only in the text of ``constraints/dpd_est.sdc``. Its
synthesis, floorplan, placement, tree and routed databases equal R23's
byte for byte. The checkout was then moved to ``bc0f6e9`` for the ECO
and the views, and to ``40b5c43`` for ``make signoff``, which reused
every stage by its digest. No flow input changed after ``bc0f6e9``. The
ECO ended::

    eco insertion pass 0: latest sink 353.2 ps, 2 padding cells on late paths
    eco insertion: clock_cap_r0c3_driver0_port_pad1 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
    eco insertion: clock_cap_r0c3_driver0_port_pad0 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
    eco insertion pass 1: latest sink 345.2 ps, 0 padding cells on late paths
    eco routed_again: hold at fast, worst slack 7.15 ps, 0 endpoints failing
    eco routed_again: setup at slow, worst slack 5.12 ps, 0 endpoints failing
    eco routed_again: clock-net slew at most 52.2 ps, driven by clock_gate15_clone2 (ICGx2_ASAP7_75t_L)
    eco: 1689 hold buffers in the design, 1.13% of standard-cell area; 102 cells added here, 1078 s

The LEF built from it equals release 1.1's byte for byte. The Liberty
files differ, and were committed from R24's views before
``signoff run --record`` on its ECO database renewed
``runs/signoff.csv``::

    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` at ``40b5c43`` then ran the command and the project's
scripts on the same database, with the locked limits beside the
checkout, and ended with "every step passed"::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dpd_est: 30 passed; not applicable: frozen, antenna, levels, faults

==============================  ================================================
Script                          Result
==============================  ================================================
Clock report                    skew 74.8 ps, latest sink 345.1 ps, west port
                                registers 328.4 to 343.7 ps, every target at
                                SS, TT and FF
Slew at every tree pin          9,329 pins, at most 52.2 ps at SS, 44.8 at TT,
                                45.4 at FF, 0 over 60 ps
Spare report                    54 groups, 21.79 um at most
Target checks                   hold buffers 1.14%, SLVT 0.85% by count,
                                utilization 52.50% at floorplan
Scan shift, final netlist       16,488 checks through 8 chains, 0 errors
Four-state, final netlist       1,138 checks, 0 errors
Power windows                   idle 1.383 of 24.590 mW, 5.63%
Views                           written, and read back at SS, TT and FF
==============================  ================================================

The mutant draw left the two control survivors of earlier runs, 91 and
108.

``signoff run --release`` on the same database, from the project's
checkout, then applied the release bars and compared the record::

    SIGNOFF PASS dpd_est: 30 passed; not applicable: frozen, antenna, levels, faults

After the release, the ECO's walk up the clock path was replaced by
``cells_above`` of ``flow/cts_clock.tcl``, which the tree already had, and
its two loops over a clock cell's output pins by ``clock_output`` of the
same file. The ECO was run again after each change on R24's routed
database, on 8 threads, and each time wrote a ``6_1_fill.odb`` equal to
R24's byte for byte.

A clean clone of ``776aa19`` passed ``.ci/run`` with an empty HOME in 27
minutes, beside that run.

==============================  ==================  ==================
Figure                          R21 (release 1.1)   R24 (release 1.3)
==============================  ==================  ==================
Setup at SS, ``func``           +18.5 ps            +5.1 ps
Setup at SS, ``shift``          +490.6 ps           +4.8 ps
Hold at FF                      +2.2 ps             +6.1 ps
Skew at SS (clock report)       76.9 ps             74.8 ps
Latest sink at SS               344.0 ps            345.1 ps
Hold buffers                    1,893, 1.28%        1,689, 1.14%
Cell area                       10,899.1 um2        10,872.0 um2
Static IR drop                  1.08%               1.19% on ``VDD``
==============================  ==================  ==================

Worst paths
-----------

``scripts/worst_paths.py`` reads sign-off's timing reports of R24. The
five worst setup paths at SS and hold paths at FF of each mode, with the
logic depth between the two ends::

    func, setup at SS
      slack (ps)  depth  group          start -> end
             5.1     13  clk            u_decim.add_order3$_DFF_P_ -> u_decim.gen_slice[2].multiplicand[0][11]$_DFF_P_
            11.4     12  clk            u_decim.add_order3$_DFF_P_ -> u_decim.gen_slice[2].multiplicand[0][12]$_DFF_P_
            16.7     16  clk            u_decim.gen_slice[1].a_carry_i[10]$_DFF_P_ -> u_decim.gen_slice[1].base_i[28]$_SDFF_PP0_
            20.6     18  clk            u_decim.gen_slice[1].a_sum_i[6]$_DFF_P_ -> u_decim.gen_slice[1].base_i[27]$_SDFF_PP0_
            21.3     20  clk            gen_lane[0].u_lane.s3_order[0]$_DFF_P_ -> gen_lane[1].coef[13]$_SDFFE_PN0P_
    func, hold at FF
      slack (ps)  depth  group          start -> end
             7.2      0  clk            coef_read_data[7]$_DFF_P_ -> u_decim.gen_slice[2].base_i[27]$_SDFF_PP0_
             7.6      5  clk            ref_data[4] -> u_capture.ref_data_in[4]$_DFF_P_
             7.7      5  clk            ref_data[2] -> u_capture.ref_data_in[2]$_DFF_P_
             7.8      5  clk            obs_data[28] -> u_capture.obs_data_in[28]$_DFF_P_
             8.1      5  clk            ref_data[0] -> u_capture.ref_data_in[0]$_DFF_P_
    shift, setup at SS
      slack (ps)  depth  group          start -> end
             4.8     49  clk            scan_en -> scan_out[6]
           126.7     45  clk            scan_en -> scan_out[2]
           509.8      5  path delay     u_apb_regs.u_sync_core_reset.d[0]$_DFF_P_ -> u_apb_regs.u_sync_core_reset.stage1[0]$_DFF_P_
           513.6      3  path delay     request_operand[5]$_DFF_P_ -> cfg_mu[3]$_SDFFE_PN0P_
           515.7      3  path delay     request_operand[4]$_DFF_P_ -> cfg_mu[2]$_SDFFE_PN0P_
    shift, hold at FF
      slack (ps)  depth  group          start -> end
             6.1      2  clk            scan_in[6] -> gen_lane[2].coef[60]$_SDFFE_PN0P_
             7.0      3  clk            scan_in[2] -> u_decim.full1_i[116]$_DFF_P_
             7.2      0  clk            coef_read_data[7]$_DFF_P_ -> u_decim.gen_slice[2].base_i[27]$_SDFF_PP0_
             7.6      5  clk            ref_data[4] -> u_capture.ref_data_in[4]$_DFF_P_
             7.7      5  clk            ref_data[2] -> u_capture.ref_data_in[2]$_DFF_P_

Setup in ``func`` is bound by the decimator's order-3 select register
into slice 2's multiplicand, +5.1 ps over 13 levels. In ``shift`` the
worst setup path is now ``scan_en`` itself: from the port, with its
4.0 ns budget, through the buffer chain that repair built on the
``scan_en`` net, 49 cells deep, to the AND gate of ``scan_out[6]`` and
its 4.0 ns output budget, +4.8 ps. The crossings follow with over 500 ps.
Hold at FF is bound in ``shift`` by scan inputs into the first flops of
chains 6 and 2, and in ``func`` by a hop from ``coef_read_data`` into a
decimator register and by the reference and observation inputs.

Not checked
-----------

R24's own ``make signoff`` reused the ECO database and the views of its
``make views``, built in the same checkout. No run was made of
``make signoff`` on a single commit from synthesis to the end.
