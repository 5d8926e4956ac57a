# dpd_est: DPD coefficient estimator

`dpd_est` estimates the coefficients of a memory polynomial for one transmit chain of a wideband digital predistortion path with undersampled observation. It captures 8,192 reference samples and the 1,024 observation samples aligned to them in 20 SRAMs, replays the reference at one sample per cycle through a basis generator, a band-limiting decimator, an error former and a complex LMS array, and sends the coefficients to the actuator over a 36-bit valid/ready port. It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with an APB slave on its own 100 MHz clock. TAPS, the number of memory taps and LMS lanes, is 3: the value whose synthesized cell count lies nearest the planned 50,000.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.1 | `643584f` | R21 | spare cells in the base layers, an abstract that covers every layer from M1 to M9, one SRAM clock buffer per facing pair, split half drivers and new padding in the clock tree, hand-off views committed and built before sign-off |
| 1.0 | `0f2e19f` | R16 | first sign-off |

## Release 1.2, in preparation

Release 1.2 adds the capture interrupt (`IRQ_CAPTURE` at 0x01C) and the layout revision in `INFO[11:8]` as a metal-only change of release 1.1 (*Interface*, section "Releases"; *Specification*, section "Release 1.2 patch"). It is not released yet: the release run, one `make signoff` from a clean checkout that signs off both `dpd_est` and `dpd_est_eco1`, has not been made. Until then release 1.1 is the signed-off release.

The change is `eco/irq_capture.patch` on a copy of the RTL and testbench, the patch scripts in `eco/`, the sign-off configuration `signoff/dpd_est_eco1.toml` with its locked limits, and release 1.2's views in `handoff/release_1.2/`. `make signoff` now builds and signs off release 1.1 as before, then checks that the rebuilt base equals R21's final database (`eco/base.sha256`), patches it, routes the patch's nets with every other wire held, builds the views and runs sign-off and the project's scripts on the changed database.

![Patched region of the changed database, run R22; the patch's nets are highlighted](runs/r22_patch.png)

### The change in run R22

R22 is `make signoff` in a copy of R21's build folder, whose base stages were reused by their digests, so it is a trial and not a release run. Its release 1.1 half passed every step, with `SIGNOFF PASS` on 30 checks and the base's checksum equal to R21's. Its change half first failed on corner spacing between the patch's wires and held wires, which the scratch router does not check. After the fix the change was built again in a copy of the same folder and its checks were run there (record *Release 1.2 trial*).

| Figure | R22 |
|---|---|
| Spare cells taken | 17: 1 `SDFHx1`, 1 `MAJx2`, 3 `NAND2x1`, 5 `INVx2`, 4 `NOR2x1`, 3 `AOI22x1`, from groups 48 and 50 (`pclk`) and 49 and 51 |
| Cells added, removed, moved, resized | 0, 0, 0, 0 |
| Nets rerouted | 39: 17 new, 11 that gain a pin and keep their wire with a branch, 11 that lose a pin |
| Layers whose wiring changed | M1 to M6 and the vias between them; 538 of the patch's path segments on M2, 454 on M3, 134 on M4, 14 on M5, 1 on M6 |
| Changed paths, worst setup and hold (`eco/patch_paths.tcl`, sign-off's parasitics) | `func`: +833.2 and +60.5 ps at SS, +1278.2 and +18.6 ps at FF; `shift`: +833.2 and +81.7 ps at SS, +1278.2 and +37.0 ps at FF |
| Routing attempts | 4: two `NAND2` of group 48 blocked by a held `M2` wire, then keep-outs for 7 and 2 corner-spacing markers |

Sign-off of the change, `signoff run signoff/dpd_est_eco1.toml` on the second version's database, passed 30 checks, `frozen`, `goals`, `equiv`, `rtl`, `routing`, `drc`, `slack` and `gatesim` among them, and failed `record` alone, because `runs/signoff.csv` had no row for `dpd_est_eco1` yet; `--record` on the same database then ended `SIGNOFF PASS` with 30 checks. The project's scripts passed on the changed database. Targets of the changed database (R22):

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 941 ps at SS with OCV | `func` slack +18.5 ps at SS, as in R21 |
| Hold | 0 ps at FF | +2.2 ps at FF, as in R21 |
| Core-clock skew | 80 ps at SS | 76.9 ps: flops 275.3 to 344.0 ps, SRAM clock pins 267.1 to 286.3 ps |
| Insertion delay | 350 ps at SS | latest sink 344.0 ps |
| West port registers | 320 to 350 ps at SS | 326.5 to 343.6 ps |
| Port registers around their mean | 30 ps at SS, TT and FF | 9.7, 9.6, 9.6 ps (`pclk`: 19.3, 14.8, 12.3) |
| Clock-pin slew | 60 ps at every tree pin, corner and mode | 53.9 ps at SS, 45.0 at TT, 46.1 at FF over 9,221 pins |
| Hold buffers | under 10% of cell area | 1.28% (1,893 buffers), as in R21 |
| Idle power | at most 15% of full load at SS | 5.64% (1.384 of 24.537 mW, standard cells, spares included) |
| SLVT cells | at most 28% | 0.81% (665 cells) |
| Static IR drop | 3% per rail | 1.08% on `VSS` (6.8 mV) |
| Spare cells | a group within about 20 um of every logic cell | 21.6 um at most over the groups with a free cell; 32.5 um to a free `AOI22x1` |
| Scan | full scan | 7,416 flops in 8 chains, `spare_48_sdfh0` in chain 7 (209 flops); scan-shift simulation passed |

### Open for release 1.2

- The release run itself. `runs/signoff.csv` holds the change's rows from R22's database (`signoff run --record` ended `SIGNOFF PASS` on 30 checks), and the release run is to renew them from its own.
- The scratch router does not see corner spacing against held wires, so the patch's wiring is made clean by keep-outs over up to six attempts, and each attempt's router run spends about 10 minutes on a marker between a branch and its own held wire that it cannot clear. The change's build took an hour in R22, four attempts and the final report.
- Two spare `NAND2` cells of group 48 cannot be reached without moving a held `M2` wire, and the patch leaves them out.
- After the change, the nearest free `AOI22x1` is 32.5 um from the farthest logic cell, over the 20 um that the spare grid aims at; every other type stays within 21.6 um.
- The items open in release 1.1 stay open.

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
- The scan inputs are false paths in `func`, with a proof per scan cell (`scripts/prove_scan_in_func.sh`). The flow's own SDC, not sign-off's, leaves `scan_en` without a setup check.
- The block is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit `5d9ee1d`, and the outline with it: die and core 264.384 x 165.240 um, 43,686.8 um2. From here on an RTL change needs a reason from a report, a review finding or a failing test.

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
| `handoff/` | the committed hand-off LEF and Liberty at SS, TT and FF of release 1.1, written by `make views`, and release 1.2's in `handoff/release_1.2/`, written by `make eco1-views` |
| `eco/` | release 1.2's patch of the RTL and testbench, and the scripts that patch, route and check the final database |

## Tools

The project needs the installed `signoff` command (its sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model vectors, `signoff run --only lock,design,bench,coverage,mutants` for release 1.1 and for release 1.2's patched RTL, release 1.2's bench cases on release 1.1's RTL (each must fail), the four-state simulation, and the flow through placement with the floorplan check and `signoff run --early` |
| `make signoff` | the whole flow from synthesis to GDS under `build/flow/`, the clock-slew and hold ECO on the routed database, the hand-off views in `build/views/`, each read back, then `signoff run` beside the scan shift, four-state, clock, clock-slew, target, spare and power scripts, each logged in `build/checks/`; then release 1.2: the base checksum, the patch, its routing and rule check, the views in `build/views_eco1/`, `signoff run signoff/dpd_est_eco1.toml` and the same scripts with the patch path report on the changed database; fails if any step fails |
| `make eco1` | release 1.2's change alone, on the final database of release 1.1 |
| `make abstract-top` | the abstract of `build/views/` in a small top, routed from its edge to every signal pin |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make module-cells TAPS=n` | cell count per module at a given TAPS |
| `make pin-order` | west-edge pin order, as placed |
| `make image` | layout picture of a stage (`IMAGE_ROUTED=1` for the wiring) |

Each flow stage reruns when the content of its inputs changes.
