Sign-off with the scripted clock tree
=====================================

R14 is ``make signoff`` on a clean checkout of commit ``a604077``, on 8
threads, the first full run with the scripted clock tree of R13, the hold
ECO stage and the slew check at every tree pin. R15 is ``make signoff``
carried on from R14's routed database with the ECO of commit
``44a9250``, after R14's slew check failed at SS. Its checkout moved to
``b023b1c`` before sign-off, so that sign-off read an empty
``signoff/pending`` and the power and target scripts ran with their
fixes.

R14
---

Synthesis, floorplan and placement gave the same database as R10's: the
tree log repeats R13's tree-only run line for line::

    clock tree: 20 SRAM gates ICGx8DC_ASAP7_75t_SL beside their macros
    clock tree: 37 clock gates ICGx4_ASAP7_75t_SL, 24 clones
    clock tree: 785 cells; drivers by number of leaf buffers: 1 29 2 23 3 21 4 20 5 29 6 26
    clock tree: built by flow/clock_tree.tcl, builder not run
    trunk padding: 1 pads, latest sink 339.9 ps at slow, target 350 ps
    clock tree slow: insertion 340.8 ps, skew over flops and SRAMs 62.7 ps, port registers 317.7 to 338.3 ps (mean 332.4, spread -14.7/+5.9)

Timing repair after the tree added 1,498 hold buffers, against 2,568 in
R10. Global routing ended with no overflow and a worst setup slack of
+0.85 ps on the flow's estimate, and detailed routing took 35 minutes to
0 markers. On sign-off's parasitics the routed database had +28.3 ps of
setup at SS and three hold misses at FF, all on scan inputs (``SI``)::

    eco routed: hold at fast, worst slack -2.74 ps, 3 endpoints failing
      u_capture.obs_data_in[27]$_DFF_P_/SI -2.74
      gen_lane[2].u_lane.update_i[22]$_DFF_P_/SI -2.47
      u_decim.gen_slice[2].base_q[5]$_SDFF_PP0_/SI -0.11
    eco: 121 cells added, 0 resized
    eco routed_again: hold at fast, worst slack 6.16 ps, 0 endpoints failing
    eco: 1700 hold buffers in the design, 1.15% of standard-cell area; 121 cells added here, 1703 s

The SRAM write-data misses of R10 are gone, because the SRAM clock pins
now lead their writers instead of trailing them by 53 to 103 ps.

``signoff run`` on the ECO's database passed 26 checks. ``slack`` and
``clocks`` failed only on their ``signoff/pending`` rows, under which
nothing failed any more, and ``record`` passed against R10's figures. The
project's clock report passed every clock target on the routed database.
The slew check at every tree pin failed at SS::

    clock tree slew SS func: 9031 pins on clk and pclk, worst 64.0 ps at clock_gate0_leaf0/A (buffer BUFx4_ASAP7_75t_SL, net clock_gate0_0_net), 9 over 60 ps
    clock tree slew TT func: 9031 pins on clk and pclk, worst 55.9 ps at clock_mem_r1c0_sram_pad0/A (buffer BUFx2_ASAP7_75t_R, net clock_mem_west_0_net), 0 over 60 ps

The nine pins sit on two nets, each driven by an ``ICGx2`` LVT gate that
the stage sizing had chosen to slow a lightly loaded branch. The sizing
held every tree pin under 55 ps on the placement's estimate of M5 wires
(48.7 ps at most), and these two routed nets came out slower than that
estimate. Sign-off's own ``clocks`` check reads slew at TT only, where
these pins were at 42.4 ps.

R15
---

The ECO stage now reads the slew of every routed clock net first, and
upsizes the driver of each net over the tree's 55 ps build slew at SS by
one size of its own threshold, ahead of the hold repair::

    eco routed: clock-net slew at most 64.0 ps, driven by _145728_ (ICGx2_ASAP7_75t_L)
    eco clock: _145728_ ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock: clock_gate2_clone1 ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock: clock_mem_west_0 (BUFx24_ASAP7_75t_SL) has no larger size
    eco clock: _145702_ ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock pass 0: clock-net slew at most 58.8 ps, driven by clock_mem_west_0 (BUFx24_ASAP7_75t_SL)

The ``mem`` branch's west distribution net stays at 58.8 ps, inside the
limit, because its driver is already the largest buffer.

After the repair and a fresh extraction::

    eco: 122 cells added, 3 resized
    eco routed_again: hold at fast, worst slack 6.16 ps, 0 endpoints failing
    eco routed_again: setup at slow, worst slack 28.34 ps, 0 endpoints failing
    eco routed_again: clock-net slew at most 58.8 ps, driven by clock_mem_west_0 (BUFx24_ASAP7_75t_SL)
    eco: 1701 hold buffers in the design, 1.15% of standard-cell area; 122 cells added here, 1664 s

``signoff run`` passed every check::

    SIGNOFF PASS dpd_est: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the run's own checkout, which has no copy of
the specification's limits beside it. ``signoff run --record`` on the same
database from the project's checkout compared the lock, passed the same
28 checks and wrote ``runs/signoff.csv``. A run with ``--release``
after it applied the release bars and compared the new record::

    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift (16,488 checks through 8 chains), the four-state
simulation, the clock report, the slew check, the target checks, the power script and the hand-off views with
their read-back at SS, TT and FF all passed, and ``make signoff`` ended
with "every step passed". The main figures are below.

==================================  ==============  ==============  ==============
Figure                              R10             R14             R15
==================================  ==============  ==============  ==============
Setup slack, ``func`` SS            +18.4 ps        +28.3 ps        +28.3 ps
Hold slack, FF                      -2.8 ps         +6.2 ps         +6.2 ps
Clock-pin slew at TT (sign-off)     147.1 ps        36.1 ps         36.1 ps
Tree-pin slew at SS (own check)     --              64.0 ps         58.8 ps
Clock skew at SS                    145.9 ps        67.7 ps         67.0 ps
Latest sink at SS                   473.5 ps        346.9 ps        346.3 ps
West port registers at SS           332.6-385.6 ps  322.4-345.0 ps  322.4-345.0 ps
Port registers from their mean, SS  31.2 ps         14.7 ps         14.7 ps
Hold buffers (area share)           2,568 (1.71%)   1,700 (1.15%)   1,701 (1.15%)
SLVT cells                          43 (0.05%)      641 (0.78%)     641 (0.78%)
Idle power / full load              5.45%           5.48%           5.48%
Power at SS (workload)              49.2 mW         49.0 mW         49.0 mW
Static IR drop, worse rail          0.82%           1.10%           1.10%
Cells placed                        82,749          81,814          81,815
Router markers                      0               0               0
==================================  ==============  ==============  ==============

R14's idle figure comes from the power script of ``b023b1c`` run on R14's
ECO database, since the script of ``a604077`` stopped in its Verilator
build (see below). The drop rose from 0.82 to 1.10%, and its worst points now
sit beside buffers of the scripted tree (``clock_est_q10_0`` on ``VSS``,
``clock_mem_r0c1`` on ``VDD``), which are larger than the builder's and
SLVT.

Script failures in R14
----------------------

Besides the slew check, two of R14's own scripts failed for faults of
their own, fixed in ``b023b1c`` before R15 ran them:

* The power script passed the bench's shared ``dpd_est`` instance
  (``tb/dpd_est_dut.svh``) to Verilator as a source file, where it is an
  include file, and the build stopped on its first line. This had been so
  since R12. It now reaches the file through ``-I.``.
* The hold-buffer check required no more ``hold*`` cells in the database
  than the resizer's ``RSZ-0032`` lines report. In the ECO the resizer
  reported 75 and added 121, so the check failed on a count, not on the
  share (1.15%). It now holds every ``hold*`` cell to a buffer instead.

What was not run
----------------

R15 reused R14's stages up to the final report of the routed database,
copied with their build digests. The commits after ``a604077`` change
only the ECO stage, ``signoff/pending``, the power and target scripts and
documents, so the digests matched and ``make`` started at the ECO. This
is not a clean checkout of one commit, although each stage's inputs were
equal, and release 1.0 still needs one. R14's own scripts ran on its ECO
database, and only the figures above are kept from them.
