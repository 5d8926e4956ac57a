Reading back the hand-off views of R10
======================================

``scripts/read_views.tcl`` ran once per corner on the views that R10's
``make signoff`` wrote, with R10's ``6_final.odb`` and the view's SPEF of
the corner, on 4 threads. The view SPEF and sign-off's SPEF of each corner
are the same file apart from the date line, and the three corners' files
are the same too, because the kit has one extraction corner. Each corner
took about 100 s, nearly all of it in the flat session.

Every corner failed on the abstract alone:

.. code-block:: text

    read views: FAIL supply pin VSS has shapes on M1, M2, M5, M6, M8, M9, not on M9 alone
    read views: FAIL supply pin VSS has 13 shapes reaching outside the outline
    read views: FAIL supply pin VDD has shapes on M1, M2, M6, M8, M9, not on M9 alone
    read views: FAIL supply pin VDD has 12 shapes reaching outside the outline
    read views: FAIL obstructions on M8, M9, outside M1 to M7
    read views: FAIL obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9 reach outside the outline
    read views: obstructions also on the non-routing layers LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
    read views: west edge: 103 pins, 43.020 to 122.220 um
    read views: GDS: 16 fakeram_256x64, references without layout
    read views: model against layout: 2.30 ps apart at most over every bit and edge
    read views: 6 failures at SS
    READ VIEWS FAIL

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer
with one box, the bounding box of the block's shapes, so the grid's M8 and
M9 are obstructed, and the box overhangs the die by 9 nm at the south edge
and 23 nm at the north edge. The supply pins take every grid shape that
touches the die edge, which adds the M1 and M2 rail ends and the M6 and M8
strap ends at the west and east edges, and the M5 strap ends of ``VSS`` at
the north and south edges. ``flow/views.tcl`` now rewrites the writer's
LEF: the supply pins keep their M9 stripes and the obstructions the layers
M1 to M7, both clipped to the outline, and the implant layers are dropped.
Written again from R10's database, the abstract passes the read-back at SS
(``READ VIEWS PASS``) and equals a copy edited by hand.

Everything else read back clean. The outline is 264.384 x 165.240 um, every
signal pin is on its edge, layer and span, and the 103 west pins follow
the actuator's order and the positions of ``west_pins.txt``. The clock
report has every SRAM, gated-branch and port-register row at the three
corners. The GDS has the one top cell ``dpd_est`` and places the 20 SRAMs
as cells without layout. The SPEF annotates every driver that has a load.
The 193 drivers without parasitics drive no load: 182 dummy loads of the
tree builder, the ten unread ``pwdata`` and ``paddr`` bits, and
``clkbuf_leaf_7_clk_mem``, a leaf buffer of the tree whose output net is
empty.

Model against layout
--------------------

At the model's own conditions (the functional view SDC without driving
cells, derates or port delays, with no setup uncertainty), the worst
figure of each port group, setup for inputs and clock to output at 4 fF
for outputs, in ps from the clock pin:

============  ===============  ===============  ===============
Port          SS model, flat   TT model, flat   FF model, flat
============  ===============  ===============  ===============
ref_valid     -182.2, -182.2   -151.6, -151.6   -137.1, -137.1
ref_data      -84.2, -84.2     -96.4, -96.4     -96.5, -96.5
obs_valid     -177.3, -177.3   -153.9, -153.9   -141.3, -141.3
obs_data      -127.1, -127.1   -122.9, -122.9   -112.5, -112.5
coef_ready    28.7, 28.7       -2.5, -2.5       -18.6, -18.6
coef_valid    557.7, 557.9     406.0, 406.2     320.8, 321.0
coef_data     543.9, 545.2     395.0, 396.3     311.4, 312.7
clock tree    283.2-435.7,     214.4-329.0,     176.3-269.7,
              same             same             same
============  ===============  ===============  ===============

Bit by bit the inputs agree within 0.001 ps at every corner. The outputs
agree within 2.3 ps at SS and 2.0 ps at TT and FF, the worst being
``coef_data[33]`` (511.3 ps in the model, 513.6 ps in the layout at SS).
The model evaluates an output's arc at the top's load and drops the
block's own wire from the output buffer to the pin, so it is a little fast
there. The check allows 1 ps on inputs and 3 ps on outputs.

Under ``constraints/func.sdc``, with the port budgets counted from the
clock pin, the worst setup slack of each group in ps:

============  ======================  ======================  ======================
Port          SS model, flat          TT model, flat          FF model, flat
============  ======================  ======================  ======================
ref_valid     725.5, 706.1            693.4, 678.7            678.0, 666.1
ref_data      628.1, 601.7            638.6, 619.1            637.6, 622.4
obs_valid     581.4, 557.1            556.2, 537.7            542.6, 527.9
obs_data      530.5, 504.1            524.8, 505.5            513.3, 498.3
coef_ready    465.5, 432.3            495.0, 470.3            509.8, 490.3
coef_valid    -106.7, -113.8          55.3, 51.0              146.4, 143.4
coef_data     -92.2, -100.5           66.9, 61.4              156.2, 152.1
============  ======================  ======================  ======================

The layout is 12 to 33 ps worse on the inputs and 3 to 8 ps worse on the
outputs. The model carries no OCV, because the writer sets the derates
aside, while the flat analysis derates every cell and net of the data and
clock paths by 5%. The driving cell also differs a little on the
inputs, since in the model's wrapper it drives a lumped pin capacitance
instead of the block's input net. The negative output slacks at SS are those of a budget
counted from the clock pin. Counted from the mean clock arrival, as
sign-off counts it, the flat layout has 230.6 ps on ``ref_data``, 133.0 ps
on ``obs_data``, 61.2 ps on ``coef_ready`` and 270.6 ps on ``coef_data``
at SS. The reference register arrives 371.1 ps (SS), 282.6 ps (TT) and
233.1 ps (FF) after the clock pin, late with OCV.

With an ideal clock OpenSTA takes the model's clock tree path out of its
arcs (a setup check of ``ref_data[63]`` at SS moved from -142.6 ps to
+140.6 ps, and ``coef_data[35]`` from 495.3 ps to 59.6 ps), so the model
is only right under a propagated clock.

Failing case
------------

``tests/cases/views_west_pin_moved.tcl`` copies the views with
``ref_data[40]`` moved 1.536 um north in the abstract. The read-back at SS
adds two failures to the six above:

.. code-block:: text

    read views: FAIL the abstract's west pins leave the order of west_pins.txt at entry 63: ref_data[39], expected ref_data[40]
    read views: FAIL pin ref_data[40] is at y 92.700 um in the abstract, 91.164 um in west_pins.txt
    read views: 8 failures at SS

Not checked
-----------

The hold arcs of the models and their APB, scan and reset arcs were not
compared, and no ``shift`` model exists. The flat session reads the kit's
libraries, while sign-off reads its own copies of the sequential
libraries, so its slacks can differ a little from sign-off's. The
abstract was not placed in a top or abutted to the actuator. The GDS was
checked for its top cell and SRAM references only. ``clock_report.txt``
has no row for the mean arrival that the budgets count from and no early
arrivals for hold at FF. The figures above are taken from sign-off for
the mean.
