Pruning the builder's delay buffers
===================================

R10 is ``make signoff`` on a clean checkout of commit ``891bced``, with
the changes that R08 asked for. Its new placement gave the tree builder a
different balance: right after the tree, SRAM clock pins reached 776 ps
at SS. The pruning of the builder's delay buffers stopped at its limit
of 12 passes while it was still taking one buffer a pass::

    delay buffers, pass 11: latest unpadded sink 377.0 ps, 1 taken out

Reference banks 2 and 3 were left with five to seven delay buffers ahead
of their gates and SRAM leads of -53 to -103 ps, and the tree ended at
145 ps of skew. The loop now runs until a pass takes nothing out, up to
40 passes.

R11 rebuilt only the tree from R10's placement with that change, on 6
threads. Pruning ended at its 22nd pass:

=================================  ==============  ==============
Figure at SS (flow's clock walk)   R10             R11
=================================  ==============  ==============
SRAM clock pins after pruning      up to 535.8 ps  up to 372.4 ps
Flops at the end                   318.6 to 383.4  318.6 to 388.3
SRAM clock pins at the end         324.8 to 463.7  323.5 to 410.4
Skew over flops and SRAMs          145.1 ps        91.8 ps
Hold buffers                       2,301           2,243
Worst setup and hold slack         0, +2.8 ps      0, +2.8 ps
=================================  ==============  ==============

The fix holds, but the tree is still worse than R08's (75.5 ps of skew,
382.8 ps latest sink), which came from the same scripts on the earlier
placement. The SRAM clock pins now end as the latest sinks, 410 ps, so
the lead tuning and the padding of early branches, which were tuned on
one placement, need to be made robust to another. R11's database went no
further than the tree. R10 was not rerun with the fix.
