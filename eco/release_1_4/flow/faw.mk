# Release 1.4 (four-activate window) as an ECO of release 1.3, included from the Makefile

FAW := build/faw
FAW_LOGS := $(FAW)/logs
FAW_ORFS := $(CURDIR)/$(FAW)/orfs
FAW_ORFS_NETLIST := $(FAW_ORFS)/results/asap7/dcc/base/1_2_yosys.v
FAW_NETLIST := $(FAW)/1_synth.v
FAW_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json eco/dcc_faw_rtl.patch eco/dcc_faw_tb.patch scripts/faw_copy.sh

.PHONY: faw-copy faw-synth faw-bench faw-verify

faw-copy: $(FAW)/copy.done
faw-synth: $(FAW_NETLIST)

faw-bench: $(FAW)/copy.done
	signoff run signoff/dcc_faw.toml --only lock,design,bench -j $(THREADS) --out build/signoff-faw-bench

faw-verify: $(FAW)/copy.done
	signoff run signoff/dcc_faw.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff-faw-verify

# Patch a copy of rtl/ and tb/, never the committed files
$(FAW)/copy.stamp: FORCE
	scripts/stamp.sh $@ $(FAW_SOURCES)

$(FAW)/copy.done: $(FAW)/copy.stamp
	rm -f $@
	scripts/faw_copy.sh $(FAW)
	touch $@

# Synthesise the patched RTL with release 1.3's settings
$(FAW)/synth.stamp: $(FAW)/copy.done FORCE
	scripts/stamp.sh $@ $(sort $(wildcard $(FAW)/rtl/*.sv)) flow/config.mk flow/synth_keep.tcl

$(FAW_NETLIST): $(FAW)/synth.stamp
	rm -rf $(FAW_ORFS)
	mkdir -p $(FAW_LOGS)
	time $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FAW_ORFS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES="$(CURDIR)/$(FAW)/rtl/dcc_pkg.sv $(filter-out %/dcc_pkg.sv,$(sort $(wildcard $(CURDIR)/$(FAW)/rtl/*.sv)))" \
	  vars $(FAW_ORFS_NETLIST) 2>&1 | tee $(FAW_LOGS)/1_synth.log
	grep -A3 "Chip area" $(FAW_ORFS)/reports/asap7/dcc/base/synth_stat.txt
	cp $(FAW_ORFS_NETLIST) $@

# ECO stages on release 1.3's final database
FAW_BACKEND := $(FAW)/backend
FAW_REPORTS := $(FAW_BACKEND)/reports
FAW_BACKEND_LOGS := $(FAW_BACKEND)/logs
FAW_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib)
FAW_ENV := DCC_ORFS_VARS=$(VARS) DCC_REPORTS=$(FAW_REPORTS) QT_QPA_PLATFORM=offscreen DCC_THREADS=$(BACKEND_THREADS)
FAW_TCL := flow/faw_eco.tcl flow/faw_route.tcl flow/final.tcl flow/gds.tcl flow/backend_report.tcl $(BACKEND_TCL) $(CONSTRAINTS) \
  flow/spef_nets.py
FAW_TIME = /usr/bin/time -f "$(notdir $@) %e s %M kB" -o $(FAW_BACKEND_LOGS)/$(basename $(notdir $@)).time

.PHONY: faw-patch faw-repair faw-final faw-gds faw-check
faw-patch: $(FAW_BACKEND)/1_patch.odb
faw-repair: $(FAW_BACKEND)/2_repair.odb
faw-final: $(FAW_BACKEND)/10_final.odb
faw-gds: $(FAW_BACKEND)/10_final.gds

# Find the patch by register cone, then check the patched netlist against the patched synthesis
$(FAW)/patch.stamp: $(BACKEND)/final.stamp $(FAW)/synth.stamp FORCE
	scripts/stamp.sh $@ $(BACKEND)/final.stamp $(FAW_NETLIST) flow/faw_patch.py

$(FAW)/eco/edits.json: $(FAW)/patch.stamp $(BACKEND)/10_final.v $(FAW_NETLIST)
	mkdir -p $(FAW)/eco $(FAW_BACKEND_LOGS)
	python3 flow/faw_patch.py --frozen $(BACKEND)/10_final.v --patched $(FAW_NETLIST) --liberty $(FAW_LIBERTY) --def $(BACKEND)/10_final.def --substitute \
	  --edits $@ 2>&1 | tee $(FAW_BACKEND_LOGS)/0_patch_find.log

# Add the patch's cells, stitch the new registers and place the cells with every start cell locked
$(FAW_BACKEND)/patch.stamp: $(FAW)/patch.stamp FORCE
	scripts/stamp.sh $@ $< $(FAW_TCL)

$(FAW_BACKEND)/1_patch.odb: $(FAW_BACKEND)/patch.stamp $(FAW)/eco/edits.json
	rm -f $@
	mkdir -p $(FAW_REPORTS) $(FAW_BACKEND_LOGS)
	$(FAW_TIME) env $(FAW_ENV) DCC_FAW_STEP=patch DCC_IN=$(BACKEND)/10_final.odb DCC_OUT=$@ DCC_FAW_EDITS=$(FAW)/eco/edits.json \
	  DCC_CHAINS=$(FAW_REPORTS)/scan_chains.txt DCC_START_CHAINS=$(BUILD)/reports/scan_chains.txt \
	  DCC_FILLERS=$(FAW_BACKEND)/1_patch_fill.txt $(BACKEND_OPENROAD) flow/faw_eco.tcl 2>&1 | tee $(FAW_BACKEND_LOGS)/1_patch.log
	$(CHECK_WRITTEN)

# Repair each mode in a session of its own, the functional mode first
$(FAW_BACKEND)/2_repair.odb: $(FAW_BACKEND)/1_patch.odb
	rm -f $@
	input=$(FAW_BACKEND)/1_patch.odb; \
	for mode in FUNC_HI SHIFT FUNC_LO; do \
	  $(FAW_TIME) -a env $(FAW_ENV) DCC_FAW_STEP=repair DCC_MODE=$$mode DCC_IN=$$input DCC_OUT=$(FAW_BACKEND)/2_repair_$$mode.odb \
	    DCC_START=$(BACKEND)/10_final.odb DCC_SPEF=$(BACKEND)/10_final.spef $(BACKEND_OPENROAD) flow/faw_eco.tcl 2>&1 \
	    | tee $(FAW_BACKEND_LOGS)/2_repair_$$mode.log; \
	  test -s $(FAW_BACKEND)/2_repair_$$mode.odb || { echo "the $$mode repair wrote no database"; exit 1; }; \
	  input=$(FAW_BACKEND)/2_repair_$$mode.odb; \
	done; \
	cp $$input $@

# Route every changed net with the other wires kept, then write the final database, its DEF, netlist and parasitics
# with release 1.3's final stage, and time every mode at both corners. A miss in any of them starts one more round on
# the routed database: setup by threshold swaps on both corners, then hold by a slower threshold for the launching
# register at the fast corner alone. A swap keeps every cell's outline and pins, so this round routes no net.
FAW_FINAL_ENV = $(FAW_ENV) DCC_DEF=$(FAW_BACKEND)/10_final.def DCC_NETLIST_OUT=$(FAW_BACKEND)/10_final.v \
  DCC_SPEF=$(FAW_BACKEND)/10_final.spef DCC_PLACED=$(BACKEND)/10_final.odb DCC_PICTURE=$(FAW_BACKEND)/10_final.png

# Threads of the route, whose first iterations visit the whole die
FAW_ROUTE_THREADS ?= 8

# Margins of the swap round (ps)
FAW_SWAP_MARGIN ?= 5
FAW_SWAP_HOLD_MARGIN ?= 2

define faw_final
	rm -f $(FAW_BACKEND)/10_final.odb
	$(FAW_TIME) -a env $(FAW_FINAL_ENV) DCC_IN=$(1) DCC_OUT=$(FAW_BACKEND)/10_final.odb $(BACKEND_OPENROAD) flow/final.tcl \
	  2>&1 | tee $(FAW_BACKEND_LOGS)/10_final.log
	test -s $(FAW_BACKEND)/10_final.odb || { echo "10_final.odb was not written"; exit 1; }
	$(MAKE) --no-print-directory faw-timing
endef

$(FAW_BACKEND)/10_final.odb: $(FAW_BACKEND)/2_repair.odb
	env $(FAW_ENV) DCC_FAW_STEP=nets DCC_IN=$< DCC_OUT=$(FAW_BACKEND)/3_route_nets.txt DCC_START=$(BACKEND)/10_final.odb \
	  $(BACKEND_OPENROAD) flow/faw_eco.tcl 2>&1 | tee $(FAW_BACKEND_LOGS)/3_route_nets.log
	$(FAW_TIME) -a env $(FAW_ENV) DCC_THREADS=$(FAW_ROUTE_THREADS) DCC_IN=$< DCC_NETS=$(FAW_BACKEND)/3_route_nets.txt \
	  DCC_DRAWN=$(FAW_BACKEND)/3_route_nets_drawn.txt \
	  DCC_OUT=$(FAW_BACKEND)/3_route.odb DCC_WORK=$(FAW_BACKEND)/3_route_work $(BACKEND_OPENROAD) flow/faw_route.tcl 2>&1 \
	  | tee $(FAW_BACKEND_LOGS)/3_route.log
	test -s $(FAW_BACKEND)/3_route.odb || { echo "3_route.odb was not written"; exit 1; }
	$(call faw_final,$(FAW_BACKEND)/3_route.odb)
	if grep -q "failing *[1-9]" $(FAW_REPORTS)/10_final_*_timing.txt; then \
	  echo "faw: a miss remains after the route, so the ECO swaps thresholds on the routed database"; \
	  cp $(FAW_BACKEND)/10_final.odb $(FAW_BACKEND)/4_round1.odb; \
	  cp $(FAW_BACKEND)/10_final.spef $(FAW_BACKEND)/4_round1.spef; \
	  env $(FAW_ENV) DCC_FAW_STEP=swap DCC_IN=$(FAW_BACKEND)/4_round1.odb DCC_OUT=$(FAW_BACKEND)/5_swap.odb \
	    DCC_SPEF=$(FAW_BACKEND)/4_round1.spef DCC_SWAP_MARGIN=$(FAW_SWAP_MARGIN) $(BACKEND_OPENROAD) flow/faw_eco.tcl \
	    2>&1 | tee $(FAW_BACKEND_LOGS)/5_swap.log; \
	  test -s $(FAW_BACKEND)/5_swap.odb || { echo "the swap round wrote no database"; exit 1; }; \
	  $(MAKE) --no-print-directory faw-hold-swap; \
	fi
	test -s $@
	if grep -q "failing *[1-9]" $(FAW_REPORTS)/10_final_*_timing.txt; then echo "faw: a miss remains after the swap round"; exit 1; fi

.PHONY: faw-hold-swap faw-timing
faw-hold-swap:
	$(call faw_final,$(FAW_BACKEND)/5_swap.odb)
	env $(FAW_ENV) DCC_FAW_STEP=hold_swap DCC_IN=$(FAW_BACKEND)/10_final.odb DCC_OUT=$(FAW_BACKEND)/5_hold_swap.odb \
	  DCC_SPEF=$(FAW_BACKEND)/10_final.spef DCC_SWAP_HOLD_MARGIN=$(FAW_SWAP_HOLD_MARGIN) $(BACKEND_OPENROAD) flow/faw_eco.tcl \
	  2>&1 | tee $(FAW_BACKEND_LOGS)/5_hold_swap.log
	test -s $(FAW_BACKEND)/5_hold_swap.odb || { echo "the hold swaps wrote no database"; exit 1; }
	$(call faw_final,$(FAW_BACKEND)/5_hold_swap.odb)

$(FAW_BACKEND)/10_final.gds: $(FAW_BACKEND)/10_final.odb
	$(FAW_TIME) env $(FAW_ENV) DCC_DEF=$(FAW_BACKEND)/10_final.def DCC_GDS=$@ \
	  $(BACKEND_OPENROAD) flow/gds.tcl 2>&1 | tee $(FAW_BACKEND_LOGS)/10_gds.log

# Time every mode at both corners on the final parasitics, one session each
faw-timing:
	rm -f $(FAW_REPORTS)/10_final_*_timing.txt
	pids=(); \
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    env $(FAW_ENV) DCC_THREADS=1 DCC_IN=$(FAW_BACKEND)/10_final.odb DCC_SPEF=$(FAW_BACKEND)/10_final.spef DCC_STAGE=10_final \
	      DCC_MODE=$$mode DCC_CORNER=$$corner $(BACKEND_OPENROAD) flow/backend_report.tcl \
	      > $(FAW_BACKEND_LOGS)/report_10_final_$${mode}_$$corner.log 2>&1 & \
	    pids+=($$!); \
	  done; \
	done; \
	failed=0; \
	for pid in $${pids[@]}; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(FAW_BACKEND_LOGS)/report_10_final_*.log; exit 1; fi
	cat $(FAW_REPORTS)/10_final_*_timing.txt

# Compare the final netlist with the patched synthesis on fresh patterns
faw-check: $(FAW_BACKEND)/10_final.odb
	python3 flow/faw_patch.py --frozen $(FAW_BACKEND)/10_final.v --patched $(FAW_NETLIST) --liberty $(FAW_LIBERTY) --check \
	  2>&1 | tee $(FAW_BACKEND_LOGS)/patch_check.log

# Hand-off views of release 1.4, each written in a session of its own, then read back
FAW_VIEWS := $(FAW)/views
FAW_VIEW_CHECKS := $(FAW_VIEWS)/checks
FAW_VIEW_SIGNOFF := build/signoff/dcc_faw

.PHONY: faw-views
faw-views: $(FAW_BACKEND)/10_final.gds
	rm -rf $(FAW_VIEWS)
	mkdir -p $(FAW_VIEWS) $(FAW_VIEW_CHECKS)
	failed=0; \
	for session in $(VIEW_SESSIONS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(VIEW_JOBS) ]; do wait -n || failed=1; done; \
	  env $(FAW_ENV) DCC_IN=$(FAW_BACKEND)/10_final.odb DCC_SPEF=$(FAW_BACKEND)/10_final.spef DCC_VIEWS=$(FAW_VIEWS) \
	    DCC_VIEW=$${session%:*} DCC_CORNER=$${session#*:} $(BACKEND_OPENROAD) flow/views.tcl \
	    > $(FAW_VIEWS)/$${session/:/_}.log 2>&1 & \
	done; \
	while [ $$(jobs -rp | wc -l) -gt 0 ]; do wait -n || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(FAW_VIEWS)/*.log; exit 1; fi
	cp $(FAW_BACKEND)/10_final.gds $(FAW_VIEWS)/dcc.gds
	cp $(FAW_BACKEND)/10_final.v $(FAW_VIEWS)/dcc.v
	cp $(FAW_BACKEND)/10_final.spef $(FAW_VIEWS)/dcc.spef
	scripts/views_timing.sh $(FAW_VIEW_SIGNOFF) $(FAW_BACKEND)/10_final.odb $(FAW_VIEWS)/timing
	failed=0; \
	env $(FAW_ENV) DCC_IN=$(FAW_BACKEND)/10_final.odb DCC_LEF=$(FAW_VIEWS)/dcc.lef $(BACKEND_OPENROAD) scripts/check_lef.tcl \
	  2>&1 | tee $(FAW_VIEW_CHECKS)/lef.txt; \
	$(CHECK_PASSED) $(FAW_VIEW_CHECKS)/lef.txt || failed=1; \
	scripts/check_liberty.py $(FAW_VIEWS)/dcc_func_hi.sdc signoff/dcc_faw.toml $(FAW_VIEWS)/dcc_slow.lib $(FAW_VIEWS)/dcc_fast.lib \
	  2>&1 | tee $(FAW_VIEW_CHECKS)/liberty.txt || failed=1; \
	for mode in $(MODES); do \
	  env $(FAW_ENV) DCC_VIEWS=$(FAW_VIEWS) DCC_MODE=$$mode $(BACKEND_OPENROAD) scripts/check_netlist_sdc.tcl \
	    > $(FAW_VIEW_CHECKS)/netlist_sdc_$$mode.txt 2>&1 & \
	done; \
	wait; \
	for mode in $(MODES); do \
	  grep -E '^(PASS|FAIL)' $(FAW_VIEW_CHECKS)/netlist_sdc_$$mode.txt; \
	  $(CHECK_PASSED) $(FAW_VIEW_CHECKS)/netlist_sdc_$$mode.txt || { tail -n 5 $(FAW_VIEW_CHECKS)/netlist_sdc_$$mode.txt; failed=1; }; \
	done; \
	echo "faw-views: comparing the LEF with release 1.3's, date lines aside"; \
	if diff <(grep -v -i '^ *#.*date\|^ *date' $(VIEWS)/dcc.lef) <(grep -v -i '^ *#.*date\|^ *date' $(FAW_VIEWS)/dcc.lef) \
	  > $(FAW_VIEW_CHECKS)/lef_against_1.3.txt; then echo "PASS the LEF equals release 1.3's" | tee -a $(FAW_VIEW_CHECKS)/lef_against_1.3.txt; \
	else echo "FAIL the LEF differs from release 1.3's, see $(FAW_VIEW_CHECKS)/lef_against_1.3.txt"; failed=1; fi; \
	scripts/views_manifest.sh $(FAW_VIEWS) $(FAW_BACKEND)/10_final.odb || failed=1; \
	cat $(FAW_VIEWS)/MANIFEST; \
	exit $$failed

# Hold the committed list of removed start cells to the patch, or write it again
.PHONY: faw-except faw-except-check
faw-except: $(FAW)/eco/edits.json
	python3 scripts/faw_frozen_except.py $< signoff/dcc_faw_removed.toml

faw-except-check: $(FAW)/eco/edits.json
	python3 scripts/faw_frozen_except.py $< $(FAW)/eco/removed.toml
	cmp $(FAW)/eco/removed.toml signoff/dcc_faw_removed.toml || \
	  { echo "signoff/dcc_faw_removed.toml does not list the patch's removed cells; run make faw-except and commit it"; exit 1; }
