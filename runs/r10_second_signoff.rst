Sign-off with the first round of fixes
======================================

R10 is ``make signoff`` on a clean checkout of commit ``891bced``, on 8
threads, with the changes that R08 asked for: the gap between stacked
observation banks, buffered scan ports, chain 7's ports timed from
``pclk``, the false path from the scan inputs in ``func``, the split of
slow clock nets and the corrected crossings. Detailed routing took 46
minutes and ended with no marker.

``signoff run`` passed 25 checks and failed three:

.. code-block:: text

    FAIL  slack        34 of 36 items passed, 180 s
            fail hold/func/FF: -0.002847 ns (at least 0), gen_ref_bank[0].u_ref_bank.u_sram_even.wdata[62]$_DFF_P_/QN to gen_ref_bank[2].u_ref_bank.u_sram_even.u_macro/wd_in[62]; 2 of 16177 endpoints miss
    FAIL  clocks       14 of 16 items passed, 438 s
            fail slew/func/TT: 147.12 ps (at most 60), cfg_h2[3]$_SDFFE_PN0P_/CLK; 83 of 7415 pins over
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd_est (not signed off): 25 passed; failed: slack, clocks, record

==========================  ==============  ==============
Figure                      R08             R10
==========================  ==============  ==============
Setup slack, ``func`` SS    +2.3 ps         +18.4 ps
Hold slack, FF              -2.2 ps         -2.8 ps
Router markers              2               0
Deck markers (judged)       0               0
Clock-pin slew at TT        117.7 ps        147.1 ps
Power at SS (workload)      49.3 mW         49.2 mW
Static IR drop              0.83%           0.82%
Cells placed                82,713          82,749
Utilization, final          53.9%           54.0%
Hold buffers (area share)   2,333 (1.56%)   2,568 (1.71%)
Idle power / full load      5.97%           5.45%
Clock skew at SS            95.7 ps         145.9 ps
Latest sink at SS           403.0 ps        473.5 ps
==========================  ==============  ==============

The ``routing``, ``sdc``, ``electrical`` and ``crossings`` failures of R08
are gone. The slew failure moved: the four nets that R08 named were cut,
but a delay buffer of the tree builder now drives 80 flops of a small
gated net (``delaynet_84_clk``), and the flow's estimate kept that net
under 60 ps, so the split never saw it. The tree itself came out worse on
the new placement, because the pruning of delay buffers stopped at 12
passes (R11). The hold misses are 2 to 3 endpoints of a few ps on SRAM
write data at FF.

The scan shift simulation (16,488 checks) and the four-state simulation
passed on the final netlist, and the target checks passed. The power
script in this checkout still had the clock-gate model of R08 and failed
to build; the script of commit ``b1a8d43`` ran on R10's database and gave
idle at 5.45% of full load. The hand-off views were written.

``record`` failed because ``runs/signoff.csv`` did not exist yet. A second
full ``signoff run --record`` on the same database wrote it, and ended with
the same 25 passes and the same two failures, ``slack`` and ``clocks``.
With the rows of ``signoff/pending`` in place, ``signoff run --only
slack,clocks,record`` on the same database marks ``slack`` and ``clocks``
OPEN and passes ``record``.
