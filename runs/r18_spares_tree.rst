Spare cells and the clock tree, tree only
=========================================

R18 places release 1.1 with its spare cells (``make place``, 8 threads)
and builds the clock tree on that placement alone (``make cts``), in five
variants of the tree script, two of them side by side. The placement took
15 minutes (global placement 7.8, repair 3.2, detailed placement 3.4), and
every tree about 28 minutes. The clean checkout of run R19 gave the same
placed database, byte for byte.

Placement
---------

``flow/spares.tcl`` ran after global placement::

    spare group 0: channel, est branch, 16 cells at (20.74, 20.79) um
    spare group 36: grid, aon branch, 16 cells at (98.82, 94.50) um
    spare group 48: grid, pclk branch, 16 cells at (106.70, 132.84) um
    spare cells: 54 groups, 10 in 9 channels, 864 cells, 108 flops
    scan flops: 7207 on clk, 208 on pclk

The scan flops are those of release 1.0, so no spare joined a chain. The
first attempt stopped in the hook, because the flow erases
``MACRO_ROWS_HALO_X`` after the floorplan. The free area is now taken from
the rows, which already leave out the macros' halos.

=============================================  ==============================
Check on the placed database                   Result
=============================================  ==============================
Floorplan check                                passed, chains of 1,029 to
                                               1,030 flops, "108 spare
                                               flops in none"
``signoff run --early``                        5 checks passed
Spare report                                   passed: 54 groups, 10 in the
                                               9 channels, flops 100 on
                                               ``est``, 4 always-on, 4 on
                                               ``pclk``, largest distance
                                               21.61 um (``_101927_`` to
                                               group 5)
Spare report, one channel's group removed      failed, as it must
Floorplan check, a spare spliced into chain 3  failed, as it must
=============================================  ==============================

Clock tree variants
-------------------

Skew is over every flop and SRAM clock pin at SS on the tree's own
estimate (M5 wires, placement parasitics), before the port-register and
trunk pads and after them. Slew is the worst at the loads of a tree net,
read on the final tree database with the same estimate. On release 1.0's
tree the same estimate read 51.6 ps on ``clock_mem_centre`` and 54.8 ps on
``clock_mem_west_0``, which routed to 47.9 and 58.8 ps.

==  ===========================================  ===========  =========  ===============  ======================
ID  Tree                                         Skew before  Skew       SRAM lead        Worst ``mem`` net
                                                 padding      after      (ps)             slew (ps)
==  ===========================================  ===========  =========  ===============  ======================
a   halves split by side, ``BUFx16f``; one SRAM  69.9         71.5       24.6 to 37.7     not read
    buffer per pair; spares in regions of their
    own
b   as a, the half level matched toward its      72.4         88.2       25.7 to 36.8     not read
    common delay up to ``BUFx16f``, spares on
    the nearest existing leaf net
c   as a, spares in the leaf groups of the       66.4         68.0       24.3 to 33.2     64.5, ``mem_centre``
    nearest region of their branch (R19's first
    tree)
d   as c, one centre buffer per half (kept)      66.3         68.4       24.3 to 33.2     54.1, ``centre_east``
e   as d, halves split above 45 um               65.4         67.7       24.7 to 37.0     70.1, ``centre_east``
==  ===========================================  ===========  =========  ===============  ======================

In variant a the two channel groups of regions with no ungated ``est``
flop got a leaf, a driver and a region buffer of their own with two
flops on them, and arrived at 256.7 and 259.5 ps against 266 ps for the
next sinks::

    clock branches slow: est r0c0         flop  8     2  259.5  259.5
    clock branches slow: est r3c3         flop  8     2  256.7  256.7

Hanging each spare flop on the nearest existing leaf net of its branch
instead (b) put the channel spares up to 40 um from their leaf, and the
clock report's estimate, which does not take the tree's M5 wires, read
them at up to 410 ps. Variant c gives the spares to the leaf
groups of the nearest region that has ungated flops of their branch.

Matching the half level (b) slowed the lightly loaded halves, and the
latest sinks sit below them: the latest sink moved from 326.6 to 335.2 ps
before padding, and the port-register pads then took the capture
registers to 351.0 ps. The half level keeps a fixed ``BUFx16f``.

The split halves put seven ``BUFx16f`` inputs on ``mem``'s single centre
net in c, which the estimate read at 64.5 ps against 51.6 ps for release
1.0's centre. With one centre buffer per half (d) the two centre nets read
54.1 and 50.9 ps, and the ``mem`` half nets 51.2 ps at most. Splitting
halves above 45 um (e) gained 1 ps of skew and raised the centre nets to
70.1 ps, so d was kept. In d the SRAM leads are all within 20 to 40 ps,
bank 2 at 33.1 and 33.2 ps against 18.3 and 17.5 ps in release 1.0::

    SRAM lead slow: gen_ref_bank[2].u_ref_bank.u_sram_even.u_macro at 281.4 ps, 75 writers at 314.4 ps mean, lead 33.1 ps
    SRAM lead slow: gen_ref_bank[2].u_ref_bank.u_sram_odd.u_macro at 281.3 ps, 75 writers at 314.5 ps mean, lead 33.2 ps
    SRAM lead slow: 24.3 to 33.2 ps

Open
----

The skew before padding is 66.3 ps, 10 ps more than release 1.0's 56.4 ps
on its own placement, and release 1.0 routed to 67.0 ps from there. The
earliest sinks are the single always-on flops of regions r1c2 and r1c3
(258.6 ps) and the latest a flop of ``mem`` region r2c1 (325.0 ps). Only
the routed run tells whether the skew stays under 80 ps. The ``mem`` half
nets read 51.2 ps on the estimate, and release 1.0's half net routed 7%
above its estimate, so the ECO's slew step may still take one of them to
``BUFx24``.
