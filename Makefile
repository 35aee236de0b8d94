# Amami-DCC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Threads for synthesis and every OpenROAD stage
THREADS ?= 8

# Keep the synthesis flops to those with a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BUILD := build/dcc
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
ORFS := $(CURDIR)/$(BUILD)/orfs
ORFS_NETLIST := $(ORFS)/results/asap7/dcc/base/1_2_yosys.v
NETLIST := $(BUILD)/1_synth.v
VARS := $(ORFS)/objects/asap7/dcc/base/vars.tcl
STAGE_TCL := flow/common.tcl flow/settings.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD_ENV := DCC_ORFS_VARS=$(VARS) DCC_NETLIST=$(NETLIST) DCC_REPORTS=$(REPORTS) QT_QPA_PLATFORM=offscreen
OPENROAD := $(OPENROAD_ENV) DCC_THREADS=$(THREADS) openroad -no_init -no_splash -exit

.PHONY: model bench mutants coverage verify checks synth floorplan pdn global-place place check-floorplan early ci signoff FORCE

model:
	bash model/run.sh

bench:
	signoff run signoff/dcc.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench

mutants:
	signoff run signoff/dcc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-mutants

coverage:
	signoff run signoff/dcc.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff-coverage

verify:
	signoff run signoff/dcc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff-verify

checks:
	tests/run_all

# Build every stage to GDS, then run the sign-off, the project's own checks and the views
# Every step runs even when an earlier one fails, and the target fails if any does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds
	$(MAKE) --no-print-directory bench
	status=0; \
	signoff run signoff/dcc.toml -j $(THREADS) --out build/signoff/dcc $(SIGNOFF_ARGS) 2>&1 | tee $(BACKEND_LOGS)/signoff.log || status=1; \
	tests/run_all --strict 2>&1 | tee $(BACKEND_LOGS)/checks.log || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_global.odb
place: $(REPORTS)/timing.done

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/5_place.odb
	signoff run signoff/dcc.toml --early $(BUILD)/5_place.odb -j $(THREADS) --out build/signoff-early

# The bench checks and the flow to placement run side by side
ci:
	$(MAKE) --no-print-directory -j 2 verify place
	$(MAKE) --no-print-directory early check-floorplan

# Stamp each stage's inputs by content
$(BUILD)/synth.stamp: FORCE
	scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_keep.tcl

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	scripts/stamp.sh $@ $(NETLIST) flow/floorplan.tcl $(STAGE_TCL)

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.stamp FORCE
	scripts/stamp.sh $@ $< flow/pdn.tcl $(STAGE_TCL)

$(BUILD)/global.stamp: $(BUILD)/pdn.stamp FORCE
	scripts/stamp.sh $@ $< flow/global_place.tcl $(STAGE_TCL) $(CONSTRAINTS)

$(BUILD)/place.stamp: $(BUILD)/global.stamp FORCE
	scripts/stamp.sh $@ $< flow/detail_place.tcl $(STAGE_TCL) $(CONSTRAINTS)

$(BUILD)/report.stamp: $(BUILD)/place.stamp FORCE
	scripts/stamp.sh $@ $< flow/report.tcl flow/congestion.tcl flow/unconstrained.tcl flow/backend_settings.tcl $(STAGE_TCL) $(CONSTRAINTS)

# Synthesise with ORFS from a clean work area
$(NETLIST): $(BUILD)/synth.stamp
	rm -rf $(ORFS)
	mkdir -p $(LOGS)
	time $(ORFS_MAKE) vars $(ORFS_NETLIST) 2>&1 | tee $(LOGS)/1_synth.log
	grep -A3 "Chip area" $(ORFS)/reports/asap7/dcc/base/synth_stat.txt
	cp $(ORFS_NETLIST) $@

# Write the platform's variables for the stages, should the synthesis work area have gone
$(VARS):
	$(ORFS_MAKE) vars

# Run the project's stages, each from the previous database
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp | $(VARS)
	mkdir -p $(REPORTS) $(LOGS)
	time DCC_OUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp $(BUILD)/2_floorplan.odb | $(VARS)
	time DCC_IN=$(BUILD)/2_floorplan.odb DCC_OUT=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_global.odb: $(BUILD)/global.stamp $(BUILD)/3_pdn.odb | $(VARS)
	time DCC_IN=$(BUILD)/3_pdn.odb DCC_OUT=$@ $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_global.log

$(BUILD)/5_place.odb: $(BUILD)/place.stamp $(BUILD)/4_global.odb | $(VARS)
	time DCC_IN=$(BUILD)/4_global.odb DCC_OUT=$@ DCC_PICTURE=$(BUILD)/place.png $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/5_place.log

# Report timing in every mode, and fail on a port without a budget in any mode or an endpoint that no mode times
$(REPORTS)/timing.done: $(BUILD)/report.stamp $(BUILD)/5_place.odb | $(VARS)
	rm -f $@ $(REPORTS)/unconstrained_*.txt
	pids=(); \
	for mode in FUNC_HI FUNC_LO SHIFT; do \
	  DCC_IN=$(BUILD)/5_place.odb DCC_MODE=$$mode $(OPENROAD_ENV) DCC_THREADS=2 openroad -no_init -exit flow/report.tcl \
	    > $(LOGS)/report_$$mode.log 2>&1 & \
	  pids+=($$!); \
	done; \
	DCC_IN=$(BUILD)/5_place.odb $(OPENROAD_ENV) DCC_THREADS=4 openroad -no_init -exit flow/congestion.tcl \
	  > $(LOGS)/congestion.log 2>&1 & \
	pids+=($$!); \
	failed=0; \
	for pid in $${pids[@]}; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(LOGS)/report_*.log $(LOGS)/congestion.log; exit 1; fi
	cat $(REPORTS)/timing_FUNC_HI.txt $(REPORTS)/timing_FUNC_LO.txt $(REPORTS)/timing_SHIFT.txt $(REPORTS)/congestion.txt
	$(OPENROAD_ENV) openroad -no_init -exit flow/unconstrained.tcl
	touch $@

# Back-end stages
include flow/backend.mk
