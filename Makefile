include flow/config.mk

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports

export FLOW_HOME PLATFORM_DIR THREADS MACRO_MASTERS DESIGN_JSON BUILD_DIR
export ENTRIES_PER_BUCKET CLOCK_PERIOD VT_LIST DONT_USE_CELLS
export ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUFFER_CELL
export CORE_UTILIZATION CORE_ASPECT DIE_MARGIN PAIR_CHANNEL WAY_CHANNEL
export MACRO_HALO TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
export M8_RESISTANCE M9_RESISTANCE
export FLOW_SDC PLACE_DENSITY SCAN_ENABLE SYNC_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc) $(FLOW_SDC)

SYNTH_SETTINGS = ENTRIES_PER_BUCKET CLOCK_PERIOD VT_LIST DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF \
  TIEHI_CELL TIELO_CELL BUFFER_CELL MACRO_MASTERS
FLOORPLAN_SETTINGS = CLOCK_PERIOD FLOW_SDC CORE_UTILIZATION CORE_ASPECT DIE_MARGIN PAIR_CHANNEL WAY_CHANNEL \
  MACRO_HALO TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
PDN_SETTINGS = M8_RESISTANCE M9_RESISTANCE
PLACE_SETTINGS = CLOCK_PERIOD FLOW_SDC PLACE_DENSITY SCAN_ENABLE SYNC_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
TIMED = /usr/bin/time -f '%e s, %M kB' -o

.PHONY: all synth floorplan pdn place clean FORCE
.DELETE_ON_ERROR:

all: place

# STAGE STAMPS
# A stamp holds the hash of a stage's scripts, inputs, settings and upstream
# stamp. It is rewritten only when that hash changes, so a stage reruns when
# the content of its inputs changes and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,flow/floorplan.tcl flow/open.tcl $(SDC_FILES) $<,$(FLOORPLAN_SETTINGS))

$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,flow/pdn.tcl flow/open.tcl $<,$(PDN_SETTINGS))

$(STAMPS)/place.sha: $(STAMPS)/pdn.sha FORCE
	$(call stamp,flow/place.tcl flow/scan_swap.tcl flow/open.tcl $(SDC_FILES) $<,$(PLACE_SETTINGS))

$(STAMPS)/place_report.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,flow/report.tcl flow/check_floorplan.tcl flow/image.py flow/open.tcl $(SDC_FILES) $<,FLOW_SDC)

FORCE:

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(TIMED) $(LOGS)/1_synth.time yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_1_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD_DIR)/1_synth.v
	$(TIMED) $(LOGS)/2_1_floorplan.time $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl >/dev/null

# POWER GRID
pdn: $(BUILD_DIR)/2_2_pdn.odb

$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sha | $(BUILD_DIR)/2_1_floorplan.odb
	$(TIMED) $(LOGS)/2_2_pdn.time $(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/pdn.tcl >/dev/null

# PLACEMENT
place: $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place.check

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha | $(BUILD_DIR)/2_2_pdn.odb
	$(TIMED) $(LOGS)/3_place.time $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl >/dev/null

$(REPORTS)/3_place.check: $(STAMPS)/place_report.sha | $(BUILD_DIR)/3_place.odb
	STAGE=3_place PERIOD=840 $(OPENROAD) -log $(LOGS)/3_place_report_840.log flow/report.tcl >/dev/null
	STAGE=3_place PERIOD=806 $(OPENROAD) -log $(LOGS)/3_place_report_806.log flow/report.tcl >/dev/null
	STAGE=3_place $(OPENROAD) -log $(LOGS)/3_place_check.log flow/check_floorplan.tcl >/dev/null
	DEF_FILE=$(BUILD_DIR)/3_place.def IMAGE_FILE=$(REPORTS)/3_place.png klayout -zz -r flow/image.py
	cp $(REPORTS)/3_place_check.txt $@

clean:
	rm -rf $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/abc.constr \
	  $(STAMPS) $(LOGS) $(REPORTS)
