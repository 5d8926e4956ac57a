Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it, working concrete cases through it. A second
reading of the plan added the cases DR-18 to DR-20. After the first full
pass the clock plan was changed to a tree balanced by construction, and a
reading of that change, costed from the kit's SS, TT and FF tables, found
DR-21 to DR-25. Release 1.1 added spare cells, an abstract of every layer
and margin on the clock nets, and a reading of that plan against the
release 1.0 scripts and records found DR-26 to DR-31. Release 1.2 changes
the register file as a metal-only change of release 1.1, and a reading of
that plan against the register file, the interface, the spare cells and
the release 1.1 records found DR-32 to DR-36. Each finding below
has its fix and the test or run that covers it. The bench runs are those of
the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The reference count started at the first ``ref_valid`` after the
       synchronized start and the observation count at the first
       ``obs_valid``, so the same ``D`` paired observations with samples up
       to 6 apart depending on the start cycle.
     - Serious
     - The origin is taken from the streams, never from the start command.
       Observation 0 is the first observation after the capture arms, and
       the origin word follows it at a calibrated word phase.
     - Bench ``phase``: five captures started 0 to 4 cycles after an
       observation slot give the same pairing, checked bit for bit against
       the model.
   * - DR-2
     - Observation ``j+2`` issued its model products in the cycles in which
       the coefficients from ``j`` became readable, so with a multiplier
       latency of 4 it used those from ``j-1``.
     - Serious
     - Model products at R-6 to R-4, the rule stated as "c(k,m) from j
       readable when j+2 issues its order-k product", latency 3.
     - Bench ``workload``: coefficients bit-exact with the model of the
       n+2 loop over 1 and 4 passes. Lane assertion on the
       read-after-update order.
   * - DR-3
     - A throughput figure taken from start to ``irq`` carried 70 to 90
       cycles of fixed latency and ``pclk`` jitter, and could not tell a
       lost frame per pass.
     - Serious
     - ``cycles_per_update = (T4 - T1) / (3 x 1024)``, both from the start
       write to the first ``coef_valid`` on one capture, goal 8.005.
     - Bench ``workload`` prints the figure (8.000). Sign-off goal
       ``bench_cycles_per_update``.
   * - DR-4
     - With synchronous reset and a closed root gate, the ``coef_valid``
       flop woke at 1 and kept a random word on the port through reset.
     - Serious
     - Every gate enable is ORed with its domain's synchronized reset, and
       the minimum reset length counts the gate's latch cycle.
     - Bench ``reset_transfer`` and ``reset_run`` from a random start
       state. ``scripts/sim_four_state.sh`` on the RTL and on R08's final
       netlist. Gate simulation from random and all-ones starts (sign-off
       ``gatesim``, 22 runs passed on R08's final netlist).
   * - DR-5
     - A reset of one domain alone created or lost commands, gave a false
       done, or left BUSY set for good.
     - Serious
     - Both ends of every crossing reset on either domain's reset. During a
       core reset the register file refuses commands with ``pslverr`` and
       shows CORE_RESET. Minimum reset 50 ns.
     - Bench ``reset_transfer``, ``reset_event_core`` and
       ``reset_event_apb``: each reset alone in each cycle of a command,
       status and coefficient transfer, and an access in the first cycle
       after each reset.
   * - DR-6
     - A STATUS read right after START returned the previous run's status.
     - Serious
     - The register file sets BUSY and clears DONE itself on accepting a
       start.
     - Bench ``workload``: START followed by a back-to-back STATUS read.
   * - DR-7
     - Each SRAM's gate hung under either ``cap`` or ``est``, so one phase
       could not reach the memory.
     - Serious
     - A third root gate ``mem``, open during capture or estimation, with
       the 20 SRAM gates below it.
     - Clock report per SRAM and per gated branch (R08: every SRAM clock
       pin on ``clk``, 307.3 to 357.5 ps at SS). Gate simulation of the
       bench on the final netlist (sign-off ``gatesim``, R08).
   * - DR-8
     - The north row needed the whole core width, and the outline was
       sized before TAPS was chosen.
     - Serious
     - Outline from the synthesis at the chosen TAPS. North gap
       ``W - 197.8`` at least 20 um, south pin gap ``W - 230.5`` at least
       8 um.
     - ``scripts/check_floorplan.tcl`` in CI. R05: north gap 66.62 um,
       south pin gap 33.90 um.
   * - DR-9
     - Insertion delay was only a ceiling, so a short tree left the
       actuator's ports 90 ps off.
     - Serious
     - 350 ps at SS, west port registers at 320 to 350 ps, short trees
       padded, port registers within 30 ps of the mean at every corner.
     - Clock report at SS, TT and FF per port-register group, SRAM and
       gated branch. R08 misses: latest sink 403.0 ps, west port registers
       342.5 to 398.0 ps, port registers up to 38.7 ps from their mean.
   * - DR-10
     - The kit's SRAM model drives X after an edge with ``ce_in`` low, so a
       bank clocked every cycle gave X on odd samples.
     - Minor
     - SRAM gates open only in access cycles. Read registers load in the
       cycle after a read.
     - Every bench run on the RTL, with SRAM models that drive X the same
       way.
   * - DR-11
     - The kit's SRAM models OR each write into the old word.
     - Minor
     - The project's simulations use models that overwrite and start with
       random contents.
     - Bench ``saturate``: two captures of different data, the second
       checked alone.
   * - DR-12
     - The first observations of each pass were modelled with zero-filled
       windows.
     - Minor
     - Frames still run, with the update forced to zero where
       ``8j + p < TAPS + 5``.
     - Bench ``phase`` and ``workload`` (p = 3, 5 passes in all).
   * - DR-13
     - A coefficient could wrap and leave the port with its sign flipped.
     - Minor
     - Coefficient accumulation and port formatting saturate.
     - Bench ``saturate`` with the saturate and rails cases.
   * - DR-14
     - Coefficients restored over APB while idle sat behind a closed gate.
     - Minor
     - An APB coefficient transfer opens the estimation branch's gate for
       the transfer.
     - Bench ``meet``: coefficients written and read back while idle,
       then used by the next estimation.
   * - DR-15
     - A 20 ps SRAM clock lead at SS leaves a few ps of hold short on about
       1,350 SRAM inputs at FF.
     - Minor
     - About one hold buffer per SRAM input is budgeted.
     - Hold-buffer share from the final layout. R08: 2,333 buffers,
       1.56% of cell area.
   * - DR-16
     - With much SLVT, leakage at SS left idle power near the 15% limit.
     - Minor
     - RVT flops and most logic, LVT clock tree and near-critical paths,
       SLVT only where needed.
     - Idle and full-load power at SS from the workload. R08: idle 5.97%
       of full load, SLVT 0.07% of cells.
   * - DR-17
     - The decimator estimate left no room for its delay line.
     - Minor
     - Delay line carried in the estimate.
     - Cell count per module at the first synthesis, recorded with the
       choice of TAPS.
   * - DR-18
     - Reference words arrive every 1.081 cycles, so an observation near a
       word is seen with it in one capture and a cycle apart in the next.
       Taking the first word at or after observation 0 moved the origin by
       two samples between captures.
     - Serious
     - An ungated modulo-4 word count. The first observation after a core
       reset calibrates an origin phase two words away from the
       observations, and every capture starts at that phase.
     - Bench ``jitter`` (two seeds): streams with realistic jitter,
       captures whose observation 0 falls before, with and after its word,
       bit-exact results.
   * - DR-19
     - A closed ``cap`` gate could hold a registered ``obs_valid`` from the
       end of the last capture, which the next capture took as
       observation 0.
     - Serious
     - The valid registers and word count run on the free clock, and a
       capture arms 4 cycles after it starts, once every input register
       has been reloaded.
     - Bench ``saturate``: back-to-back captures with the streams running
       through the end of the first.
   * - DR-20
     - An estimation outlasts a ``presetn`` reset, which cleared BUSY and
       the sampled configuration while the core ran. A core reset left
       BUSY set for good.
     - Serious
     - The sampled configuration is reset by the core reset only. BUSY
       follows the synchronized core busy level. BUSY and DONE clear when
       the core reset is seen in ``pclk``.
     - Bench ``reset_run`` (two seeds): ``presetn`` alone and ``rst_n``
       alone mid-estimation, each followed by status checks and a new
       start.
   * - DR-21
     - The leaf level was left to the tool's builder, which clusters no
       sinks on a net of 200 or fewer. An 80-flop gated net hung on one
       ``BUFx4f`` with 77 to 121 ps of slew at SS, against 35 ps on an
       8-flop net, and the 41 ps between them used the whole flop spread.
     - Serious
     - The leaf level is scripted. Every gated net, and every group of
       ungated flops, gets exactly one level of leaf buffers of at most 20
       flops within 30 um. A gate with more than 6 leaf buffers is cloned.
       The builder is not run, and the tree's cells are fixed in place.
     - Run R13 (tree only, R10's placement): arrival table by branch and
       region, drivers by number of leaf buffers (1 to 6), clock-pin slew
       at most 48.7 ps at SS. R14's slew check at every tree pin failed at
       SS on two routed nets of ``ICGx2`` gates (64.0 ps). The ECO of R15
       and of the release run R16 upsized them, and the check passed
       (58.8 ps at most at SS).
   * - DR-22
     - The stage budget of 250 ps was 55 to 100 ps short. Costed from the
       tables in LVT, trunk, root gate, three distribution stages, leaf
       gate, leaf buffer and wire add up to 306 to 352 ps at SS before any
       padding, and padding can only add.
     - Serious
     - Stages costed from the tables and built in SLVT. The build target
       is a latest sink at or under 350 ps before padding, and the trunk
       is padded last by what remains.
     - Stage table in the specification (section "Clock tree"). R13 and
       R14: latest sink 322.1 ps at SS before padding, 340.8 ps after, on
       the flow's estimate. R16, routed: latest sink 346.3 ps at SS,
       SLVT cells 0.78%, idle power 5.48% of full load.
   * - DR-23
     - An ``ICGx4`` LVT SRAM gate drives the 25 fF SRAM clock pin with
       83.5 ps of slew at SS. A gate strong enough for the pin is also
       faster than a flop's gate and leaf buffer, so the SRAM pin leads its
       writers by 34 to 52 ps.
     - Serious
     - SRAM gates are ``ICGx8DC``, beside their macros, with a buffer of
       their own one level up, sized and padded toward a 30 ps lead on the
       registers that write the SRAM.
     - R13 and R14: SRAM leads 17.5 to 33.9 ps at SS on the flow's
       estimate (bank 2 under the 20 ps planned). R16's clock report: SRAM
       clock pins 279.2 to 304.3 ps at SS against flops 284.8 to 346.3 ps,
       SRAM pin slew within the slew check at SS, TT and FF.
   * - DR-24
     - The control state machine, the synchronizers and the gate-enable
       flops run with every root gate closed, but had no branch of their
       own. Hung from the trunk they arrive at 55 to 75 ps against 310 to
       350 ps for the rest.
     - Minor
     - An always-on branch beside the root gates, behind a buffer of about
       a root gate's delay, with its own distribution.
     - R13: arrival table rows ``aon``. R16's clock report row "clk,
       before any gate": 118 sinks at 285.9 to 336.1 ps at SS, 223.1
       to 258.5 at TT and 189.2 to 215.6 at FF.
   * - DR-25
     - The flow's tree stage calls the builder with long-wire repair
       unless the call is replaced, which puts back the trunk repair
       buffers that cost 48 ps in R09.
     - Minor
     - The tree hook builds the tree and replaces the builder's command
       for the rest of the stage.
     - Tree log of R13, R14 and R16: "built by flow/clock_tree.tcl,
       builder not run", and only ``clock_trunk`` and its pad between the
       pin and the root gates.
   * - DR-26
     - Spare flops created ``dont_touch`` stop the tree script, which
       disconnects and reconnects every clock pin that it hangs on a leaf
       buffer (ODB-0370, ODB-0369). Scan stitching also chained every
       ``SDFH`` cell, spares included.
     - Serious
     - Spare flops are fixed but take ``dont_touch`` only in the tree
       stage's last hook, after they hang on their leaf buffers. Ties and
       supplies are connected before the gates take ``dont_touch``. Scan
       stitching leaves every ``spare_*`` cell out, and the floorplan
       check fails a spare in a chain.
     - R18: placement log "54 groups, 10 in 9 channels, 864 cells, 108
       flops", tree log "108 spare flops on the nearest ungated leaf
       buffer of their branch" and "108 spare flops set dont_touch".
       Floorplan check on R18's placement: 7 clk chains of 1,029 to 1,030
       flops, "108 spare flops in none"; bad input
       ``tests/cases/floorplan_spare_in_chain.tcl`` fails it.
   * - DR-27
     - The plan left a spacing ring around the M9 supply pins open while
       its own read-back fails any uncovered point, and the read-back still
       failed every obstruction outside M1 to M7. Whole-layer obstructions
       over pins are known to stop a top's pin access on this kit.
     - Serious
     - One rule on every layer from M1 to M9: pin or obstruction, except a
       cut-out around each pin. The read-back applies the same rule. A
       cut-out of one pitch stopped pin access with DRT-0073, so the
       cut-out is the larger of one pitch and the layer's spacing beside a
       wide shape (72 nm on M4 to M7).
     - R17: the small top routes a wire to all 239 signal pins with 0
       markers. The read-back passes on the new abstract and fails on
       release 1.0's LEF and on ``tests/cases/views_no_m8_obstruction.tcl``.
   * - DR-28
     - ``make signoff`` ran ``signoff run`` first and built the views last,
       so on a clean checkout the ``rebuilt`` check found no built view,
       and in a used tree it compared the previous run's views.
     - Serious
     - ``make signoff`` builds and reads back the views from the ECO's
       database before ``signoff run``.
     - Runs R19 and R20, clean-checkout ``make signoff``: the views step
       starts once the ECO ends, ahead of every check. In R20 ``rebuilt``
       failed against R19's committed Liberty, as it must after a change
       of the tree, and passed once R20's views were committed. R21, the
       release run of ``643584f``, passed ``rebuilt`` in its own checkout.
   * - DR-29
     - A regular 30 um grid puts groups in only four of the nine bank
       channels, and the registers at the SRAM inputs, the farthest
       channel cells, were 45 to 60 um from a group.
     - Serious
     - One group per 60 um of every bank channel, found by query, and the
       grid only over the other rows. The spare report gives the groups per
       channel and the largest distance from a logic cell to a group.
     - Spare report on R18's placement; bad input
       ``tests/cases/spares_channel_group_removed.tcl`` fails it.
   * - DR-30
     - Every spare flop was on ``clk``, so a fix in the register file on
       ``pclk`` would have to move a flop's clock pin to a ``pclk`` net and
       change two tree nets.
     - Serious
     - The two groups nearest the register file hang their flops on
       ``pclk`` leaf buffers, and the two nearest the control logic on the
       always-on branch.
     - Spare report by clock branch on R18's placement and R19's final
       database: 100 spare flops on ``est``, 4 always-on, 4 on ``pclk``.
       R20's clock report: 104 spare flops on ``clk`` at 277.1 to 344.0
       ps, 4 on ``pclk`` at 103.8 to 104.7 ps at SS.
   * - DR-31
     - The bank-2 SRAM lead cannot be mended at its group's root, because
       that buffer also serves another slice, and a pad only delays the
       SRAM clock. Split ``mem`` drivers at the largest size would leave
       no size free.
     - Minor
     - One SRAM group per facing pair, each with its own buffer sized
       toward its own writers. The half level's drivers are ``BUFx16f``,
       one for each side of the half.
     - R18 tree log: SRAM leads 24.3 to 33.2 ps at SS on the tree's
       estimate, bank 2 at 33.1 and 33.2 ps, the same in R20. R20's slew
       report: every clock net with its driver and size, 53.9 ps at most at
       SS after the ECO. The ECO took one ``mem`` east half driver to
       ``BUFx24`` in R19 and R20, so that net has no larger size left.
   * - DR-32
     - An incremental detailed route also moves neighbouring wires and
       clock trunks, whatever their wire type. Near the ``pclk`` groups,
       the ``clk`` entry and the APB pins, one moved clock wire would fail
       slew, skew (76.9 of 80 ps), the latest sink (344.0 of 350 ps) or
       hold (+2.2 ps), as neighbours did to two ``mem`` nets in R19, and no
       cell may be changed to repair it.
     - Serious
     - Only the patch's nets are routed. Every other signal net is held as
       a special net of the same shapes while they are, and a pin that
       cannot be reached without moving a held wire is reported and its
       spare cell left out.
     - R22: ``[frozen]`` with ``base_layers``, ``clock_tree``, ``ports``,
       ``pins``, ``pin_order`` and ``outline``, and the goal of no more
       nets rerouted than the patch's 39. Nets that only gain a pin keep
       their wire and get a branch. The clock report, clock-pin slew,
       port-register and target scripts run on the changed database.
   * - DR-33
     - Leaving the new flop out of the chains with ``SI`` and ``SE`` tied
       low gives up full scan: the flop can be neither loaded nor unloaded,
       the faults of its cone and of the new ``irq`` and ``prdata`` terms
       are untestable, and the ``irq`` flop captures an unknown in scan
       capture when the new term decides it.
     - Serious
     - The spare flop joins the ``pclk`` chain in metal between the two
       linked flops whose hop it lengthens least, with ``SE`` on their
       local ``scan_en`` net.
     - R22: ``scripts/scan_chains.tcl`` traces chain 7 at 209 flops with
       ``spare_48_sdfh0`` in it, and the scan-shift simulation of the
       changed netlist passes through every chain.
       ``tests/cases/scan_chain_si_moved.tcl`` fails the tracer.
   * - DR-34
     - A configuration of another name had no locked limits file of its
       name, so the lock could not show that the same limits bind it, and
       its record rows would fall under the level's name.
     - Serious
     - The locked ``dpd_est_eco1.limits.toml`` includes the level's limits,
       and the change's configuration is ``signoff/dpd_est_eco1.toml``,
       named ``dpd_est_eco1``, with its ``[frozen]`` table and goals.
     - ``signoff run --only lock`` passes on both configurations (CI runs
       it with each bench). R22's rows for ``dpd_est_eco1`` in the record.
   * - DR-35
     - The plan leaned on a byte-identical rebuild of R21, shown only on
       one host. A rebuild that differs stops on a checksum, and without
       one the patch's generated instance and net names (a hold buffer's,
       a gate's) point at other logic.
     - Serious
     - The patch finds every net by RTL register and port names or by its
       logic function, and the spare groups by clock branch and distance,
       never by a generated name. ``[frozen]`` is taken against the
       rebuilt base. ``eco/base.sha256`` holds R21's checksum, the build
       says whether the base matches, and ``make signoff`` fails when it
       does not.
     - R22's patch log names each net found and by which rule, and its
       base check line says that the rebuilt base equals R21's. The patch
       was made in R22 from three copies of the base, with the same nets
       found and the same cells taken each time.
   * - DR-36
     - With the enable in ``IRQ_EN`` bit 1, a release 1.1 driver that
       writes all ones to ``IRQ_EN``, which the release 1.1 interface
       allows, and clears only DONE gets an ``irq`` that stays high after
       its first capture until the next capture starts.
     - Serious
     - The enable is ``IRQ_CAPTURE`` at 0x01C, an unused word that release
       1.1 reads as 0 and ignores on write.
     - Bench case ``irq_legacy_driver``: an all-ones write to ``IRQ_EN``,
       then a capture, with ``irq`` low. It fails on release 1.1's RTL.
