Shared Booth and compressor functions
=====================================

A review of the frozen RTL (commit ``5d9ee1d``) found two functions
written out more than once. The 4:2 compressor ``compress`` stood in the
basis generator, the decimator and the LMS lane at 32, 35 and 41 bits, and
the radix-4 Booth recoder ``booth`` in the decimator and the lane. Each now
has one copy, ``rtl/dpd_compress.vh`` and ``rtl/dpd_booth.vh``, included
inside the modules that call it, so every file still holds one module.
``compress`` takes its width from ``COMPRESS_WIDTH``, which the including
module declares ahead of the include. Includes are named from the root of
the checkout, where the flow, the benches and the scripts run, and
``design.json`` lists the root as the include folder for tools that search
only their include path (``read_slang``).

The first attempt made the two functions modules of their own
(``dpd_compress`` with a width parameter, ``dpd_booth``) and replaced each
call with an instance. It proved equivalent to the frozen RTL, but the
flow's synthesis gave 78,977 cells against 78,805. The counts of every
gate type ahead of ABC were the same, so the 172 cells came from the
order in which the flattened instances reach ABC. ``make module-cells``
rose from 61,562 to 75,861, because a hierarchical synthesis cannot
propagate the constant rows of the basis products into a separate
compressor. With the functions included, the elaborated RTL is what it
was.

Equivalence
-----------

``make equiv-frozen`` runs ``scripts/equiv_frozen.sh``. It takes the
frozen files with ``git show``, elaborates both sides at TAPS 3 with the
flow's reader, flattens them, turns the SRAM macros and clock-gate cells
into ports, and proves every pair of equally named wires and registers
with Yosys's ``equiv_make`` and ``equiv_simple`` (its own SAT solver)::

    Found 59455 $equiv cells in equiv:
      Of those cells 59455 are proven and 0 are unproven.
    equiv_frozen: verilog reader, 5d9ee1d against ..., 59455 proven, 0 unproven, 96 s
    EQUIVALENCE PASS

With ``--reader slang`` both sides go through ``read_slang`` instead, and
the proof passes on 61,295 pairs and fails on 448 with the patch below.

On a copy with ``tests/cases/equiv_booth_digit.patch`` applied, which
inverts one literal of the Booth ``two`` digit, it fails on the digit
registers of the decimator and of every lane and on the rows behind them::

      Of those cells 59007 are proven and 448 are unproven.
      Unproven $equiv ...: \gen_lane[2].u_lane.op_b_i_gold [23] \gen_lane[2].u_lane.op_b_i_gate [23]
    equiv_frozen: 448 signals not proved equal
    EQUIVALENCE FAIL

A first version also ran ``equiv_induct``. On the bad copy it was still
running after 8 minutes and was stopped, so the script now ends at
``equiv_simple``, which is a full proof for a change that keeps every
register under its name.

Synthesis
---------

Both sides went through ``make synth`` in folders of their own, the frozen
RTL from its ``git show`` copy:

==========================================  ==============  ==============
Figure, TAPS 3                              ``5d9ee1d``     R12
==========================================  ==============  ==============
Cells after the flow's synthesis            78,805          78,805
Standard cells (20 SRAMs left out)          78,785          78,785
Area of cells and SRAMs                     22,159.5 um2    22,159.5 um2
``make module-cells``, all modules          61,562          61,562
==========================================  ==============  ==============

The synthesis reports match type by type, and the per-module counts are
unchanged.

Benches
-------

The three benches repeated the 23-port ``dpd_est`` instance word for word.
It now stands once in ``tb/dpd_est_dut.svh``, which each bench includes.
The review also listed the APB tasks as repeated in three benches. The
scan shift bench has none, since it holds APB idle, and the other two
drive APB differently: the top-level bench has a driver process that
abandons a transfer on either reset, called from its sequence class, and
the four-state bench has one blocking task that gives up after 50
``pclk`` cycles. They were left apart.

``signoff run signoff/dpd_est.toml --only lock,design,bench,coverage,mutants``
passed, and so did the project's own functional checks:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  11 runs pass, ``cycles_per_update`` 8
Coverage               lines 99.74% (768 of 770), branches 99.72% (351 of 352)
Mutants                30 of 30 caught, control 18 of 20 (survivors 91 and 108)
Model check            10 tests pass, vectors match the generator
Scan false path        proof passes for the 12 scan flop cells
Four-state (RTL)       1,138 checks pass, and the script fails on its patch
Scan shift             16,488 checks on 8 chains pass
=====================  ==========================================================

The scan shift ran on the final netlist of an earlier routed build of the
frozen RTL, since the bench change touches only the instance.

The same sign-off checks ran on a copy of the checkout without the change.
Coverage counted 799 of 801 lines there, because every copy of a function
body counted on its own, and missed the same lines and branch (the default
arm of the state machine in ``dpd_ctrl``). The control draw of mutants is
the same 20. In the overall draw one mutant moved with the code: a stuck
bit of the lane's compressor (``w ^ x ^ y`` in ``rows_q_sum``) gave way to
a stuck term of the Booth recoder (``bits[2*d+1] ^ bits[2*d]``), and both
are caught.

Not done
--------

The routed flow was not rerun, since the synthesized netlist has the same
cells. The flow reruns synthesis on a digest of the files in
``design.json``, which does not list the two included files. After a
comment change in ``rtl/dpd_compress.vh`` alone, ``make synth`` left the
netlist as it was, and the synthesis above was repeated from an empty
folder.
