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
export M8_RESISTANCE M9_RESISTANCE SPARE_PITCH SPARE_REACH
export FLOW_SDC PLACE_DENSITY SCAN_ENABLE SYNC_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export MIN_CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_MAX_WIRE CTS_LEAF_BUFFER GATE_TOLERANCE BALANCE_ROUNDS CTS_DELAY_BUFFER CTS_MACRO_BUFFER CTS_CORNERS CLOCK_PIN_SLEW CTS_REPEATER SETUP_MARGIN HOLD_MARGIN PORT_HOLD_UNCERTAINTY REPAIR_MARGIN REPAIR_MAX_FANOUT ROUTING_ADJUSTMENTS FILL_CELLS
export POST_ROUTE_ROUNDS POST_REPAIR_MARGIN

RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
# Synthesis reads only the top, the files and the include folders of
# design.json, so a change to its bench runs rebuilds nothing.
DESIGN_SYNTH = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join([d["top"]] + d["inc"] + d["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc) $(FLOW_SDC)

SYNTH_SETTINGS = DESIGN_SYNTH ENTRIES_PER_BUCKET CLOCK_PERIOD VT_LIST DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF \
  TIEHI_CELL TIELO_CELL BUFFER_CELL MACRO_MASTERS
FLOORPLAN_SETTINGS = CLOCK_PERIOD FLOW_SDC CORE_UTILIZATION CORE_ASPECT DIE_MARGIN PAIR_CHANNEL WAY_CHANNEL \
  MACRO_HALO TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
PDN_SETTINGS = M8_RESISTANCE M9_RESISTANCE
SPARE_SETTINGS = VT_LIST SPARE_PITCH SPARE_REACH
PLACE_SETTINGS = CLOCK_PERIOD FLOW_SDC PLACE_DENSITY SCAN_ENABLE SYNC_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_MAX_FANOUT
SCAN_SETTINGS = CLOCK_PERIOD FLOW_SDC MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS = CLOCK_PERIOD FLOW_SDC STAGE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_MAX_WIRE CTS_LEAF_BUFFER GATE_TOLERANCE BALANCE_ROUNDS CTS_DELAY_BUFFER CTS_MACRO_BUFFER CTS_CORNERS CLOCK_PIN_SLEW CTS_REPEATER SETUP_MARGIN HOLD_MARGIN PORT_HOLD_UNCERTAINTY
GRT_SETTINGS = CLOCK_PERIOD FLOW_SDC STAGE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  SETUP_MARGIN HOLD_MARGIN PORT_HOLD_UNCERTAINTY REPAIR_MARGIN REPAIR_MAX_FANOUT ROUTING_ADJUSTMENTS FILL_CELLS
DRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
POST_SETTINGS = CLOCK_PERIOD FLOW_SDC STAGE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  SETUP_MARGIN HOLD_MARGIN PORT_HOLD_UNCERTAINTY REPAIR_MAX_FANOUT POST_ROUTE_ROUNDS POST_REPAIR_MARGIN FILL_CELLS
REPORT_SETTINGS = FLOW_SDC REPORT_CORNERS

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
TIMED = /usr/bin/time -f '%e s, %M kB' -o

.PHONY: all synth floorplan pdn spares spare-table place scan cts route post finish gds handoff signoff clean FORCE ci
.DELETE_ON_ERROR:

all: handoff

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
	$(call stamp,flow/synth.tcl $(RTL_FILES),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,flow/floorplan.tcl flow/open.tcl $(SDC_FILES) $<,$(FLOORPLAN_SETTINGS))

$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,flow/pdn.tcl flow/open.tcl $<,$(PDN_SETTINGS))

$(STAMPS)/spares.sha: $(STAMPS)/pdn.sha FORCE
	$(call stamp,flow/spares.tcl flow/open.tcl $<,$(SPARE_SETTINGS))

$(STAMPS)/place.sha: $(STAMPS)/spares.sha FORCE
	$(call stamp,flow/place.tcl flow/scan_swap.tcl flow/open.tcl $(SDC_FILES) $<,$(PLACE_SETTINGS))

$(STAMPS)/place_report.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,flow/report.tcl flow/check_floorplan.tcl flow/image.py flow/open.tcl $(SDC_FILES) $<,FLOW_SDC)

$(STAMPS)/scan.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,flow/scan_stitch.tcl flow/open.tcl $(SDC_FILES) $<,$(SCAN_SETTINGS))

$(STAMPS)/cts.sha: $(STAMPS)/scan.sha FORCE
	$(call stamp,flow/cts.tcl flow/open.tcl $(SDC_FILES) $<,$(CTS_SETTINGS))

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,flow/grt.tcl flow/open.tcl $(SDC_FILES) $<,$(GRT_SETTINGS))

$(STAMPS)/drt.sha: $(STAMPS)/grt.sha FORCE
	$(call stamp,flow/drt.tcl flow/open.tcl $<,$(DRT_SETTINGS))

$(STAMPS)/post.sha: $(STAMPS)/drt.sha FORCE
	$(call stamp,flow/extract.tcl flow/post_route.tcl flow/open.tcl $(SDC_FILES) $<,$(POST_SETTINGS))

$(STAMPS)/finish.sha: $(STAMPS)/post.sha FORCE
	$(call stamp,flow/finish.tcl flow/open.tcl $<,)

$(STAMPS)/gds.sha: $(STAMPS)/finish.sha FORCE
	$(call stamp,flow/gds.py $<,VT_LIST MACRO_MASTERS)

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

# SPARE CELLS
spares: $(BUILD_DIR)/2_3_spares.odb

$(BUILD_DIR)/2_3_spares.odb: $(STAMPS)/spares.sha | $(BUILD_DIR)/2_2_pdn.odb
	$(TIMED) $(LOGS)/2_3_spares.time $(OPENROAD) -log $(LOGS)/2_3_spares.log flow/spares.tcl >/dev/null

# The integration notes take the spare groups' table from the final DEF.
# SPARE_TABLE_PLAN takes the places from the plan instead, with the DEF
# giving the macros, channels and rows.
SPARE_TABLE_DEF ?= $(BUILD_DIR)/6_final.def
SPARE_TABLE_PLAN ?=
SPARE_TABLE_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
spare-table:
	python3 flow/spare_table.py --def $(SPARE_TABLE_DEF) $(if $(SPARE_TABLE_PLAN),--plan $(SPARE_TABLE_PLAN)) \
	  --lef $(SPARE_TABLE_LEFS) --output doc/spare_groups.rst

# PLACEMENT
place: $(BUILD_DIR)/3_place.odb $(REPORTS)/3_place.check

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha | $(BUILD_DIR)/2_3_spares.odb
	$(TIMED) $(LOGS)/3_place.time $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl >/dev/null

$(REPORTS)/3_place.check: $(STAMPS)/place_report.sha | $(BUILD_DIR)/3_place.odb
	STAGE=3_place PERIOD=840 $(OPENROAD) -log $(LOGS)/3_place_report_840.log flow/report.tcl >/dev/null
	STAGE=3_place PERIOD=806 $(OPENROAD) -log $(LOGS)/3_place_report_806.log flow/report.tcl >/dev/null
	STAGE=3_place $(OPENROAD) -log $(LOGS)/3_place_check.log flow/check_floorplan.tcl >/dev/null
	DEF_FILE=$(BUILD_DIR)/3_place.def IMAGE_FILE=$(REPORTS)/3_place.png klayout -zz -r flow/image.py
	cp $(REPORTS)/3_place_check.txt $@

# STAGE REPORTS
# Every stage from the clock tree on is timed at both periods, and its short
# summary collects the figures of both runs with the stage's own counts.
define stage_report
$(STAMPS)/$(1)_report.sha: $(STAMPS)/$(2).sha FORCE
	$$(call stamp,flow/report.tcl flow/open.tcl $(SDC_FILES) $$<,$(REPORT_SETTINGS))

$(REPORTS)/$(1).txt: $(STAMPS)/$(1)_report.sha | $(BUILD_DIR)/$(1).odb
	STAGE=$(1) PERIOD=840 CORNERS="$(REPORT_CORNERS)" $(OPENROAD) -log $(LOGS)/$(1)_report_840.log flow/report.tcl >/dev/null
	STAGE=$(1) PERIOD=806 CORNERS="$(REPORT_CORNERS)" $(OPENROAD) -log $(LOGS)/$(1)_report_806.log flow/report.tcl >/dev/null
	cat $(REPORTS)/$(1)_summary_840.txt $(REPORTS)/$(1)_summary_806.txt > $$@
endef
$(eval $(call stage_report,4_cts,cts))
$(eval $(call stage_report,5_1_grt,grt))
$(eval $(call stage_report,5_route,drt))
$(eval $(call stage_report,5_2_post,post))
$(eval $(call stage_report,6_final,finish))

# SCAN
scan: $(BUILD_DIR)/4_1_scan.odb

$(BUILD_DIR)/4_1_scan.odb: $(STAMPS)/scan.sha | $(BUILD_DIR)/3_place.odb
	$(TIMED) $(LOGS)/4_1_scan.time $(OPENROAD) -log $(LOGS)/4_1_scan.log flow/scan_stitch.tcl >/dev/null

# CLOCK TREE
cts: $(BUILD_DIR)/4_cts.odb $(REPORTS)/4_cts.txt

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha | $(BUILD_DIR)/4_1_scan.odb
	CORNERS="$(CTS_CORNERS)" $(TIMED) $(LOGS)/4_cts.time $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl >/dev/null

# ROUTING
route: $(BUILD_DIR)/5_route.odb $(REPORTS)/5_1_grt.txt $(REPORTS)/5_route.txt

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha | $(BUILD_DIR)/4_cts.odb
	CORNERS="$(STAGE_CORNERS)" $(TIMED) $(LOGS)/5_1_grt.time $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/grt.tcl >/dev/null

$(BUILD_DIR)/5_route.odb: $(STAMPS)/drt.sha | $(BUILD_DIR)/5_1_grt.odb
	@mkdir -p $(BUILD_DIR)/scratch
	$(TIMED) $(LOGS)/5_route.time $(OPENROAD) -log $(LOGS)/5_route.log flow/drt.tcl >/dev/null

# REPAIR AFTER ROUTING
# Each round extracts the routed block, repairs slew, setup and hold on those
# parasitics and routes the changed nets again. The rounds end when the
# extracted figures are clean, or after POST_ROUTE_ROUNDS repairs.
post: $(BUILD_DIR)/5_2_post.odb $(REPORTS)/5_2_post.txt

$(BUILD_DIR)/5_2_post.odb: $(STAMPS)/post.sha | $(BUILD_DIR)/5_route.odb
	@mkdir -p $(BUILD_DIR)/scratch
	rm -f $(BUILD_DIR)/scratch/5_2_post_done $(BUILD_DIR)/5_2_post_*.odb $(REPORTS)/5_2_post_rounds.txt
	input=$(BUILD_DIR)/5_route.odb; round=1; \
	while true; do \
	  POST_INPUT=$$input POST_SPEF=$(BUILD_DIR)/scratch/5_2_post.spef \
	    $(OPENROAD) -log $(LOGS)/5_2_extract_$$round.log flow/extract.tcl >/dev/null || exit 1; \
	  ROUND=$$round POST_INPUT=$$input POST_SPEF=$(BUILD_DIR)/scratch/5_2_post.spef CORNERS="$(STAGE_CORNERS)" \
	    $(TIMED) $(LOGS)/5_2_post_$$round.time $(OPENROAD) -log $(LOGS)/5_2_post_$$round.log flow/post_route.tcl >/dev/null || exit 1; \
	  if [ -f $(BUILD_DIR)/scratch/5_2_post_done ]; then break; fi; \
	  input=$(BUILD_DIR)/5_2_post_$$round.odb; round=$$((round + 1)); \
	done; \
	cp $$input $@

# FINISH
finish: $(BUILD_DIR)/6_final.odb $(REPORTS)/6_final.txt

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha | $(BUILD_DIR)/5_2_post.odb
	$(TIMED) $(LOGS)/6_final.time $(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl >/dev/null
	DEF_FILE=$(BUILD_DIR)/6_final.def IMAGE_FILE=$(REPORTS)/6_final.png IMAGE_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	  klayout -zz -r flow/image.py

# GDS
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha | $(BUILD_DIR)/6_final.odb
	$(TIMED) $(LOGS)/6_gds.time klayout -zz -r flow/gds.py > $(LOGS)/6_gds.log 2>&1

# SIGN-OFF
# The full run and the project's own checks both run, and either can fail the target.
# Both revisions are judged, each with the project's own checks. SIGNOFF_FLAGS
# can add --release, or --record in a run of its own: sign-off refuses the two
# together, since a release compares its figures with the record.
ECO_CHECKS = CHECK_NETLIST=$(ECO)/6_final.v CHECK_ODB=$(ECO)/6_final.odb CHECK_SPEF=$(ECO)/handoff/farad_mle.spef \
  CHECK_HANDOFF=$(ECO)/handoff CLOCK_PERIOD=$(ECO_PERIOD) CHECKS_OUT=build/checks/eco
signoff: handoff
	status=0; \
	signoff run signoff/farad_mle.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/farad_mle.toml -D variant=eco -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks $(ECO_CHECKS) || status=1; \
	$(MAKE) eco-test || status=1; \
	$(MAKE) check-liberty-test || status=1; \
	$(MAKE) check-spares-test || status=1; \
	exit $$status

# OWN CHECKS
include checks/checks.mk
include checks/eco.mk
include checks/rpf.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# CONTINUOUS INTEGRATION
# The function group, the bench of the 1.3 copy and the early run on the
# placed database. Placement runs the floorplan check, and stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or a loose supply. The spare census holds the placed spares to their plan.
ci: place rpf-copy
	$(MAKE) check-spares CHECK_ODB=$(BUILD_DIR)/3_place.odb CHECKS_OUT=build/checks/ci
	signoff run signoff/farad_mle.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)
	signoff run signoff/farad_mle.toml -D variant=base-rpf --only design,bench --out build/signoff/ci-rpf -j $(THREADS)
	signoff run signoff/farad_mle.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/ci-early -j $(THREADS)

clean:
	rm -rf $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(BUILD_DIR)/*.gds \
	  $(BUILD_DIR)/abc.constr $(BUILD_DIR)/2_3_spares.csv $(BUILD_DIR)/handoff $(STAMPS) $(LOGS) $(REPORTS)
