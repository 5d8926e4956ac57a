Hold ECO on R10's routed database
=================================

R10 missed hold at FF by 2.8 ps on write data into the SRAMs of reference
bank 2, whose clock ended 53 to 103 ps behind the flops that write it.
The cause lies in the tree, and the scripted tree of R13 takes it away,
but some hold can remain on any routed database. This trial ran the ECO
stage of commit ``3f76262`` (``flow/eco_hold.tcl``) once on R10's routed
database, with sign-off's SS and FF parasitics of that database, to see
that the stage repairs, routes and extracts cleanly before a full run
relies on it.

Result
------

=================================  ==============  ===============
Figure                             Routed (R10)    After the ECO
=================================  ==============  ===============
Hold at FF, worst                  -2.85 ps        +3.54 ps
Hold endpoints failing             3               0
Setup at SS, worst                 +18.4 ps        +18.49 ps
Cells added                        --              171
Hold buffers, share of cell area   1.71%           1.82%
Router markers                     --              0
Antenna violations                 --              0
Run time                           --              3,338 s
=================================  ==============  ===============

The routed column is R10's sign-off, and the hold-buffer share R10's
target check. The figures after the ECO come from the script's own extraction of the
new routing, with the rules that sign-off uses. The repair aims at the
ECO's hold margin of 10 ps, and the fresh routing gave back 6.5 ps of it,
so the margin is needed. Most of the hour is detailed routing, which
passes over the whole block even for 171 new cells.

What was not run
----------------

Sign-off was not run on the trial's database, and its views were not
written. The trial's log was not kept, so the figures above are the ones
the script printed, and the per-endpoint lists are not repeated here. The
stage runs again, with its full report, in every ``make signoff``.
