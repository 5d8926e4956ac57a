Abstract in a small top
=======================

R17 writes the abstract of release 1.1 from R16's ECO database with the
new ``abstract`` view of ``flow/views.tcl``, reads it back at SS, and
routes it in a small top (``flow/abstract_top.tcl``, ``make
abstract-top``). Every routing layer from M1 to M9 is now obstructed over
the outline except a cut-out around each pin. The top places the block in
the middle of a die 25.92 um larger on each side, a multiple of the kit's
track period, and gives each of the 239 signal pins a port on the die
edge that faces it, on the pin's layer. It routes on M2 to M7 with
``global_route`` and ``detailed_route`` on 4 threads.

Cut-out of one pitch
--------------------

With a cut-out of one routing pitch (48 nm on M4 and M5), pin access
stopped at the first pin::

    [ERROR DRT-0073] No access point for u_block/clk (dpd_est).

The obstruction is wide metal to the router, and the kit asks 72 nm
between a wide shape and any wire on M4 and M5 (the layers' spacing
table). A top wire on the pin's track is only 48 nm from the obstruction
inside such a cut-out. At 71 nm the same error came back, and at 72 nm
every pin had access. The writer now takes the larger of one pitch and
the layer's spacing beside a wide shape: 36 nm on M1 to M3, 72 nm on M4
to M7 and 1 um on M8 and M9, where only the supply stripes have pins.
``scripts/read_views.tcl`` derives the cut-out the same way.

Route
-----

Pin access found a planar access point on every pin, and none through a
via, since every layer next to a pin layer is obstructed::

    #macroGenAp            = 820
    #macroValidPlanarAp    = 820
    #macroValidViaAp       = 0
    #macroNoAp             = 0

Global routing ended with no overflow and 6207 um of wire. Detailed
routing laid one straight wire per net on the pin's layer and ended with
no marker::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M4 = 2654 um.
    Total wire length on LAYER M5 = 3507 um.
    Total number of vias = 0.
    abstract top: 239 signal nets, 0 not wired from port to pin, 0 router markers
    ABSTRACT TOP PASS

The run took 31 s, 24 s of it in detailed routing, and a second run
wrote the same DEF. R16's abstract, whose obstructions cover the pins and stop
at M7, also routed to 0 markers in this top. The top therefore shows that
the cut-outs give access, but it does not tell the two abstracts apart.
The read-back does.

============================  ==================  ==========================  =========
Abstract                      Cut-out, M4 and M5  Small top                   Read-back
============================  ==================  ==========================  =========
Release 1.0 (R16's views)     none                0 markers, 239 of 239 pins  fail
One pitch                     48 nm               DRT-0073 at ``clk``         --
Trial at 71 nm                71 nm               DRT-0073 at ``clk``         --
Release 1.1, wide-shape rule  72 nm               0 markers, 239 of 239 pins  pass
============================  ==================  ==========================  =========

Read-back
---------

The read-back at SS passed on the new abstract with R16's other views
(``READ VIEWS PASS``, 138 s), with every layer covered::

    read views: obstructions: M1, M2, M3, M4, M5, M6, M7, M8, M9 covered outside the cut-outs around 241 pins

On R16's own views it failed on the abstract alone, which obstructs the
pins and leaves M8 and most of M9 open (154 s)::

    read views: FAIL M4 is obstructed on pins or their cut-outs on 4.568 um2, first (0.000, 42.936) to (0.264, 43.104) um
    read views: FAIL M5 is obstructed on pins or their cut-outs on 6.032 um2, first (198.696, 0.000) to (198.864, 0.264) um
    read views: FAIL M8 is neither pin nor obstruction outside the pin cut-outs on 43686.812 um2, first (0.000, 0.000) to (264.384, 165.240) um
    read views: FAIL M9 is neither pin nor obstruction outside the pin cut-outs on 28917.000 um2, first (0.000, 0.000) to (2.200, 165.240) um
    read views: 4 failures at SS

The bad input ``tests/cases/views_no_m8_obstruction.tcl``, the new
abstract without its M8 obstruction, failed on that alone (107 s)::

    read views: FAIL M8 is neither pin nor obstruction outside the pin cut-outs on 43686.812 um2, first (0.000, 0.000) to (264.384, 165.240) um
    read views: 1 failures at SS
    READ VIEWS FAIL

Not checked
-----------

The abstract was written from release 1.0's database, since no release
1.1 database was built in this run, and only the abstract view was
written again. The top routes only straight wires from facing ports, so
it shows access on the pin's layer and track and nothing about a route
that turns into a pin. No top grid was connected to the M9 pins, so the
1 um cut-out beside them was not exercised, and no DRC deck was run on
the top. The cut-outs are drawn from the pins alone. An abstract of the
block's real shapes (``write_abstract_lef -bloat_factor 0``) has metal
within 72 nm of 36 M4 and 10 M5 pins, beside them or past their inner
end, besides the wire that leaves each pin inward. Among it are M5 shapes
120 nm wide that run the height of the block and end 56 nm inward of a
south pin. A second top wire cannot fit in the cut-out beside a pin, but
which of those shapes belong to another net was not traced.
