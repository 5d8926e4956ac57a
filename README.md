# dpd_est: DPD coefficient estimator

`dpd_est` estimates the coefficients of a memory polynomial for one transmit chain of a wideband digital predistortion path with undersampled observation. It captures 8,192 reference samples and the 1,024 observation samples aligned to them in 20 SRAMs, replays the reference at one sample per cycle through a basis generator, a band-limiting decimator, an error former and a complex LMS array, and sends the coefficients to the actuator over a 36-bit valid/ready port. It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with an APB slave on its own 100 MHz clock. TAPS, the number of memory taps and LMS lanes, is 3: the value whose synthesized cell count lies nearest the planned 50,000.

![Placed layout, run R05](runs/r05_placed.png)

The design is **not signed off**. The default flow runs through placement with timing met there. With the back-end settings the design reaches global route with no overflow and WNS 0 (R06); detailed routing, the GDS and a whole sign-off run are open.

## RTL freeze

The RTL is frozen at commit `5d9ee1d`, and the outline with it: die and core 264.384 x 165.240 um, 43,686.8 um2. From here on an RTL change needs a reason from a report, a review finding or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with OCV | placed WNS +13.8 ps, TNS 0 (ideal clocks) | R05 |
| LMS update rate | `cycles_per_update` at most 8.005 | 8.000 | bench `workload` |
| Outline | 1.6:1, long side east-west, 52% at the start | 264.384 x 165.240 um core, 52.5% | R05 |
| Cell count | about 50,000 planned | 78,805 at synthesis (TAPS 3) | R05 |
| Core-clock skew | 80 ps at SS | 75.5 ps after the tree, 82.0 ps with global-route parasitics: missed | R06 |
| Insertion delay | 350 ps at SS, root gates included | 382.8 ps latest sink, west port registers 342.7 to 376.0 ps: missed | R06 |
| Hold buffers | under 10% of cell area | 2,140 inserted, share not yet measured on a routed layout | R06 |
| Idle power | at most 15% of full load at SS | not measured | |
| SLVT cells | at most 28% | not measured on R05 (0.9% on R04) | R04 |
| Static IR drop | 3% per rail | not measured | |

The R05 figures come from commit `fee60c3` (RTL of `5d9ee1d` with the delay-mapping ABC script); each run's record in `runs/` names its netlist and settings.

## Open

- Detailed routing, GDS, the hand-off views and a whole `signoff run` have not been completed, so the power, drop and layout targets above are unmeasured. The back-end settings (`flow/backend.mk`, `flow/backend.make`) are not yet wired into the default flow or `make signoff`, so CI places without scan stitching.
- The clock tree comes in 33 ps later than the 350 ps insertion target.
- Two mutants of the control draw survive, with the reason no port test can reach them in *Verification*.
- On a placed netlist, Verilator 5.046 did not re-evaluate scan flops after the bench's class tasks wrote a port, so the workload stayed in reset; the power script works round it with `scripts/power_windows.vlt`. Sign-off's own gate simulation has not been run yet and may meet the same fault.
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
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make module-cells TAPS=n` | cell count per module at a given TAPS |
| `make pin-order` | west-edge pin order, as placed |
| `make image` | layout picture of a stage |

Each flow stage reruns when the content of its inputs changes.
