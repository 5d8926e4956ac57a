First routed database and sign-off run
======================================

R08 is ``make signoff`` on a clean checkout of commit ``780b1ff``, on 8
threads: synthesis, floorplan, placement with the stitched chains, the
clock tree, routing, fill, the GDS, ``signoff run`` and the project's own
scripts, then the hand-off views. It took 150 minutes, of which detailed
routing took 62 (peak memory 30 GB). It is the first run of the block
that reached a GDS.

Placement and the tree reproduced R06 exactly (insertion 382.8 ps, skew
75.5 ps after the tree). Global routing ended with no overflow. Detailed
routing converged to two markers after its first pass left 11,492 and
then stayed at two until its last pass::

    violation type: Metal Spacing
        srcs: inst:u_obs_bank.gen_sram\[0\].u_sram.u_macro net:u_obs_bank.gen_sram\[2\].sram_data\[0\]
        bbox = (240.0000, 42.0000) - (240.0240, 42.0480) on Layer M4

Both lie where an observation bank stands on the one below it. The upper
bank's lowest M4 pin is 48 nm above its edge, and the router's wire at
that pin touched the blockage of the bank below. The stacked banks now
stand 0.288 um apart.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL`` with 21 checks passed. What failed,
and the change that followed:

==============  ==========================================================  ==========================================
Check           Finding                                                     Change
==============  ==========================================================  ==========================================
``routing``     the two M4 spacing markers above                            gap between stacked banks
``sdc``         ``scan_in[0..6]`` reach ``clk`` flops in ``func`` with no   false path from the scan inputs in
                port budget                                                 ``func``, with a proof per scan cell
``slack``       shift setup -3.50 ns from ``scan_in[7]`` and -3.25 ns to    chain 7's ports timed from ``pclk``
                ``scan_out[7]``, counted from ``clk`` into ``pclk`` flops
                under the 941 ps crossing bound
``slack``       hold -2.2 ps at FF, ``obs_valid`` to                        open
                ``u_capture.obs_valid_in``
``clocks``      clock-pin slew 117.7 ps at TT against 60, 135 pins on four  nets over the limit cut into groups of at
                nets (two delay-buffer nets of 31 and 80 flops, two leaves  most 20 flops, each with a buffer
                spread over 56 and 84 um)
``electrical``  10 scan ports meet logic with no buffer                     scan ports buffered after stitching
``crossings``   the ``shift`` entry for the resets matches nothing, since   entry removed
                sign-off does not search ``shift``
``record``      no row in ``runs/signoff.csv`` yet                          recorded on the next run
==============  ==========================================================  ==========================================

Among the checks that passed: ``drc`` (no marker outside the rules that
stock blocks break), ``lvs``, ``gatesim`` (22 runs on the final netlist),
``equiv``, ``power`` (49.3 mW at SS, 26.3 mW of it in the macros) and
``ir`` (0.83%, 5.2 mV). Functional setup slack at SS was +2.3 ps.

Project scripts
---------------

The scan shift simulation passed on the final netlist (16,488 checks, no
error) and so did the four-state simulation (1,138 checks). The target
checks passed: hold buffers 1.56% of cell area (2,333 buffers), SLVT
0.07% of cells, utilization 52.55% at floorplan and 53.94% at the end.
The clock report failed:

.. code-block:: text

    clock skew at SS: 95.7 ps over 7207 flops (333.3 to 403.0 ps) and 20 SRAM clock pins (307.3 to 357.5 ps), limit 80 ps FAIL
    insertion delay at SS: latest sink 403.0 ps, limit 350 ps FAIL
    west-edge port registers at SS: 342.5 to 398.0 ps, limits 320 to 350 ps FAIL
    port registers on clk at SS: mean 359.3 ps, ... 38.7 ps from the mean at most, limit 30 ps FAIL

With extracted parasitics the tree is 20 ps later and 20 ps wider than
the flow's estimate after the tree (382.8 and 75.5 ps). The power script
failed to build: its clock-gate model covered only ``ICGx1_ASAP7_75t_R``,
and the tree had swapped every gate to ``ICGx4_ASAP7_75t_L``. The script
now gives each gate cell of the netlist the same model under its own name.
