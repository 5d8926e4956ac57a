Clock trunk and insertion delay
===============================

R09 rebuilt only the clock-tree stage from the R08 placement, on 6
threads, to find where the 33 ps of insertion above the 350 ps target
come from. It changes nothing in the committed flow yet, and its
database went no further.

The clock path of the latest sinks in R08, the capture input registers
(``u_capture.ref_data_in`` and ``ref_data_align``), read with the
placement's parasitics:

.. code-block:: text

    clk (in)                                  9.4
    clock_trunk_buffer10666/Y (BUFx16f_ASAP7_75t_L)   34.7
    wire10669/Y (BUFx16f_ASAP7_75t_SL)           58.3
    wire10668/Y (BUFx16f_ASAP7_75t_SL)           91.7
    max_length10667/Y (BUFx16f_ASAP7_75t_SL)    123.3
    delaybuf_36_clk/Y (BUFx16f_ASAP7_75t_L)     144.6
    delaybuf_37_clk/Y (BUFx16f_ASAP7_75t_L)     165.3
    u_ctrl.u_gate_cap.u_icg/GCLK (ICGx4_ASAP7_75t_L)  197.9

The tree builder's long-wire repair (``-repair_clock_nets``) found one
long wire, the 82 um trunk from the ``clk`` pin to the root gates, and
cut it three times::

    [INFO RSZ-0047] Found 1 long wires.
    [INFO RSZ-0048] Inserted 3 buffers in 1 nets.

One BUFx16f drives that trunk on M5 well within the 60 ps slew limit, so
the three buffers only add delay. Three ways out were tried:

============================================  =================================================
Change                                        Outcome
============================================  =================================================
Tree built without ``-repair_clock_nets``     root gates at 48.4 ps, but other branches were
                                              left unrepaired: clock-pin slew 239 ps, and
                                              633 ps once the delay buffers were pruned.
                                              Stopped after the tree.
Trunk net marked do-not-touch for the tree    the builder itself puts delay buffers on the
                                              trunk ahead of the ``cap`` gate and stopped:
                                              ``[ERROR RSZ-3006] Failed to insert buffer
                                              before loads for net net10657``
Repair buffers on the trunk taken out again   figures below
in the POST_CTS hook, before any other step
============================================  =================================================

===================================  ===============  ===============
Figure at SS (flow's clock walk)     R08              R09
===================================  ===============  ===============
Root gates ``est``, ``mem``          103.1 ps         54.7 ps
Root gate ``cap``                    142.4 ps         106.7 ps
Latest sink with no delay buffer     368.6 ps         330.5 ps
Flops                                335.5 to 382.8   318.4 to 369.5
SRAM clock pins                      307.3 to 363.1   288.2 to 333.6
Insertion (latest sink)              382.8 ps         369.5 ps
Skew over flops and SRAMs            75.5 ps          81.3 ps
Port registers                       342.7 to 376.0   323.6 to 356.5
Hold buffers                         2,140            2,327
Worst setup and hold slack           0, -4.8 ps       0, +2.3 ps
===================================  ===============  ===============

The trunk fix takes 48 ps off the root gates, but only 13 ps reaches the
latest sink, and skew rises past 80 ps. Two steps after the tree give the
rest back. The pruning of the builder's delay buffers keeps any sink up
to 10 ps above the target (358.1 ps after it). The SRAM lead tuning then
raises the latest flop to 369.0 ps. The latest sinks are now the read-data
registers of observation bank 0 (``u_obs_bank.gen_sram[0].read_data``, at
369.2 to 369.5 ps), whose SRAM ends with a lead of 6.4 ps. Which of the
tuning's moves made them later was not traced. The ``cap`` gate still
sits behind two of the builder's delay buffers. Six SRAMs end with a lead
outside 20 to 40 ps (-7.2 to 17.0 ps).

The trunk fix is therefore not yet in the flow. It goes in once the
pruning stops at the target and the lead tuning no longer delays the
read-data registers, and is then judged again on the tree and at global
route.
