SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -o pipefail -ec
FLOW_DIR ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

include flow/config.mk

export FLOW_DIR
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export FLOW_SDC := constraints/func.sdc constraints/crossings.sdc

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
ORFS_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SIGNOFF := signoff/raritan_dmr.toml
PLACED ?= $(FLOW_DIR)/3_4_detail_place.odb

.PHONY: synth floorplan global-place place early check-floorplan scan-shift report ci cts route gds signoff FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
global-place: $(FLOW_DIR)/3_2_scan_stitch.odb
place: $(FLOW_DIR)/3_4_detail_place.odb

# run-time views of the SRAM
# the LEF gets gate areas for antenna repair and the Liberty loses the 0.04 ns pin
# limit that stops repair_design; sign-off keeps the kit's own files
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04/d' $< > $@

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on
# a changed input and never on a newer date alone
define stamp
	mkdir -p $(STAMPS)
	cat $(filter-out FORCE,$^) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

COMMON := flow/config.mk flow/load.tcl $(FLOW_SDC) $(SRAM_LEF) $(SRAM_LIB)

$(STAMPS)/1_synth: $(VERILOG_FILES) flow/config.mk $(SRAM_LEF) $(SRAM_LIB) FORCE
	$(stamp)
$(STAMPS)/2_1_floorplan: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/2_2_scan_replace: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_replace.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/2_3_pins: $(FLOW_DIR)/2_2_scan_replace.odb flow/pins.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/2_4_pdn: $(FLOW_DIR)/2_3_pins.odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_1_global_place: $(FLOW_DIR)/2_4_pdn.odb flow/global_place.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_2_scan_stitch: $(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_3_repair: $(FLOW_DIR)/3_2_scan_stitch.odb flow/repair.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_4_detail_place: $(FLOW_DIR)/3_3_repair.odb flow/detail_place.tcl $(COMMON) FORCE
	$(stamp)

# synthesis
$(FLOW_DIR)/1_synth.v: $(STAMPS)/1_synth
	mkdir -p $(LOGS)
	start=$$(date +%s)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk clean_synth > $(LOGS)/1_synth.log
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk $(ORFS_RESULTS)/1_2_yosys.v >> $(LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt

# own stages
# a stage fails on any name in the constraints that matches nothing
define stage
	mkdir -p $(LOGS)
	start=$$(date +%s)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$@ openroad -no_init -threads $(THREADS) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(notdir $(basename $@)).log
	if grep -E 'STA-03(49|5[0-9]|6[0-9]).* not found|STA-0473' $(LOGS)/$(notdir $(basename $@)).log; then exit 1; fi
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt
endef

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call stage,floorplan,$(FLOW_DIR)/1_synth.v)
$(FLOW_DIR)/2_2_scan_replace.odb: $(STAMPS)/2_2_scan_replace
	$(call stage,scan_replace,$(FLOW_DIR)/2_1_floorplan.odb)
$(FLOW_DIR)/2_3_pins.odb: $(STAMPS)/2_3_pins
	$(call stage,pins,$(FLOW_DIR)/2_2_scan_replace.odb)
$(FLOW_DIR)/2_4_pdn.odb: $(STAMPS)/2_4_pdn
	$(call stage,pdn,$(FLOW_DIR)/2_3_pins.odb)
$(FLOW_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(call stage,global_place,$(FLOW_DIR)/2_4_pdn.odb)
$(FLOW_DIR)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch
	$(call stage,scan_stitch,$(FLOW_DIR)/3_1_global_place.odb)
$(FLOW_DIR)/3_3_repair.odb: $(STAMPS)/3_3_repair
	$(call stage,repair,$(FLOW_DIR)/3_2_scan_stitch.odb)
$(FLOW_DIR)/3_4_detail_place.odb: $(STAMPS)/3_4_detail_place
	$(call stage,detail_place,$(FLOW_DIR)/3_3_repair.odb)

# checks on the placed design
early: $(PLACED)
	signoff run $(SIGNOFF) --early $(PLACED)

check-floorplan: $(PLACED)
	mkdir -p $(LOGS)
	CHECK_START=$(FLOW_DIR)/2_4_pdn.odb CHECK_INPUT=$(PLACED) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

scan-shift: $(PLACED)
	FLOW_DIR=$(FLOW_DIR) sh tests/scan_shift/run.sh $(PLACED)

# figures of the placed design
report: $(PLACED)
	mkdir -p $(LOGS)
	STAGE_INPUT=$(PLACED) openroad -no_init -threads $(THREADS) -exit flow/report.tcl 2>&1 | tee $(LOGS)/report_func.log
	STAGE_INPUT=$(PLACED) FLOW_SDC="constraints/shift.sdc constraints/crossings.sdc" \
	  openroad -no_init -threads $(THREADS) -exit flow/report.tcl 2>&1 | tee $(LOGS)/report_shift.log
	STAGE_INPUT=$(PLACED) CONGESTION_REPORT=$(LOGS)/congestion.rpt IMAGE=$(FLOW_DIR)/congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log
	STAGE_INPUT=$(PLACED) IMAGE=$(FLOW_DIR)/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log
	magick $(FLOW_DIR)/placement.png -resize 60% -colors 64 runs/placement.png

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) global-place
	$(MAKE) early PLACED=$(FLOW_DIR)/3_2_scan_stitch.odb
	$(MAKE) check-floorplan PLACED=$(FLOW_DIR)/3_2_scan_stitch.odb

cts route gds signoff:
	@echo "$@: not written yet" >&2
	@exit 1
