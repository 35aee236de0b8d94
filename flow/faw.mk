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
