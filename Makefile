SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -o pipefail -ec
FLOW_DIR ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON_EXE ?= python3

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

.PHONY: synth floorplan global-place place cts route eco final gds handoff clock-report sram-pin-slew early check-floorplan scan-shift report ci signoff FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
global-place: $(FLOW_DIR)/3_2_scan_stitch.odb
place: $(FLOW_DIR)/3_4_detail_place.odb
cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_detail_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# run-time views of the SRAM
# the LEF gets gate areas for antenna repair and met4 pins cut to the depth that the
# router can reach (flow/sram_lef.py), and the Liberty loses the 0.04 ns pin limit
# that stops repair_design
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef flow/sram_lef.py
	mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@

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

export BAND_CAPACITY := $(FLOW_DIR)/2_5_band_capacity.txt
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
$(STAMPS)/2_5_band_capacity: $(FLOW_DIR)/2_4_pdn.odb flow/band_capacity.tcl flow/route_layers.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_1_global_place: $(FLOW_DIR)/2_4_pdn.odb flow/global_place.tcl flow/fences.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_2_scan_stitch: $(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_3_repair: $(FLOW_DIR)/3_2_scan_stitch.odb flow/repair.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/3_4_detail_place: $(FLOW_DIR)/3_3_repair.odb $(BAND_CAPACITY) flow/detail_place.tcl flow/band_lines.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/4_1_cts: $(FLOW_DIR)/3_4_detail_place.odb flow/cts.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/5_1_global_route: $(FLOW_DIR)/4_1_cts.odb $(BAND_CAPACITY) flow/global_route.tcl flow/band_lines.tcl flow/route_layers.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/5_2_detail_route: $(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/route_layers.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/5_3_eco: $(FLOW_DIR)/5_2_detail_route.odb flow/eco.tcl flow/eco_common.tcl flow/extract.tcl flow/spef_opens.py flow/route_layers.tcl $(COMMON) FORCE
	$(stamp)
# the ECO stage times the typical corner too (flow/eco_common.tcl)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)
$(STAMPS)/6_final: $(FLOW_DIR)/5_3_eco.odb flow/final.tcl $(COMMON) FORCE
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
$(BAND_CAPACITY): $(STAMPS)/2_5_band_capacity
	$(call stage,band_capacity,$(FLOW_DIR)/2_4_pdn.odb)
$(FLOW_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(call stage,global_place,$(FLOW_DIR)/2_4_pdn.odb)
$(FLOW_DIR)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch
	$(call stage,scan_stitch,$(FLOW_DIR)/3_1_global_place.odb)
$(FLOW_DIR)/3_3_repair.odb: $(STAMPS)/3_3_repair
	$(call stage,repair,$(FLOW_DIR)/3_2_scan_stitch.odb)
$(FLOW_DIR)/3_4_detail_place.odb: $(STAMPS)/3_4_detail_place
	$(call stage,detail_place,$(FLOW_DIR)/3_3_repair.odb)
$(FLOW_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(call stage,cts,$(FLOW_DIR)/3_4_detail_place.odb)
$(FLOW_DIR)/5_1_global_route.odb: $(STAMPS)/5_1_global_route
	$(call stage,global_route,$(FLOW_DIR)/4_1_cts.odb)
$(FLOW_DIR)/5_2_detail_route.odb: $(STAMPS)/5_2_detail_route
	$(call stage,detail_route,$(FLOW_DIR)/5_1_global_route.odb)
$(FLOW_DIR)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call stage,eco,$(FLOW_DIR)/5_2_detail_route.odb)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/6_final
	$(call stage,final,$(FLOW_DIR)/5_3_eco.odb)

# stream out
# the technology file's LEF paths count from the DEF's folder, so it is written there
GDS_FILES := $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	mkdir -p $(LOGS)
	cp $(TECH_LEF) $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_DIR)/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_DIR)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.tmp.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	if grep -E '^\[ERROR' $(LOGS)/6_gds.log; then exit 1; fi
	mv $(FLOW_DIR)/6_final.tmp.gds $@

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
	sh tests/lint/run.sh
	python3 -m unittest tests/model/test_dmr_model.py
	sh tests/unit/grant_queue/run.sh
	sh tests/unit/config/run.sh
	sh tests/unit/lanes/run.sh
	sh tests/unit/demap/run.sh
	sh tests/rdc/run.sh
	$(MAKE) global-place
	$(MAKE) early PLACED=$(FLOW_DIR)/3_2_scan_stitch.odb
	$(MAKE) check-floorplan PLACED=$(FLOW_DIR)/3_2_scan_stitch.odb

# hand-off views
# GDS, abstract LEF, netlists, parasitics at each extraction corner, a timing model at
# each corner and the constraints of both modes, all from the final database. Each
# OpenROAD session runs alone on its corner, so make -j3 runs the corners side by side.
HANDOFF := build/handoff
HANDOFF_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS := raritan_dmr.gds raritan_dmr.lef raritan_dmr.v raritan_dmr_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),raritan_dmr_$(corner).spef raritan_dmr_$(corner).lib) \
  raritan_dmr_func.sdc raritan_dmr_shift.sdc

# a session fails on an error or on a name in the constraints that matches nothing, and
# its view takes its name only after the check, so a failed view is never taken as built
define handoff_log_check
	if grep -E '^\[ERROR|^Error|STA-03(49|5[0-9]|6[0-9]).* not found|STA-0473' $(LOGS)/handoff_$(notdir $@).log; then exit 1; fi
endef

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --flow $(FLOW_DIR) --clock-report runs/clock-report.rst
	ls -l $(HANDOFF)

$(HANDOFF)/raritan_dmr.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/raritan_dmr.v: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

$(HANDOFF)/raritan_dmr_pg.v: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final_pg.v $@

$(HANDOFF)/raritan_dmr.lef: $(FLOW_DIR)/6_final.odb scripts/handoff_lef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_lef.py $(FLOW_DIR)/6_final.lef $@

$(HANDOFF)/raritan_dmr_%.spef: $(FLOW_DIR)/6_final.odb flow/extract.tcl
	mkdir -p $(@D) $(LOGS)
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_$*).calibre \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(LOGS)/handoff_$(notdir $@).log 2>&1
	$(handoff_log_check)
	mv $@.tmp $@

$(HANDOFF)/raritan_dmr_%.sdc: $(FLOW_DIR)/6_final.odb flow/handoff_sdc.tcl constraints/%.sdc constraints/crossings.sdc \
  $(HANDOFF)/raritan_dmr_ss_100C_1v60.spef $(HANDOFF)/raritan_dmr_ff_n40C_1v95.spef
	mkdir -p $(@D) $(LOGS)
	SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIB)" \
	FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(HANDOFF_SRAM_LIB)" \
	SLOW_SPEF=$(HANDOFF)/raritan_dmr_ss_100C_1v60.spef FAST_SPEF=$(HANDOFF)/raritan_dmr_ff_n40C_1v95.spef \
	MODE_SDC="constraints/$*.sdc constraints/crossings.sdc" FULL_SDC=$(LOGS)/handoff_$*_full.sdc \
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp \
	  openroad -no_init -threads 1 -exit flow/handoff_sdc.tcl > $(LOGS)/handoff_$(notdir $@).log 2>&1
	$(handoff_log_check)
	mv $@.tmp $@

$(HANDOFF)/raritan_dmr_%.lib: $(FLOW_DIR)/6_final.odb flow/timing_model.tcl $(HANDOFF)/raritan_dmr_%.spef $(HANDOFF)/raritan_dmr_func.sdc
	mkdir -p $(@D) $(LOGS)
	CORNER=$* CORNER_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib $(HANDOFF_SRAM_LIB)" \
	SPEF=$(HANDOFF)/raritan_dmr_$*.spef MODEL_SDC=$(HANDOFF)/raritan_dmr_func.sdc STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp \
	  openroad -no_init -threads 1 -exit flow/timing_model.tcl > $(LOGS)/handoff_$(notdir $@).log 2>&1
	$(handoff_log_check)
	mv $@.tmp $@

# sign-off
# the command judges the layout, then the project's own checks run on the same files;
# every step runs and the target fails at the end if any of them failed
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SIGNOFF_OUT := build/signoff/raritan_dmr
CORNERS_ALL := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# clock report
# figures per clock, mode and corner from sign-off's parasitics; the report is copied to
# runs/ only when RUN names the layout's run
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
CLOCK_REPORT := build/clock-report
RUN ?=
clock-report: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CLOCK_REPORT)
	rm -f $(CLOCK_REPORT)/*.txt $(CLOCK_REPORT)/*.status
	status=0
	for mode in func shift; do
	  for corner in $(CORNERS_ALL); do
	    { LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib" \
	      NETLIST=$(FLOW_DIR)/6_final.v SPEF=$(PARASITICS)/$$corner.spef \
	      SDC="constraints/$$mode.sdc constraints/crossings.sdc" MODE=$$mode CORNER=$$corner \
	      OUT=$(CLOCK_REPORT)/$${mode}_$$corner.txt \
	        sta -no_init -exit scripts/clock_report.tcl > $(CLOCK_REPORT)/$${mode}_$$corner.log 2>&1 \
	      && echo 0 > $(CLOCK_REPORT)/$${mode}_$$corner.status || echo 1 > $(CLOCK_REPORT)/$${mode}_$$corner.status; } &
	  done
	  wait
	done
	for mode in func shift; do
	  for corner in $(CORNERS_ALL); do
	    [ "$$(cat $(CLOCK_REPORT)/$${mode}_$$corner.status)" = 0 ] || status=1
	  done
	done
	$(PYTHON_EXE) scripts/clock_report.py --run "$(RUN)" --output $(CLOCK_REPORT)/clock-report.rst \
	  $(foreach mode,func shift,$(foreach corner,$(CORNERS_ALL),$(CLOCK_REPORT)/$(mode)_$(corner).txt)) || status=1
	if [ -n "$(RUN)" ]; then cp $(CLOCK_REPORT)/clock-report.rst runs/clock-report.rst; fi
	grep -h ' fail$$\| unread$$' $(CLOCK_REPORT)/*.txt || true
	exit $$status

# SRAM address and mask pins
# their worst transition at each corner, for the waiver in signoff/raritan_dmr.toml; a
# corner fails when a pin lies beyond the 0.04 ns that the macro's tables reach
SRAM_PIN_SLEW := build/sram-pin-slew
sram-pin-slew: $(FLOW_DIR)/6_final.odb
	mkdir -p $(SRAM_PIN_SLEW)
	status=0
	for corner in $(CORNERS_ALL); do
	  LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib" \
	  NETLIST=$(FLOW_DIR)/6_final.v SPEF=$(PARASITICS)/$$corner.spef SDC="constraints/func.sdc constraints/crossings.sdc" \
	  CORNER=$$corner OUT=$(SRAM_PIN_SLEW)/$$corner.txt \
	    sta -no_init -exit scripts/sram_pin_slew.tcl > $(SRAM_PIN_SLEW)/$$corner.log 2>&1 || status=1
	  cat $(SRAM_PIN_SLEW)/$$corner.txt || status=1
	done
	exit $$status

signoff: $(FLOW_DIR)/6_final.gds
	mkdir -p $(LOGS)
	status=0
	signoff run $(SIGNOFF) --record -j $(THREADS) 2>&1 | tee $(LOGS)/signoff.log || status=1
	$(MAKE) clock-report || status=1
	$(MAKE) sram-pin-slew || status=1
	$(MAKE) scan-shift PLACED=$(FLOW_DIR)/6_final.odb || status=1
	$(MAKE) check-floorplan PLACED=$(FLOW_DIR)/3_2_scan_stitch.odb || status=1
	sh tests/latency/run.sh || status=1
	sh tests/reset_x/run.sh || status=1
	sh tests/rdc/run.sh || status=1
	exit $$status
