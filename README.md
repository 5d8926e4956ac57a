# dpd_est: DPD coefficient estimator

`dpd_est` estimates the coefficients of a memory polynomial for one transmit chain of a wideband digital predistortion path with undersampled observation. It captures 8,192 reference samples and the 1,024 observation samples aligned to them in 20 SRAMs, replays the reference at one sample per cycle through a basis generator, a band-limiting decimator, an error former and a complex LMS array, and sends the coefficients to the actuator over a 36-bit valid/ready port. It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with an APB slave on its own 100 MHz clock. TAPS, the number of memory taps and LMS lanes, is 3: the value whose synthesized cell count lies nearest the planned 50,000.

![Routed layout, run R10](runs/r10_routed.png)

The design is **not signed off**. `make signoff` runs end to end from a clean checkout to a routed database, a GDS and the hand-off views in about 130 minutes on 8 threads. Its last run (R10, commit `891bced`) ended `SIGNOFF FAIL` with 25 checks passed. Hold at FF (-2.8 ps on 3 endpoints) and clock-pin slew at TT (147 ps against 60 on 83 pins) failed, and so did `record`, which had no figures to compare with until a second run with `--record` wrote `runs/signoff.csv`. The project's clock targets are missed too. Each miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `5d9ee1d`, and the outline with it: die and core 264.384 x 165.240 um, 43,686.8 um2. From here on an RTL change needs a reason from a report, a review finding or a failing test.

## Targets

Figures are from R10 (commit `891bced`) unless the row says otherwise. Timing, power and drop come from `signoff run` with extracted parasitics; the clock, hold-buffer, SLVT, idle-power and utilization figures come from the project's own scripts on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps at SS with OCV | `func` slack +18.4 ps at SS | R10 |
| Hold | 0 ps at FF | -2.8 ps on 2 endpoints in `func`, 3 in `shift`: missed | R10 |
| LMS update rate | `cycles_per_update` at most 8.005 | 8.000 | R10 (bench `workload`) |
| Outline | 1.6:1, long side east-west, 52% at the start | 264.384 x 165.240 um, 52.55% at floorplan, 54.0% routed | R10 |
| Cell count | about 79,000 at TAPS 3 (the first estimate of 50,000 took a full adder as one cell where the flow maps three, and left out the decimator's delay line, clock gates and buffers) | 78,785 at synthesis, 82,749 placed | R10, R12 |
| Core-clock skew | 80 ps at SS | 145.9 ps (95.7 ps in R08): missed | R10 |
| Insertion delay | 350 ps at SS, root gates included | latest sink 473.5 ps (403.0 ps in R08): missed | R10 |
| West port registers | 320 to 350 ps at SS | 332.6 to 385.6 ps: missed | R10 |
| Port registers around their mean | 30 ps at SS, TT and FF | 31.2 ps at SS: missed; 20.0 at TT, 17.9 at FF | R10 |
| Clock-pin slew | 60 ps at TT | 147.1 ps on 83 pins: missed | R10 |
| Hold buffers | under 10% of cell area | 1.71% (2,568 buffers) | R10 |
| Idle power | at most 15% of full load at SS | 5.45% (1.34 of 24.59 mW, standard cells) | R10, script of `b1a8d43` |
| SLVT cells | at most 28% | 0.05% (43 cells) | R10 |
| Static IR drop | 3% per rail | 0.82% (5.2 mV), SRAM power from the specification's figures | R10 |
| Layout | no router or deck marker beyond a stock block's | none; LVS clean with the SRAMs as black boxes | R10 |

The SRAM timing views are typical only, so paths through the macros, their power and the drop are estimates.

## Open

- Hold at FF misses by 2.8 ps on SRAM write data; no ECO round on the routed database has been run yet.
- The clock tree misses skew, insertion delay, the west port-register window and the clock-pin slew. R09 and R11 trace the causes: repair buffers on the trunk, delay buffers that the builder strings ahead of SRAM gates, SRAM lead tuning that delays read-data registers, and small gated nets that the builder leaves unclustered. The trunk fix is not in the flow yet.
- Later commits than R10's change the flow: the pruning of delay buffers runs to completion (judged on the tree alone in R11) and the power script models every clock-gate cell. No full run has been made with them.
- Two mutants of the control draw survive, with the reason no port test can reach them in *Verification*.
- The scan inputs are false paths in `func`, with a proof per scan cell (`scripts/prove_scan_in_func.sh`). The flow's own SDC, not sign-off's, leaves `scan_en` without a setup check.
- The block is one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `dpd_est` is the top |
| `tb/` | top-level testbench, four-state bench, SRAM and ICG models for the project's own simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks by stage |
| `signoff/` | sign-off configuration; the limits file is the specification's and is not edited |
| `scripts/` | the project's own checks: floorplan, four-state, scan shift, clock and power targets |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (its sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, and the flow through placement with the floorplan check and `signoff run --early` |
| `make signoff` | the whole flow from synthesis to GDS under `build/flow/`, `signoff run`, the scan shift, four-state, clock, target and power scripts, and the hand-off views in `build/views/`; fails if any step fails |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make module-cells TAPS=n` | cell count per module at a given TAPS |
| `make pin-order` | west-edge pin order, as placed |
| `make image` | layout picture of a stage (`IMAGE_ROUTED=1` for the wiring) |

Each flow stage reruns when the content of its inputs changes.
