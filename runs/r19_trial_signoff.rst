Release 1.1 scripts from a clean checkout
=========================================

R19 is ``make signoff`` from a clean checkout of the release 1.1 scripts,
with an empty build folder, on 8 threads. It started at commit
``17a71c0``. The checkout was brought forward before each stage that the
later commits touched: to ``b32c787`` before the tree, to ``c7c6d05``,
whose tree stage was taken from R18's variant d after its inputs were
found equal (the same placed database, byte for byte, and the same tree
scripts and settings), and to ``b6fe364`` for the ECO. No stage read a
file that changed after the stage ran.

Placement and routing
---------------------

==========================  ============================  ============================
Stage                       R19                           R16, release 1.0
==========================  ============================  ============================
Cells at global route       80,899 (864 spares)           80,813
Global route                overflow 0, 16.9 min          overflow 0, 13.4 min
Detailed route              0 markers, 44.4 min           0 markers, 33.8 min
Routed setup at SS          +17.5 ps                      +28.3 ps
Routed hold at FF           -4.16 ps                      -2.74 ps
Area                        23,703 um2, 54%               23,570 um2, 54%
==========================  ============================  ============================

The routed figures are the flow's final report, before the ECO. The
spares add 864 cells and 116.5 um2. Which paths took the 11 ps of setup
that the routed block lost against release 1.0 was not read.

Clock nets on sign-off's parasitics
-----------------------------------

The ECO stage reads the routed database with sign-off's parasitics and
upsizes the driver of every clock net over the tree's 55 ps build slew at
SS. Two nets of the ``mem`` branch's east side came out far above the
tree's estimate, where every other net of the tree stayed under 42 ps::

    eco routed: clock-net slew at most 67.3 ps, driven by _145728_ (ICGx2_ASAP7_75t_L)
    eco clock: _145728_ ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
    eco clock: clock_mem_centre_east (BUFx24_ASAP7_75t_SL) has no larger size
    eco clock: clock_mem_east_3 BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    eco clock pass 0: clock-net slew at most 65.6 ps, driven by clock_mem_centre_east (BUFx24_ASAP7_75t_SL)

===========================  ========  =========  ==========  =========  ===========
Net at SS                    Loads     Wire C     Wire R      Estimate   Routed
===========================  ========  =========  ==========  =========  ===========
``clock_mem_centre_east``    4         11.4 fF    1,751 ohm   54.1 ps    62.5 ps
``clock_mem_centre_west``    3         10.4 fF    1,159 ohm   50.9 ps    37.3 ps
``clock_mem_east_3``         2         18.3 fF    1,645 ohm   49.7 ps    60.4 ps
``clock_mem_west_1``         2         11.4 fF    1,536 ohm   not read   39.8 ps
===========================  ========  =========  ==========  =========  ===========

The two centre nets have the same length and wire capacitance, but the
east one has half as much resistance again and one more ``BUFx16f`` input,
so its far loads see 25 ps more slew. Why its route is more resistive was
not traced. Upsizing ``clock_mem_east_3`` to ``BUFx24`` raised the centre
net's load, and its slew went from 62.5 to 65.6 ps with no larger driver
left, over the 60 ps limit of the project's slew check.

The first ECO then stopped in legalization::

    [WARNING DPL-0005] Overlap check failed (1).
     clock_mem_east_3 (BUFx24_ASAP7_75t_SL) overlaps _091558_ (NAND2x1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The tree's cells are fixed, so a driver that the ECO takes up a size kept
its place and overlapped its neighbour. The ECO now releases a resized
fixed cell for the legalizer and fixes it again after (``b6fe364``), and
the second ECO legalized both resized cells::

    eco repaired: hold at fast, worst slack 10.01 ps, 0 endpoints failing
    eco repaired: setup at slow, worst slack 17.51 ps, 0 endpoints failing
    eco: 2 resized fixed cells legalized
    eco: 443 nets routed again

The ECO found 225 endpoints short of its 10 ps hold margin, added 220
cells (the resizer's own line counts 4 of them) and routed 443 nets
again. Once the centre net was routed again with its new load, every
clock net read 54.1 ps at most::

    eco routed_again: hold at fast, worst slack 1.34 ps, 0 endpoints failing
    eco routed_again: setup at slow, worst slack 20.37 ps, 0 endpoints failing
    eco routed_again: clock-net slew at most 54.1 ps, driven by _145696_ (ICGx2_ASAP7_75t_R)

The project's checks on the ECO's database
------------------------------------------

The checks below were run by hand on R19's ECO database, beside the
views step of R19's own ``make signoff``, with the same commands and
thread counts as ``make signoff``.

==========================================  ============================  =======
Check                                       R19                           Verdict
==========================================  ============================  =======
Clock-tree slew, every pin, both modes      54.1 ps at SS, 44.6 at TT,    pass
                                            45.7 at FF; 56 of 838 clock
                                            nets at the largest size
Spare report                                54 groups, 10 in the 9        pass
                                            channels, 21.61 um at most
Hold buffers                                1.31% of cell area            pass
SLVT cells                                  0.81% (662 of 82,095)         pass
Core-clock skew at SS                       75.9 ps (flops 279.5 to       pass
                                            350.9, SRAMs 275.1 to 293.3)
Latest sink at SS                           350.9 ps, a spare flop on     fail
                                            ``est``
West-edge port registers at SS              322.4 to 350.5 ps             fail
Port registers from their mean              19.7 ps at SS, 16.8 at TT,    pass
                                            15.3 at FF
==========================================  ============================  =======

The trunk is padded until the latest sink reaches 345 ps on the tree's
estimate, and routing added 6 ps, where release 1.0's routed tree ended at
346.3 ps. The spare flops of the ungated ``est`` leaves arrive up to
350.9 ps and the coefficient port registers up to 350.5 ps, so both the
insertion limit and the west window are missed by under 1 ps. The west
registers already span 28.1 ps of the 30 ps window, so the trunk cannot
simply be padded less.

Views
-----

R19's ``make signoff`` built the views once the ECO ended. The LEF and the
Liberty files start with their generator's line, and are committed in
``handoff/`` with a ``[[rebuilt]]`` entry each, which passed on R19's
views (``signoff run --only rebuilt``). The abstract of release 1.1, read
by ``make abstract-top``, routed a wire to every signal pin of the small
top with no marker::

    #macroNoAp             = 0
    [INFO DRT-0199]   Number of violations = 0.
    abstract top: 239 signal nets, 0 not wired from port to pin, 0 router markers
    ABSTRACT TOP PASS
