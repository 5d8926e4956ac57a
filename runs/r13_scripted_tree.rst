Scripted clock tree
===================

R13 is a series of tree-only runs from R10's placement (commit ``891bced``),
with the tree of ``flow/clock_tree.tcl`` in place of the tool's builder.
Each run loads ``3_place.odb``, builds the tree, legalizes it and reads
the arrivals at SS from the flow's estimate (M5 wires), without timing
repair. Each step below was judged on the arrival table by branch and
region and on the slew at every tree pin, and the cause found there set
the next step.

Steps
-----

=========================================  =========  =========  ==========  ===========
Tree                                       Skew (ps)  Latest     Tree pin    SRAM lead
                                                      sink (ps)  slew (ps)   (ps)
=========================================  =========  =========  ==========  ===========
8 regions, buffers at centroids            108.8      288.8      146.0       --
Leaf groups at most 30 um, gates cloned    90.8       280.3      145.5       --
H-tree of 16 regions, fixed centres        65.5       310.7      78.4        0.3 to 19.9
Stages sized to a common stage delay,      56.4       322.1      48.7        17.5 to 33.9
SRAM buffers one level up, padded
Port registers and trunk padded            62.7       340.8      48.7        17.5 to 33.9
=========================================  =========  =========  ==========  ===========

The first cut left leaf buffers whose target fell inside a macro 90 um
from their flops (the point moved out across the macro's far edge), and
region nets up to 170 um long. At 19 ohm per um on M5, a net that long
gives 70 to 85 ps of slew at SS whatever drives it::

    leaf  clock_cap_r0c3_leaf3  BUFx4f_ASAP7_75t_SL  loads 19 hpwl 94.4 slew 146.0
    clock_mem_east  BUFx16f_ASAP7_75t_SL  loads 4 hpwl 169.2 slew 84.0

A target inside a macro now moves out across its nearest edge, leaf groups
span at most 30 um and driver groups 50 um, and the distribution became an
H-tree whose buffers stand at the centres of the halves, quadrants and
16 regions, so that no net reaches further than about 66 um.

With the tree's shape fixed, the spread came from the loads: leaf buffers
with 2 to 20 flops and drivers with 1 to 6 leaves gave stage delays of
13 to 38 ps. Sizing each cell toward the absolute arrival of its level
oscillated, because a resized cell changes its parent's load. Sizing
from the leaves up toward a common stage delay converged in 5 passes, and
the LVT and RVT ``BUFx2`` below the SLVT sizes let the lightly loaded leaves
slow down. A further pass that centred each driver on the mean flop
arrival made the spread wider (253.5 to 323.5 ps) and was dropped.

The SRAM gates hung from the flops' region buffers gave leads of 0 to 20 ps,
because a gate for the 25 fF pin is as slow as a flop's gate and leaf
buffer. One level higher they led by 57 to 70 ps. Each SRAM group's buffer
is now padded with an RVT ``BUFx2`` and sized toward a 30 ps lead on the
registers that write its SRAMs.

Final tree on R10's placement
-----------------------------

::

    clock tree: 20 SRAM gates ICGx8DC_ASAP7_75t_SL beside their macros
    clock tree: 37 clock gates ICGx4_ASAP7_75t_SL, 24 clones
    clock tree: 785 cells; drivers by number of leaf buffers: 1 29 2 23 3 21 4 20 5 29 6 26
    port registers, pass 0: latest sink 322.1 ps, 7 drivers with a port register before 297.1 ps
    trunk padding: 1 pads, latest sink 339.9 ps at slow, target 350 ps
    clock tree slow: flops 278.4 to 340.8 ps (mean 309.0), SRAM clock pins 278.0 to 294.3 ps
    clock tree slow: insertion 340.8 ps, skew over flops and SRAMs 62.7 ps, port registers 317.7 to 338.3 ps (mean 332.4, spread -14.7/+5.9)

=====================================  ==============  ==============
Figure at SS (flow's estimate)         R11 (builder)   R13
=====================================  ==============  ==============
Skew over flops and SRAM clock pins    91.8 ps         62.7 ps
Latest sink                            410.4 ps        340.8 ps
Clock-pin slew, worst                  over 60 ps      48.7 ps
SRAM leads                             -53 to +40 ps   17.5 to 33.9 ps
Root gates                             --              67.6 ps
=====================================  ==============  ==============

Two SRAMs of reference bank 2 lead by 17.5 and 18.3 ps, under the 20 ps
of the window, because their group's buffer reached the end of its sizes.
The port registers' earliest, 317.7 ps, is an observation register; the
window of 320 to 350 ps applies to the west ones. These are estimates on
R10's placement. Nothing here was routed, and the hold that the new tree
costs was not measured.
