# Back-end stages of dcc, included from the Makefile

# Threads for every back-end stage
BACKEND_THREADS ?= 8

# Last iteration of detailed routing, counted from 0, the script's own when empty
ROUTE_ITERATIONS ?=

# Timing ECO on the routed database, 0 to pass the routed database on unchanged
ECO ?= 1

BACKEND := build/backend
BACKEND_LOGS := $(BACKEND)/logs
BACKEND_REPORTS := $(BACKEND)/reports
BACKEND_TCL := $(STAGE_TCL) flow/backend_settings.tcl flow/backend_common.tcl
BACKEND_ENV := DCC_ORFS_VARS=$(VARS) DCC_REPORTS=$(BACKEND_REPORTS) QT_QPA_PLATFORM=offscreen
BACKEND_OPENROAD := openroad -no_init -no_splash -exit
MODES := FUNC_HI FUNC_LO SHIFT

# Fail a stage whose database was not written
# OpenROAD exits with status 0 after a crash (signal 11), so the stage's own output is the test.
CHECK_WRITTEN = test -s $@ || { echo "$@ was not written"; exit 1; }

# Record the wall time and the peak memory of a stage
BACKEND_TIME = /usr/bin/time -f "$(notdir $@) %e s %M kB" -o $(BACKEND_LOGS)/$(basename $(notdir $@)).time

.PHONY: cts cts-repair global-route route eco final gds backend-times

cts: $(BACKEND_REPORTS)/6_cts.done
cts-repair: $(BACKEND_REPORTS)/7_repair.done
global-route: $(BACKEND_REPORTS)/8_grt.done
route: $(BACKEND)/9_route.odb
eco: $(BACKEND)/9_eco.odb
final: $(BACKEND_REPORTS)/10_final.done
gds: $(BACKEND)/10_final.gds

backend-times:
	cat $(BACKEND_LOGS)/*.time

# Copy the placement, since placement rewrites it in place, and stamp the copy
$(BACKEND)/place.stamp: $(BUILD)/5_place.odb FORCE
	mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	cp $(BUILD)/5_place.odb $(BACKEND)/5_place.new
	scripts/stamp.sh $@ $(BACKEND)/5_place.new

$(BACKEND)/5_place.odb: $(BACKEND)/place.stamp
	cp $(BACKEND)/5_place.new $@

# Stamp each stage's inputs by content
$(BACKEND)/cts.stamp: $(BACKEND)/place.stamp FORCE
	scripts/stamp.sh $@ $< flow/cts.tcl flow/scan_order.tcl $(BACKEND_TCL) $(CONSTRAINTS)

$(BACKEND)/repair.stamp: $(BACKEND)/cts.stamp FORCE
	scripts/stamp.sh $@ $< flow/cts_repair.tcl $(BACKEND_TCL) $(CONSTRAINTS)

$(BACKEND)/grt.stamp: $(BACKEND)/repair.stamp FORCE
	scripts/stamp.sh $@ $< flow/global_route.tcl $(BACKEND_TCL) $(CONSTRAINTS)

$(BACKEND)/route.stamp: $(BACKEND)/grt.stamp FORCE
	echo "$(ROUTE_ITERATIONS)" > $(BACKEND)/route_iterations.txt
	scripts/stamp.sh $@ $< flow/detail_route.tcl $(BACKEND_TCL) $(BACKEND)/route_iterations.txt

$(BACKEND)/eco.stamp: $(BACKEND)/route.stamp FORCE
	echo "$(ECO)" > $(BACKEND)/eco_enabled.txt
	scripts/stamp.sh $@ $< flow/eco.tcl flow/spef_nets.py $(BACKEND_TCL) $(CONSTRAINTS) $(BACKEND)/eco_enabled.txt

$(BACKEND)/final.stamp: $(BACKEND)/eco.stamp FORCE
	scripts/stamp.sh $@ $< flow/final.tcl $(BACKEND_TCL)

$(BACKEND)/gds.stamp: $(BACKEND)/final.stamp FORCE
	scripts/stamp.sh $@ $< flow/gds.tcl

$(BACKEND)/report.stamp: FORCE
	scripts/stamp.sh $@ flow/backend_report.tcl $(BACKEND_TCL) $(CONSTRAINTS)

# Run the stages, each from the previous database
$(BACKEND)/6_cts.odb: $(BACKEND)/cts.stamp $(BACKEND)/5_place.odb
	rm -f $@
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/5_place.odb DCC_OUT=$@ \
	  DCC_SPEF=$(BACKEND)/6_cts.spef $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(BACKEND_LOGS)/6_cts.log
	$(CHECK_WRITTEN)

# Repair the functional mode at 850 MHz, then hold in shift, then the functional mode again
# Hold delay that shift needs at an input can cost the same input's functional setup, and the last pass gives setup
# the last word there.
$(BACKEND)/7_repair.odb: $(BACKEND)/repair.stamp $(BACKEND)/6_cts.odb
	rm -f $@
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/6_cts.odb DCC_OUT=$(BACKEND)/7_repair_func.odb \
	  DCC_SPEF=$(BACKEND)/7_repair_func.spef DCC_MODE=FUNC_HI $(BACKEND_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BACKEND_LOGS)/7_repair_func.log
	$(BACKEND_TIME) -a env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/7_repair_func.odb DCC_OUT=$(BACKEND)/7_repair_shift.odb \
	  DCC_SPEF=$(BACKEND)/7_repair_shift.spef DCC_MODE=SHIFT $(BACKEND_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BACKEND_LOGS)/7_repair_shift.log
	$(BACKEND_TIME) -a env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/7_repair_shift.odb DCC_OUT=$@ \
	  DCC_SPEF=$(BACKEND)/7_repair.spef DCC_MODE=FUNC_HI $(BACKEND_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BACKEND_LOGS)/7_repair.log
	$(CHECK_WRITTEN)

$(BACKEND)/8_grt.odb: $(BACKEND)/grt.stamp $(BACKEND)/7_repair.odb
	rm -f $@
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/7_repair.odb DCC_OUT=$@ \
	  DCC_SPEF=$(BACKEND)/8_grt.spef DCC_PICTURE=$(BACKEND)/congestion.png \
	  $(BACKEND_OPENROAD) flow/global_route.tcl 2>&1 | tee $(BACKEND_LOGS)/8_grt.log
	$(CHECK_WRITTEN)

$(BACKEND)/9_route.odb: $(BACKEND)/route.stamp $(BACKEND)/8_grt.odb
	rm -f $@
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/8_grt.odb DCC_OUT=$@ \
	  DCC_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(BACKEND_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BACKEND_LOGS)/9_route.log
	$(CHECK_WRITTEN)

# Repair setup on the extracted routes by Vt swaps, which leave every wire in place
$(BACKEND)/9_eco.odb: $(BACKEND)/eco.stamp $(BACKEND)/9_route.odb
	rm -f $@
	if [ "$(ECO)" = 0 ]; then echo "ECO=0: the routed database passes on unchanged" | tee $(BACKEND_LOGS)/9_eco.log; \
	  cp $(BACKEND)/9_route.odb $@; exit 0; fi; \
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/9_route.odb DCC_OUT=$@ \
	  DCC_SPEF=$(BACKEND)/9_route.spef $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(BACKEND_LOGS)/9_eco.log
	$(CHECK_WRITTEN)

$(BACKEND)/10_final.odb: $(BACKEND)/final.stamp $(BACKEND)/9_eco.odb
	rm -f $@
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_THREADS=$(BACKEND_THREADS) DCC_IN=$(BACKEND)/9_eco.odb DCC_OUT=$@ \
	  DCC_DEF=$(BACKEND)/10_final.def DCC_NETLIST_OUT=$(BACKEND)/10_final.v DCC_SPEF=$(BACKEND)/10_final.spef \
	  DCC_PLACED=$(BACKEND)/5_place.odb DCC_PICTURE=$(BACKEND)/10_final.png $(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(BACKEND_LOGS)/10_final.log
	$(CHECK_WRITTEN)

$(BACKEND)/10_final.gds: $(BACKEND)/gds.stamp $(BACKEND)/10_final.odb
	$(BACKEND_TIME) env $(BACKEND_ENV) DCC_DEF=$(BACKEND)/10_final.def DCC_GDS=$@ \
	  $(BACKEND_OPENROAD) flow/gds.tcl 2>&1 | tee $(BACKEND_LOGS)/10_gds.log

# Time every mode at both corners on a stage's parasitics, one session each, and fail if any session fails
$(BACKEND_REPORTS)/%.done: $(BACKEND)/%.odb $(BACKEND)/report.stamp
	rm -f $@
	pids=(); \
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    env $(BACKEND_ENV) DCC_THREADS=1 DCC_IN=$(BACKEND)/$*.odb DCC_SPEF=$(BACKEND)/$*.spef DCC_STAGE=$* \
	      DCC_MODE=$$mode DCC_CORNER=$$corner $(BACKEND_OPENROAD) flow/backend_report.tcl \
	      > $(BACKEND_LOGS)/report_$*_$${mode}_$$corner.log 2>&1 & \
	    pids+=($$!); \
	  done; \
	done; \
	failed=0; \
	for pid in $${pids[@]}; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(BACKEND_LOGS)/report_$*_*.log; exit 1; fi
	cat $(BACKEND_REPORTS)/$*_*_timing.txt $(BACKEND_REPORTS)/$*_*_clocks.txt
	touch $@

# Hand-off views, each written in a session of its own
# With several corners loaded, a model would take the slow corner's delays at the fast one too.
VIEWS := build/views
VIEW_SESSIONS := lef:slow FUNC_HI:slow FUNC_LO:slow SHIFT:slow lib:slow lib:fast
VIEW_CHECKS := $(VIEWS)/checks
VIEW_SIGNOFF := build/signoff/dcc
PICTURES := build/pictures

# Sessions run at once
VIEW_JOBS ?= 6

# Fail a check whose session ended before its verdict
# OpenROAD exits with status 0 after a crash, so the check's last line is the test.
CHECK_PASSED = grep -q '^Checked with 0 misses'

.PHONY: views pin-table picture worst-paths
views: $(VIEWS)/views.done

$(VIEWS)/views.stamp: $(BACKEND)/gds.stamp FORCE
	scripts/stamp.sh $@ $< flow/views.tcl $(BACKEND_TCL) $(CONSTRAINTS) signoff/dcc.toml scripts/check_lef.tcl \
	  scripts/check_liberty.py scripts/check_netlist_sdc.tcl scripts/views_timing.sh scripts/views_manifest.sh

$(VIEWS)/views.done: $(VIEWS)/views.stamp $(BACKEND)/10_final.gds
	rm -f $@
	failed=0; \
	for session in $(VIEW_SESSIONS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(VIEW_JOBS) ]; do wait -n || failed=1; done; \
	  env $(BACKEND_ENV) DCC_IN=$(BACKEND)/10_final.odb DCC_SPEF=$(BACKEND)/10_final.spef DCC_VIEWS=$(VIEWS) \
	    DCC_VIEW=$${session%:*} DCC_CORNER=$${session#*:} $(BACKEND_OPENROAD) flow/views.tcl \
	    > $(VIEWS)/$${session/:/_}.log 2>&1 & \
	done; \
	while [ $$(jobs -rp | wc -l) -gt 0 ]; do wait -n || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(VIEWS)/*.log; exit 1; fi
	cp $(BACKEND)/10_final.gds $(VIEWS)/dcc.gds
	cp $(BACKEND)/10_final.v $(VIEWS)/dcc.v
	cp $(BACKEND)/10_final.spef $(VIEWS)/dcc.spef

# Copy the signed-off timing reports of each mode at SS and FF
	scripts/views_timing.sh $(VIEW_SIGNOFF) $(BACKEND)/10_final.odb $(VIEWS)/timing

# Read every view back, then list the views, each step to the end even when another fails
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	failed=0; \
	env $(BACKEND_ENV) DCC_IN=$(BACKEND)/10_final.odb DCC_LEF=$(VIEWS)/dcc.lef $(BACKEND_OPENROAD) scripts/check_lef.tcl \
	  2>&1 | tee $(VIEW_CHECKS)/lef.txt; \
	$(CHECK_PASSED) $(VIEW_CHECKS)/lef.txt || failed=1; \
	scripts/check_liberty.py $(VIEWS)/dcc_func_hi.sdc signoff/dcc.toml $(VIEWS)/dcc_slow.lib $(VIEWS)/dcc_fast.lib 2>&1 | tee $(VIEW_CHECKS)/liberty.txt \
	  || failed=1; \
	for mode in $(MODES); do \
	  while [ $$(jobs -rp | wc -l) -ge $(VIEW_JOBS) ]; do wait -n; done; \
	  env $(BACKEND_ENV) DCC_VIEWS=$(VIEWS) DCC_MODE=$$mode $(BACKEND_OPENROAD) scripts/check_netlist_sdc.tcl \
	    > $(VIEW_CHECKS)/netlist_sdc_$$mode.txt 2>&1 & \
	done; \
	wait; \
	for mode in $(MODES); do \
	  grep -E '^(PASS|FAIL)' $(VIEW_CHECKS)/netlist_sdc_$$mode.txt; \
	  $(CHECK_PASSED) $(VIEW_CHECKS)/netlist_sdc_$$mode.txt || { tail -n 5 $(VIEW_CHECKS)/netlist_sdc_$$mode.txt; failed=1; }; \
	done; \
	scripts/views_manifest.sh $(VIEWS) $(BACKEND)/10_final.odb || failed=1; \
	cat $(VIEWS)/MANIFEST; \
	exit $$failed
	touch $@

# Write the pin order table from the final database
pin-table:
	env $(BACKEND_ENV) DCC_IN=$(BACKEND)/10_final.odb DCC_PIN_TABLE=doc/pin_order.rst $(BACKEND_OPENROAD) scripts/pin_table.tcl

# Draw the final layout by unit and the global route's congestion
picture:
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit scripts/layout_picture.py $(BACKEND)/10_final.odb $(PICTURES)/layout.png
	QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit scripts/layout_picture.py --congestion $(BACKEND)/8_grt.odb \
	  $(PICTURES)/congestion.png

# Write the worst path of each mode, corner and check from the views' copies of the sign-off reports
# RUN names the run in the excerpt, which goes to runs/.
RUN ?= latest
worst-paths:
	python3 scripts/timing_excerpts.py $(VIEWS)/timing runs/$(shell echo $(RUN) | tr A-Z a-z)_worst_paths.rst --run $(RUN)
