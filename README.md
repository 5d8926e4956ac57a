# dpd_est: DPD coefficient estimator

`dpd_est` estimates the coefficients of a memory polynomial for one transmit chain of a wideband digital predistortion path with undersampled observation. It captures 8,192 reference samples and the 1,024 observation samples aligned to them in 20 SRAMs, replays the reference at one sample per cycle through a basis generator, a band-limiting decimator, an error former and a complex LMS array, and sends the coefficients to the actuator over a 36-bit valid/ready port. It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with an APB slave on its own 100 MHz clock. TAPS, the number of memory taps and LMS lanes, is 3: the value whose synthesized cell count lies nearest the planned 50,000.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.3 | `40b5c43` | R24 | `coef_valid` low from the cycle after the second `clk` edge of a core reset, one cycle earlier than before; `scan_en` timed in the `shift` mode; a new layout from synthesis on |
| 1.2 | not released | R22 (trial) | capture interrupt as a metal change of release 1.1's layout, prepared at `0f6c97c` |
| 1.1 | `643584f` | R21 | spare cells in the base layers, an abstract that covers every layer from M1 to M9, one SRAM clock buffer per facing pair, split half drivers and new padding in the clock tree, hand-off views committed and built before sign-off |
| 1.0 | `0f2e19f` | R16 | first sign-off |

## Release 1.3

Release 1.3 is commit `40b5c43`, signed off by run R24 on 8 threads. R24 began as `make eco` on a clean checkout of `2c941c0`, from synthesis to the routed database; the checkout then moved to `bc0f6e9` for the ECO and the views and to `40b5c43` for `make signoff`, which reused every earlier stage by its digest, since no flow input of those stages had changed (record *Release 1.3 run*). `make signoff` ended `SIGNOFF PASS` with 30 checks passed and every project script passing. `signoff run --record` on R24's database had renewed `runs/signoff.csv` before it, and `signoff run --release` after it applied the release bars, compared that record and ended `SIGNOFF PASS` with 30 checks passed.

Release 1.3 mends a fault of the coefficient port: the `coef_valid` register is cleared by the synchronized core reset only at the next edge, so the port stayed high for one cycle of the reset and the actuator could take a word at the third `clk` edge after `rst_n` fell. The port is now that register ANDed with the inverse of the core reset, so a word can be taken at the first two edges and not after (*Interface*, section "Coefficient port"). The bench run `reset_coef` checks it, and CI shows that it fails on release 1.1's port. Release 1.3 also times `scan_en` at sign-off: the `shift` mode no longer holds it by case analysis, so its setup at SS and hold at FF are checked at every scan flop and clock gate with the 4.0 ns budget. The tester must drive `clk` and `pclk` from one waveform in scan shift (*Integration notes*, section "Clocking"). The flow's SDC keeps a false path on the setup of `scan_en` at 941 ps, because it is 0 in `func` and changes only around a shift, and keeps its hold, which the flow repairs.

The RTL change gives a new layout from synthesis. Its routed tree ended later than its estimate on the observation port registers, and one clock net over the build slew had no larger driver, so the ECO now also moves padding cells on late paths to a faster threshold flavour and routes the clock nets that it touches on M6 and M7. The outline, the pins and the LEF are those of release 1.1 byte for byte, and the Liberty views are new.

![Routed layout, run R24](runs/r24_routed.png)

### Targets

Every figure is from R24. Timing, power and drop come from `signoff run` with extracted parasitics; the clock, hold-buffer, SLVT, idle-power, spare and utilization figures come from the project's own scripts on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps at SS with OCV | `func` slack +5.1 ps at SS; `shift` +4.8 ps | R24 |
| Hold | 0 ps at FF | +6.1 ps at FF (`shift`), +7.2 ps (`func`) | R24 |
| LMS update rate | `cycles_per_update` at most 8.005 | 8.000 | R24 (bench `workload`) |
| Outline | 1.6:1, long side east-west, 52% at the start | 264.384 x 165.240 um, 52.50% at floorplan, 54.2% routed with the spares | R24 |
| Cell count | about 79,000 at TAPS 3 | 78,198 at synthesis, 81,446 in the final database and 864 spare cells | R24 |
| Core-clock skew | 80 ps at SS | 74.8 ps: flops 283.9 to 345.1 ps, SRAM clock pins 270.2 to 307.6 ps | R24 |
| Insertion delay | 350 ps at SS, root gates included | latest sink 345.1 ps | R24 |
| West port registers | 320 to 350 ps at SS | 328.4 to 343.7 ps | R24 |
| Port registers around their mean | 30 ps at SS, TT and FF | 9.4 ps at SS, 10.3 at TT, 12.2 at FF (`pclk`: 15.8, 12.8, 11.2) | R24 |
| Clock-pin slew | 60 ps at TT (sign-off), 60 ps at every tree pin, corner and mode (own check) | 37.4 ps at TT (sign-off); 52.2 ps at SS, 44.8 at TT, 45.4 at FF over 9,329 tree pins in both modes | R24 |
| Hold buffers | under 10% of cell area | 1.14% (1,689 buffers) | R24 |
| Idle power | at most 15% of full load at SS | 5.63% (1.383 of 24.590 mW, standard cells, spares included) | R24 |
| SLVT cells | at most 28% | 0.85% (692 cells) | R24 |
| Static IR drop | 3% per rail | 1.19% on `VDD` (7.5 mV), 1.10% on `VSS`, SRAM power from the specification's figures | R24 |
| Layout | no router or deck marker beyond a stock block's | none; LVS clean with the SRAMs as black boxes | R24 |
| Spare cells | a group within about 20 um of every logic cell | 21.8 um at most (own limit 25 um) | R24 |

The SRAM timing views are typical only, so paths through the macros, their power and the drop are estimates.

### Open in release 1.3

- Setup at SS has +5.1 ps in `func`, on the decimator's order-3 select into slice 2's multiplicand, against +18.5 ps in release 1.1.
- In `shift` the worst setup path is `scan_en` to `scan_out[6]`, +4.8 ps: the port's 4.0 ns budget, 49 buffers that repair placed on the `scan_en` net, and the output's 4.0 ns budget. Repair was never asked to keep that net short, since the flow's SDC has no setup check on it.
- `coef_valid` now comes through the core reset's net: its clock to output is 590 ps at SS against 475 ps for `coef_data`, and its slack against the 425 ps budget 160 ps.
- `clock_mem_east_3` ends at `BUFx24`, the largest size the ECO may choose, and its net is routed on M6 and M7; the specification's aim of a larger size free on every clock net is not met (`signoff/pending`).
- The ECO moved two port pads of the `cap` branch from RVT to LVT to bring the observation port registers from 353.2 ps to 345.2 ps, so the tree meets insertion only after the ECO.
- Hold at FF is +6.1 ps in `shift`, on scan inputs into the first flops of chains 6 and 2.
- The cut-out around a pin is the larger of one routing pitch and the kit's spacing beside a wide shape (72 nm on M4 to M7), because one pitch gave the small top no access point (R17). The abstract was not placed in the small top again, since the LEF is release 1.1's byte for byte.
- Two mutants of the control draw survive, as in release 1.0, with the reason no port test can reach them in *Verification*.
- The scan inputs are false paths in `func`, with a proof per scan cell, and the block is one level.

## Release 1.2, not released

Release 1.2 adds the capture interrupt (`IRQ_CAPTURE` at 0x01C) and the layout revision in `INFO[11:8]` as a metal-only change of release 1.1's layout (*Interface*, section "Releases"; *Specification*, section "Release 1.2 patch"). It was built and checked in the trial run R22 (record *Release 1.2 trial*), where sign-off of the changed database passed 30 checks, but its release run was never made, and release 1.3's new layout is not its base. Its patch, scripts, sign-off configuration and views stay in `eco/`, `signoff/dpd_est_eco1.toml` and `handoff/release_1.2/`, outside the build and CI. They run from a checkout of commit `0f6c97c`, where `make ci` and `make signoff` include them.

## Release 1.1

Release 1.1 is commit `643584f`, signed off by run R21: `make signoff` on a clean checkout of that commit, from synthesis to the GDS, the ECO, the hand-off views, `signoff run` and the project's scripts, on 8 threads in 3.3 hours. It ended `SIGNOFF PASS` with 30 checks passed, `rebuilt` among them, and every project script passing. `signoff run --record` on R21's database renewed `runs/signoff.csv`, and `signoff run --release` then applied the release bars, compared that record and ended `SIGNOFF PASS` with 30 checks passed.

Release 1.1 keeps the frozen RTL and outline and prepares the block for a metal-only ECO. The base layers hold 54 groups of 16 spare cells (*Specification*, section "Spare cells"), one in each reference bank channel, two in the observation channel and the rest on a grid of at most 30 um. The LEF obstructs every layer from M1 to M9 outside a cut-out around each pin, and a small top routes a wire to all 239 signal pins with no router marker. The clock tree gives each facing pair of SRAMs its own buffer and each half two or more `BUFx16f` drivers, and pads the trunk to a lower ceiling with a floor for the port registers. The LEF and the Liberty at SS, TT and FF are committed in `handoff/`.

![Routed layout, run R21](runs/r21_routed.png)

### Targets

Every figure is from R21. Timing, power and drop come from `signoff run` with extracted parasitics; the clock, hold-buffer, SLVT, idle-power, spare and utilization figures come from the project's own scripts on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps at SS with OCV | `func` slack +18.5 ps at SS | R21 |
| Hold | 0 ps at FF | +2.2 ps at FF | R21 |
| LMS update rate | `cycles_per_update` at most 8.005 | 8.000 | R21 (bench `workload`) |
| Outline | 1.6:1, long side east-west, 52% at the start | 264.384 x 165.240 um, 52.55% at floorplan, 53.9% routed with the spares | R21 |
| Cell count | about 79,000 at TAPS 3 | 78,785 at synthesis, 82,047 in the final database and 864 spare cells | R21 |
| Core-clock skew | 80 ps at SS | 76.9 ps: flops 275.2 to 344.0 ps, SRAM clock pins 267.1 to 286.2 ps | R21 |
| Insertion delay | 350 ps at SS, root gates included | latest sink 344.0 ps | R21 |
| West port registers | 320 to 350 ps at SS | 326.5 to 343.5 ps | R21 |
| Port registers around their mean | 30 ps at SS, TT and FF | 9.7 ps at SS, 9.6 at TT, 9.6 at FF (`pclk`: 19.3, 14.8, 12.3) | R21 |
| Clock-pin slew | 60 ps at TT (sign-off), 60 ps at every tree pin, corner and mode (own check) | 34.3 ps at TT (sign-off); 53.9 ps at SS, 45.0 at TT, 46.1 at FF over 9,221 tree pins in both modes | R21 |
| Hold buffers | under 10% of cell area | 1.28% (1,893 buffers) | R21 |
| Idle power | at most 15% of full load at SS | 5.64% (1.384 of 24.537 mW, standard cells, spares included) | R21 |
| SLVT cells | at most 28% | 0.81% (665 cells) | R21 |
| Static IR drop | 3% per rail | 1.08% on `VSS` (6.8 mV), 1.00% on `VDD`, SRAM power from the specification's figures | R21 |
| Layout | no router or deck marker beyond a stock block's | none; LVS clean with the SRAMs as black boxes | R21 |
| Spare cells | a group within about 20 um of every logic cell | 21.6 um at most (own limit 25 um) | R21 |

The SRAM timing views are typical only, so paths through the macros, their power and the drop are estimates.

### Open in release 1.1

- Skew is 76.9 ps against 80 ps. The SRAM clock pins routed 7.5 ps earlier than the tree's estimate and the flops 4 to 5 ps later (R20, R21).
- Three clock nets route over the tree's 55 ps build slew and are mended by the ECO. Two `mem` nets on the east side share tracks with the other branches' east nets, and one synthesis gate (`ICGx2`) is over the build slew already on the estimate (causes in the R19 record). The ECO takes `clock_mem_east_3` to `BUFx24`, so that net has no larger size left, against the specification's aim of a larger size free on every clock net. Of 840 clock nets, 56 are driven at the largest size of their list (R21's slew report). This stands in `signoff/pending`.
- Hold at FF is +2.2 ps, on a scan hop from an SRAM slice register on the `mem` branch into a lane register on the `est` branch.
- The cut-out around a pin is the larger of one routing pitch and the kit's spacing beside a wide shape (72 nm on M4 to M7), because one pitch gave the small top no access point (R17).
- The routed SRAM leads are not computed by any script. On the tree's estimate they are 24.3 to 33.2 ps at SS.
- Two mutants of the control draw survive, as in release 1.0, with the reason no port test can reach them in *Verification*.
- The scan inputs are false paths in `func`, with a proof per scan cell, and the block is one level, as in release 1.0.

## Release 1.0

Release 1.0 is commit `0f2e19f`, signed off by run R16: `make signoff` on a clean checkout of that commit, from synthesis to the GDS, the ECO, `signoff run`, the project's scripts and the hand-off views, on 8 threads in 4.2 hours. It ended `SIGNOFF PASS` with 28 checks passed and every project script passing. `signoff run --release` on R16's database then ended `SIGNOFF PASS` with 29 checks passed, with the specification's limits and the record in `runs/signoff.csv` compared. Release 1.0 builds from a checkout of `0f2e19f`.

![Routed layout, run R16](runs/r16_routed.png)

### Targets

Every figure is from R16. Timing, power and drop come from `signoff run` with extracted parasitics; the clock, hold-buffer, SLVT, idle-power and utilization figures come from the project's own scripts on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps at SS with OCV | `func` slack +28.3 ps at SS | R16 |
| Hold | 0 ps at FF | +6.2 ps at FF | R16 |
| LMS update rate | `cycles_per_update` at most 8.005 | 8.000 | R16 (bench `workload`) |
| Outline | 1.6:1, long side east-west, 52% at the start | 264.384 x 165.240 um, 52.55% at floorplan, 54.0% routed | R16 |
| Cell count | about 79,000 at TAPS 3 (the first estimate of 50,000 took a full adder as one cell where the flow maps three, and left out the decimator's delay line, clock gates and buffers) | 78,785 at synthesis, 81,815 placed | R16 |
| Core-clock skew | 80 ps at SS | 67.0 ps: flops 284.8 to 346.3 ps, SRAM clock pins 279.2 to 304.3 ps | R16 |
| Insertion delay | 350 ps at SS, root gates included | latest sink 346.3 ps | R16 |
| West port registers | 320 to 350 ps at SS | 322.4 to 345.0 ps | R16 |
| Port registers around their mean | 30 ps at SS, TT and FF | 14.7 ps at SS, 11.1 at TT, 9.3 at FF (`pclk`: 19.1, 14.6, 12.2) | R16 |
| Clock-pin slew | 60 ps at TT (sign-off), 60 ps at every tree pin, corner and mode (own check) | 36.1 ps at TT (sign-off); 58.8 ps at SS, 55.9 at TT, 55.4 at FF over 9,031 tree pins in both modes | R16 |
| Hold buffers | under 10% of cell area | 1.15% (1,701 buffers) | R16 |
| Idle power | at most 15% of full load at SS | 5.48% (1.33 of 24.31 mW, standard cells) | R16 |
| SLVT cells | at most 28% | 0.78% (641 cells) | R16 |
| Static IR drop | 3% per rail | 1.10% on `VSS` (6.9 mV), 1.01% on `VDD`, SRAM power from the specification's figures | R16 |
| Layout | no router or deck marker beyond a stock block's | none; LVS clean with the SRAMs as black boxes | R16 |

The SRAM timing views are typical only, so paths through the macros, their power and the drop are estimates.

### Open in release 1.0

- Two SRAMs of reference bank 2 lead their writers by 17.5 and 18.3 ps at SS on the tree's estimate, under the 20 ps that the specification plans, because their group's buffer is at its smallest size. No target or check fails on it.
- The `mem` branch's west distribution net has 58.8 ps of slew at SS, inside the 60 ps limit, and its `BUFx24` driver is already the largest buffer.
- The LEF abstract shows the grid only as the M9 pins, so the M8 straps are not in it (see *Integration notes*).
- Two mutants of the control draw survive, with the reason no port test can reach them in *Verification*.
- The scan inputs are false paths in `func`, with a proof per scan cell (`scripts/prove_scan_in_func.sh`). No sign-off mode timed `scan_en`, since both held it by case analysis (0 in `func`, 1 in `shift`), and the flow's own SDC has a false path on its setup.
- The block is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit `5d9ee1d`, and the outline with it: die and core 264.384 x 165.240 um, 43,686.8 um2. From here on an RTL change needs a reason from a report, a review finding or a failing test. The one since is commit `3ac42f2`, which masks `coef_valid` with the core reset after the bench showed a word taken at the third `clk` edge of a core reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `dpd_est` is the top |
| `tb/` | top-level testbench, four-state bench, SRAM and ICG models for the project's own simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks by stage |
| `signoff/` | sign-off configuration; the limits file is the specification's and is not edited |
| `scripts/` | the project's own checks: floorplan, four-state, scan shift, clock, spare cells and power targets |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs, run records and layout pictures |
| `handoff/` | the committed hand-off LEF and Liberty at SS, TT and FF, written by `make views`, and those of release 1.2, not released, in `handoff/release_1.2/` |
| `eco/` | release 1.2's patch of the RTL and testbench and the scripts that patch, route and check release 1.1's final database; outside the build and CI, they run from commit `0f6c97c` |

## Tools

The project needs the installed `signoff` command (its sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model vectors, `signoff run --only lock,design,bench,coverage,mutants`, the `reset_coef` run on release 1.1's coefficient port (it must fail), the four-state simulation, the scan-input proof, and the flow through placement with the floorplan check and `signoff run --early` |
| `make signoff` | the whole flow from synthesis to GDS under `build/flow/`, the clock-slew and hold ECO on the routed database, the hand-off views in `build/views/`, each read back, then `signoff run` beside the scan shift, four-state, clock, clock-slew, target, spare and power scripts, each logged in `build/checks/`; fails if any step fails |
| `make equiv-frozen` | the RTL against that of commit `3ac42f2`, the last functional change |
| `make abstract-top` | the abstract of `build/views/` in a small top, routed from its edge to every signal pin |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make module-cells TAPS=n` | cell count per module at a given TAPS |
| `make pin-order` | west-edge pin order, as placed |
| `make image` | layout picture of a stage (`IMAGE_ROUTED=1` for the wiring) |

Each flow stage reruns when the content of its inputs changes.
