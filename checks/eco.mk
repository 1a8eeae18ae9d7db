# Including this file must not change the default goal of the including makefile.
goal_before_eco := $(.DEFAULT_GOAL)

ECO = build/eco
ECO_BASE ?= $(BUILD_DIR)
ECO_FROZEN = $(ECO)/frozen
ECO_FROZEN_FILES = 6_final.odb 6_final.def 6_final.v 6_final.gds 1_synth.v
ECO_STAMPS = $(ECO)/stamps
ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_PERIOD = 806
ECO_THREADS = 4
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_ENV = BUILD_DIR=$(ECO) THREADS=$(ECO_THREADS) CLOCK_PERIOD=$(ECO_PERIOD)
# Round 1 swaps to SLVT every cell of the paths within ECO_VT_MARGIN ps of
# failing at SS (ECO_VT_PATHS paths an endpoint), and undoes a swap that takes
# a hold check at FF below ECO_VT_HOLD_MARGIN ps.
ECO_VT_PASSES = 8
ECO_VT_PATHS = 4
ECO_VT_MARGIN = 10
ECO_VT_HOLD_MARGIN = 5
# Round 2 works on the worst path of every endpoint within ECO_SETUP_MARGIN ps
# of failing, for at most ECO_MOVES kept moves.
ECO_SETUP_MARGIN = 12
ECO_MOVES = 200
export ECO_VT_PASSES ECO_VT_PATHS ECO_VT_MARGIN ECO_VT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_MOVES
ECO_SETTINGS = ECO_PERIOD FLOW_SDC STAGE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  SETUP_MARGIN FILL_CELLS VT_LIST ECO_VT_PASSES ECO_VT_PATHS ECO_VT_MARGIN ECO_VT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_MOVES

# Round N reads the database of the round before it, and round 0 is the frozen base.
ECO_ROUNDS = 1 2
ECO_LAST = $(lastword $(ECO_ROUNDS))
eco_database = $(if $(filter 0,$(1)),$(ECO_FROZEN)/6_final,$(ECO)/round_$(1))
eco_upstream = $(if $(filter 0,$(1)),$(ECO_FROZEN)/SHA256SUMS,$(ECO_STAMPS)/round_$(1).sha)

.PHONY: eco-freeze eco-rounds eco-finish eco-signoff eco-validate eco-test eco-test-spacing eco-test-tech $(addprefix eco-round-,$(ECO_ROUNDS))

# ECO STAMPS
# The same content stamps as the stages of the base, kept in the ECO's folder.
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO)/scratch $(ECO)/parasitics
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# FROZEN BASE
# The hash file is the stamp of the frozen base. The files are copied again
# only when the base's content changes, and every copy is checked against it.
eco-freeze: $(ECO_FROZEN)/SHA256SUMS

$(ECO_FROZEN)/SHA256SUMS: FORCE
	@mkdir -p $(ECO_FROZEN)
	cd $(ECO_BASE) && sha256sum $(ECO_FROZEN_FILES) > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  for file in $(ECO_FROZEN_FILES); do cp $(ECO_BASE)/$$file $(ECO_FROZEN)/$$file || exit 1; done; \
	  mv $@.new $@; echo "frozen base copied from $(ECO_BASE)"; \
	fi
	cd $(ECO_FROZEN) && sha256sum --check --quiet SHA256SUMS

$(addprefix $(ECO_FROZEN)/,$(ECO_FROZEN_FILES)): $(ECO_FROZEN)/SHA256SUMS

# The design as sign-off reads it for the ECO: the core clock at the ECO period.
$(ECO)/design.json: FORCE
	@mkdir -p $(ECO)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = design["clocks"][0]; \
	  assert clock["port"] == "clk", clock; clock.update(period_ns=int(sys.argv[2]) / 1000, target_ns=int(sys.argv[2]) / 1000); \
	  open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $(DESIGN_JSON) $(ECO_PERIOD) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PARASITICS AND TIMING
# Each database is extracted once. Its SPEF feeds the next round's repair and
# this database's own timing at the ECO period.
define eco_timing
$(ECO_STAMPS)/round_$(1)_timing.sha: $(call eco_upstream,$(1)) FORCE
	$$(call eco_stamp,flow/extract.tcl flow/eco/timing.tcl flow/open.tcl $(SDC_FILES) $$<,FLOW_SDC ECO_PERIOD STAGE_CORNERS)

$(ECO)/parasitics/round_$(1).spef: $(ECO_STAMPS)/round_$(1)_timing.sha | $(call eco_database,$(1)).odb
	POST_INPUT=$(call eco_database,$(1)).odb POST_SPEF=$$@ $(ECO_ENV) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/round_$(1)_extract.log flow/extract.tcl >/dev/null

$(ECO_REPORTS)/round_$(1)_timing.txt: $(ECO)/parasitics/round_$(1).spef
	ECO_DATABASE=$(call eco_database,$(1)).odb ECO_SPEF=$$< ECO_REPORT=$$@ CORNERS="$(STAGE_CORNERS)" $(ECO_ENV) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/round_$(1)_timing.log flow/eco/timing.tcl >/dev/null
endef

# ROUTING
# A round that rewires nets leaves its placement, DEF, guides and the list of
# those nets. They are routed with every other net held as a special net, and
# their wires are then spliced into the placed DEF. The router does not see
# corner spacing to held shapes, so the rerouted areas are checked against the
# frozen base's, and the nets of every new marker are routed again.
ECO_ROUTED_ROUNDS = 2
ECO_ROUTE_THREADS = 8
ECO_ROUTE_PASSES = 8
define eco_route
	ECO_BUILD=$(ECO) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) $(ECO_ENV) \
	  $(TIMED) $(ECO_LOGS)/round_$(1)_route.time flow/eco/route.sh $(1) > $(ECO_REPORTS)/round_$(1)_route.txt
endef

# ROUNDS
# A round's checks leave their reports in the reports folder, and a stamp
# ending in .ok only when they pass, so a failed check runs again next time.
# The round's timing at the ECO period is reported beside them.
define eco_round
$(ECO_STAMPS)/round_$(1).sha: $(call eco_upstream,$(2)) FORCE
	$$(call eco_stamp,flow/eco/round_$(1).tcl flow/open.tcl $(SDC_FILES) $$< \
	  $(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),flow/eco/route.sh flow/eco/route.tcl flow/eco/load.tcl flow/eco/check.tcl flow/eco/held_nets.py),$(ECO_SETTINGS) \
	  $(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),ECO_ROUTE_THREADS ECO_ROUTE_PASSES M8_RESISTANCE M9_RESISTANCE))

$(ECO)/round_$(1).odb: $(ECO_STAMPS)/round_$(1).sha | $(call eco_database,$(2)).odb $(ECO)/parasitics/round_$(2).spef
	$(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),python3 flow/eco/held_nets.py clock-boxes --placed $(call eco_database,$(2)).def \
	  --output $(ECO)/round_$(1)_clock.boxes)
	ECO_INPUT=$(call eco_database,$(2)).odb ECO_SPEF=$(ECO)/parasitics/round_$(2).spef ECO_OUTPUT=$(ECO)/round_$(1) \
	  $(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),ECO_CLOCK_BOXES=$(ECO)/round_$(1)_clock.boxes) \
	  CORNERS="$(STAGE_CORNERS)" $(ECO_ENV) $(TIMED) $(ECO_LOGS)/round_$(1).time \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/round_$(1).log flow/eco/round_$(1).tcl >/dev/null
$(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),$(call eco_route,$(1)))

$(ECO)/round_$(1).def $(ECO)/round_$(1).v: $(ECO)/round_$(1).odb

$(ECO_STAMPS)/round_$(1)_checks.sha: $(ECO_STAMPS)/round_$(1).sha FORCE
	$$(call eco_stamp,checks/eco_changes.py checks/eco_clock_spacing.py checks/slvt_share.tcl checks/tech_rc.tcl \
	  $(wildcard signoff/*.toml) $$<,MACRO_MASTERS ECO_PERIOD)

$(ECO_STAMPS)/round_$(1)_changes.ok: $(ECO_STAMPS)/round_$(1)_checks.sha | $(ECO)/round_$(1).def
	python3 checks/eco_changes.py --base $(ECO_FROZEN)/6_final.def --previous $(call eco_database,$(2)).def \
	  --round $(ECO)/round_$(1).def --report $(ECO_REPORTS)/round_$(1)_changes.txt --macros $(MACRO_MASTERS)
	touch $$@

$(ECO_STAMPS)/round_$(1)_slvt.ok: $(ECO_STAMPS)/round_$(1)_checks.sha | $(ECO)/round_$(1).odb
	CHECK_ODB=$(ECO)/round_$(1).odb CHECK_REPORT=$(ECO_REPORTS)/round_$(1)_slvt.txt \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/round_$(1)_slvt.log checks/slvt_share.tcl >/dev/null
	touch $$@

# The round's layer and via resistance and capacitance must equal the frozen
# base's, since the round's extraction and the hand-off SPEF read them.
$(ECO_STAMPS)/round_$(1)_tech.ok: $(ECO_STAMPS)/round_$(1)_checks.sha | $(ECO)/round_$(1).odb
	CHECK_ODB=$(ECO)/round_$(1).odb CHECK_REFERENCE_ODB=$(ECO_FROZEN)/6_final.odb CHECK_REPORT=$(ECO_REPORTS)/round_$(1)_tech_rc.txt \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/round_$(1)_tech_rc.log checks/tech_rc.tcl >/dev/null
	touch $$@

# Sign-off's own equivalence and frozen checks, with the round's database as
# the final layout and the frozen base's netlist in place of the synthesized one.
$(ECO_STAMPS)/round_$(1)_signoff.ok: $(ECO_STAMPS)/round_$(1)_checks.sha $(ECO)/design.json | $(ECO)/round_$(1).odb
	signoff run signoff/farad_mle.toml -D variant=eco -D synth=$(ECO_FROZEN)/6_final.v -D odb=$(ECO)/round_$(1).odb \
	  --only equiv,frozen -v --out $(ECO)/signoff/round_$(1) -j $(ECO_THREADS) > $(ECO_REPORTS)/round_$(1)_signoff.txt 2>&1; \
	  status=$$$$?; cat $(ECO_REPORTS)/round_$(1)_signoff.txt; exit $$$$status
	touch $$@

eco-round-$(1): $(ECO_STAMPS)/round_$(1)_changes.ok $(ECO_STAMPS)/round_$(1)_slvt.ok $(ECO_STAMPS)/round_$(1)_tech.ok \
  $(ECO_STAMPS)/round_$(1)_signoff.ok $(ECO_REPORTS)/round_$(1)_timing.txt $(call eco_spacing_ok,$(1))
	@cat $(ECO_REPORTS)/round_$(1)_changes.txt $(ECO_REPORTS)/round_$(1)_slvt.txt $(ECO_REPORTS)/round_$(1)_tech_rc.txt \
	  $(ECO_REPORTS)/round_$(1)_timing.txt \
	  $(if $(call eco_spacing_ok,$(1)),$(ECO_REPORTS)/round_$(1)_clock_spacing.txt)
endef

# CLOCK SPACING
# A routed round's rerouted wires must keep each clock wire's spacing, the
# rule's where the clock net has one. The router saw the held clock wires
# only as grown shapes, and its own checker does not know the rule.
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
eco_spacing_ok = $(if $(filter $(1),$(ECO_ROUTED_ROUNDS)),$(ECO_STAMPS)/round_$(1)_clock_spacing.ok)

define eco_spacing
$(ECO_STAMPS)/round_$(1)_clock_spacing.ok: $(ECO_STAMPS)/round_$(1)_checks.sha | $(ECO)/round_$(1).def
	python3 checks/eco_clock_spacing.py --def $(ECO)/round_$(1).def --nets $(ECO)/round_$(1)_routed.nets \
	  --lef $(ECO_TECH_LEF) --report $(ECO_REPORTS)/round_$(1)_clock_spacing.txt
	touch $$@
endef

$(foreach step,0 $(ECO_ROUNDS),$(eval $(call eco_timing,$(step))))
$(foreach step,$(ECO_ROUTED_ROUNDS),$(eval $(call eco_spacing,$(step))))
$(foreach pair,$(filter-out :%,$(join $(ECO_ROUNDS),$(addprefix :,0 $(ECO_ROUNDS)))),\
  $(eval $(call eco_round,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

eco-rounds: $(addprefix eco-round-,$(ECO_ROUNDS))

# FINISH
# The last round's database becomes the ECO's final view, streamed as the base's is.
eco-finish: $(ECO)/6_final.gds $(ECO)/design.json

$(ECO_STAMPS)/finish.sha: $(ECO_STAMPS)/round_$(ECO_LAST).sha FORCE
	$(call eco_stamp,flow/gds.py $<,VT_LIST MACRO_MASTERS)

$(ECO)/6_final.gds: $(ECO_STAMPS)/finish.sha | eco-rounds
	cp $(ECO)/round_$(ECO_LAST).odb $(ECO)/6_final.odb
	cp $(ECO)/round_$(ECO_LAST).def $(ECO)/6_final.def
	cp $(ECO)/round_$(ECO_LAST).v $(ECO)/6_final.v
	BUILD_DIR=$(ECO) $(TIMED) $(ECO_LOGS)/6_gds.time klayout -zz -r flow/gds.py > $(ECO_LOGS)/6_gds.log 2>&1

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.gds

eco-signoff: eco-finish
	signoff run signoff/farad_mle.toml -D variant=eco -j $(THREADS)

# signoff validate takes no -D, so the ECO is read from a copy whose default variant is eco.
eco-validate:
	@mkdir -p $(ECO)
	sed 's/^variant = "base"$$/variant = "eco"/' signoff/farad_mle.toml > $(ECO)/farad_mle.toml
	grep -q '^variant = "eco"$$' $(ECO)/farad_mle.toml
	signoff validate $(ECO)/farad_mle.toml
	signoff validate signoff/farad_mle.toml

# CHANGE COUNT ON A BAD INPUT
# A round that moves 4% of the cells must fail the count, and so must a round
# that moves one clock wire and a COMPONENTS line that the script cannot read,
# while a 2% round passes.
ECO_TEST = $(ECO)/test
eco-test: eco-test-spacing eco-test-tech
	@mkdir -p $(ECO_TEST)
	python3 tests/cases/eco_changes/make_defs.py $(ECO_TEST)
	python3 checks/eco_changes.py --base $(ECO_TEST)/base.def --previous $(ECO_TEST)/base.def \
	  --round $(ECO_TEST)/moved_2.def --report $(ECO_TEST)/moved_2.txt --macros fakeram7_256x32
	python3 checks/eco_changes.py --base $(ECO_TEST)/base.def --previous $(ECO_TEST)/base.def \
	  --round $(ECO_TEST)/moved_4.def --report $(ECO_TEST)/moved_4.txt --macros fakeram7_256x32; \
	  test $$? -eq 1 || { echo "eco-test: 4% moved was not failed by the bound"; exit 1; }
	python3 checks/eco_changes.py --base $(ECO_TEST)/base.def --previous $(ECO_TEST)/base.def \
	  --round $(ECO_TEST)/unreadable.def --report $(ECO_TEST)/unreadable.txt --macros fakeram7_256x32; \
	  test $$? -eq 2 || { echo "eco-test: an unreadable line was not failed"; exit 1; }
	python3 checks/eco_changes.py --base $(ECO_TEST)/base.def --previous $(ECO_TEST)/base.def \
	  --round $(ECO_TEST)/clock_wire.def --report $(ECO_TEST)/clock_wire.txt --macros fakeram7_256x32; \
	  test $$? -eq 1 || { echo "eco-test: a moved clock wire was not failed"; exit 1; }
	@echo "eco-test: 2% moved passed; 4% moved, a moved clock wire and an unreadable line failed, as they must"

# CLOCK SPACING ON BAD INPUTS
# The good case holds every rerouted wire at exactly its spacing and must
# pass. Each case with a miss moves one wire closer and must fail with
# status 1, and each unreadable case must fail with status 2.
ECO_SPACING_TEST = $(ECO_TEST)/clock_spacing
ECO_SPACING_MISSES = m4_beside m5_beside m6_beside end_to_end via_pad corner patch leaf_beside \
  taperrule_beside crossing after_virtual after_via untapered
ECO_SPACING_UNREADABLE = unknown_word diagonal unknown_via unknown_rule star_first net_count
ECO_SPACING_CHECK = python3 checks/eco_clock_spacing.py --lef $(ECO_TECH_LEF) --nets $(ECO_SPACING_TEST)/routed.nets
eco-test-spacing:
	python3 tests/cases/eco_clock_spacing/make_defs.py $(ECO_SPACING_TEST)
	$(ECO_SPACING_CHECK) --def $(ECO_SPACING_TEST)/good.def --report $(ECO_SPACING_TEST)/good.txt
	@for case in $(ECO_SPACING_MISSES); do \
	  $(ECO_SPACING_CHECK) --def $(ECO_SPACING_TEST)/$$case.def --report $(ECO_SPACING_TEST)/$$case.txt > /dev/null; \
	  test $$? -eq 1 || { echo "eco-test: clock spacing case $$case was not failed as a miss"; exit 1; }; \
	  grep FAIL $(ECO_SPACING_TEST)/$$case.txt | head -1 | sed "s/^/$$case: /"; \
	done
	@for case in $(ECO_SPACING_UNREADABLE); do \
	  $(ECO_SPACING_CHECK) --def $(ECO_SPACING_TEST)/$$case.def --report $(ECO_SPACING_TEST)/$$case.txt 2> /dev/null; \
	  test $$? -eq 2 || { echo "eco-test: clock spacing case $$case was not failed as unreadable"; exit 1; }; \
	  sed "s/^/$$case: /" $(ECO_SPACING_TEST)/$$case.txt; \
	done
	@python3 checks/eco_clock_spacing.py --lef $(ECO_TECH_LEF) --nets $(ECO_SPACING_TEST)/missing.nets \
	  --def $(ECO_SPACING_TEST)/good.def --report $(ECO_SPACING_TEST)/missing.txt 2> /dev/null; \
	  test $$? -eq 2 || { echo "eco-test: a rerouted net missing from the DEF was not failed"; exit 1; }
	@python3 checks/eco_clock_spacing.py --lef $(ECO_TECH_LEF) --nets $(ECO_SPACING_TEST)/routed.nets \
	  --def $(ECO_SPACING_TEST)/absent.def --report $(ECO_SPACING_TEST)/absent.txt 2> /dev/null; \
	  test $$? -eq 2 || { echo "eco-test: a missing DEF was not failed"; exit 1; }
	@echo "eco-test: the good clock spacing case passed; $(words $(ECO_SPACING_MISSES)) cases with a miss and" \
	  "$(words $(ECO_SPACING_UNREADABLE)) unreadable cases, a missing net and a missing DEF failed, as they must"

# LAYER RESISTANCE ON A BAD INPUT
# The floorplan's database was read from the LEF alone and has no layer or via
# resistance: compared with the frozen base it must fail with status 1, and a
# missing database must fail with status 2. The frozen base against itself
# must pass.
ECO_TECH_TEST = $(ECO_TEST)/tech_rc
ECO_TECH_CHECK = $(ECO_OPENROAD) checks/tech_rc.tcl
eco-test-tech:
	@mkdir -p $(ECO_TECH_TEST)
	CHECK_ODB=$(ECO_FROZEN)/6_final.odb CHECK_REFERENCE_ODB=$(ECO_FROZEN)/6_final.odb \
	  CHECK_REPORT=$(ECO_TECH_TEST)/same.txt $(ECO_TECH_CHECK) > /dev/null
	@CHECK_ODB=$(BUILD_DIR)/2_1_floorplan.odb CHECK_REFERENCE_ODB=$(ECO_FROZEN)/6_final.odb \
	  CHECK_REPORT=$(ECO_TECH_TEST)/floorplan.txt $(ECO_TECH_CHECK) > /dev/null; \
	  test $$? -eq 1 || { echo "eco-test: a database without layer resistance was not failed"; exit 1; }; \
	  tail -2 $(ECO_TECH_TEST)/floorplan.txt | head -1 | sed 's/^/floorplan: /'
	@CHECK_ODB=$(ECO_TECH_TEST)/absent.odb CHECK_REFERENCE_ODB=$(ECO_FROZEN)/6_final.odb \
	  CHECK_REPORT=$(ECO_TECH_TEST)/absent.txt $(ECO_TECH_CHECK) > /dev/null 2>&1; \
	  test $$? -eq 2 || { echo "eco-test: a missing database was not failed"; exit 1; }
	@echo "eco-test: the frozen base against itself passed; the floorplan's database without layer resistance" \
	  "and a missing database failed, as they must"

.DEFAULT_GOAL := $(goal_before_eco)
