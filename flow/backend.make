# back end: clock tree, routing, final layout, hand-off views and sign-off
# Each stage reruns when its scripts, its section of flow/backend.mk or the stage before it change.

CTS_SCRIPTS   := flow/cts_pre.tcl flow/cts_clock.tcl flow/cts_post.tcl
ROUTE_SCRIPTS := flow/route_pre_global.tcl flow/route_post_global.tcl
FINAL_SCRIPTS := flow/final_pre_report.tcl flow/final_post_report.tcl
VIEWS         := build/views

define backend_digest
@mkdir -p $(@D)
@{ sha256sum $(1); sed -n '/^# $(2)$$/,/^# $(3)$$/{/^#/d;/^$$/d;p}' flow/backend.mk; echo '$(ORFS_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: cts route final views signoff

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
views: $(STAMPS)/views.done

# clock tree

$(STAMPS)/cts.digest: $(STAMPS)/place.done FORCE
	$(call backend_digest,$(STAMPS)/place.digest $(CTS_SCRIPTS),clock tree,routing)

$(STAMPS)/cts.done: $(STAMPS)/cts.digest
	$(ORFS) do-cts
	grep -E "^(clock tree slow|SRAM lead|trunk padding)" $(LOGS)/4_1_cts.log
	touch $@

# routing: detailed routing starts only when global routing ends with no overflow

$(STAMPS)/route.digest: $(STAMPS)/cts.done FORCE
	$(call backend_digest,$(STAMPS)/cts.digest $(ROUTE_SCRIPTS),routing,final report and layout)

$(STAMPS)/route.done: $(STAMPS)/route.digest
	$(ORFS) do-5_1_grt
	@overflow=$$(grep -A20 "Final congestion report" $(LOGS)/5_1_grt.log | awk '$$1 == "Total" {total = $$NF} END {print total}'); \
	  echo "global route: total overflow $${overflow:-not reported}"; \
	  [ "$$overflow" = 0 ] || { echo "global route: overflow left, no detailed routing"; exit 1; }
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final report, GDS

$(STAMPS)/final.digest: $(STAMPS)/route.done FORCE
	$(call backend_digest,$(STAMPS)/route.digest $(FINAL_SCRIPTS),final report and layout,end)

$(STAMPS)/final.done: $(STAMPS)/final.digest
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# hand-off views
# The SDC of each mode is written first, since the timing models are written from the
# functional one. Each view is its own openroad session.

$(STAMPS)/views.done: $(STAMPS)/final.done flow/views.tcl flow/west_pins.tcl scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/dpd_est.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/dpd_est.v
	for view in func shift abstract SS TT FF; do \
	  VIEW=$$view VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$view || exit 1; \
	done
	PIN_ORDER_ODB=$(RESULTS)/6_final.odb PIN_ORDER_FILE=$(VIEWS)/west_pins.txt openroad -exit -no_init flow/west_pins.tcl
	@# the clock targets are judged by make signoff; a miss still leaves the report as the view
	rm -f $(VIEWS)/clock_report.txt
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_REPORT=$(VIEWS)/clock_report.txt \
	  CLOCK_WORK=$(VIEWS)/clock_work CLOCK_THREADS=$(NUM_CORES) openroad -exit -no_init scripts/clock_report.tcl || \
	  test -s $(VIEWS)/clock_report.txt
	touch $@

# sign-off: the layout, the command, then the project's own checks
# Every step runs even when one before it fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/full

signoff: final
	@failed=""; \
	signoff run signoff/dpd_est.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) || failed="$$failed signoff"; \
	scripts/sim_scan_shift.sh --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt || failed="$$failed scan_shift"; \
	scripts/sim_four_state.sh --netlist $(RESULTS)/6_final.v || failed="$$failed four_state"; \
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_REPORT=build/checks/clock_report.txt \
	  CLOCK_THREADS=$(NUM_CORES) openroad -exit -no_init scripts/clock_report.tcl || failed="$$failed clock_report"; \
	TARGET_ODB=$(RESULTS)/6_final.odb TARGET_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb TARGET_LOGS=$(LOGS) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/target_checks.tcl || failed="$$failed target_checks"; \
	scripts/power_windows.sh --odb $(RESULTS)/6_final.odb --netlist $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef \
	  --threads $(NUM_CORES) || failed="$$failed power_windows"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
