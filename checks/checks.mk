# Including this file must not change the default goal of the including makefile.
goal_before_checks := $(.DEFAULT_GOAL)

CHECKS_OUT = build/checks
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_ODB ?= build/flow/6_final.odb
CHECK_FLOORPLAN ?= build/flow/2_1_floorplan.odb
CHECK_SDC ?= constraints/farad_mle.func.sdc
CHECK_SPEF ?= build/flow/handoff/farad_mle.spef
CHECK_CORNERS ?= SS TT FF
CHECK_HANDOFF ?= build/flow/handoff
CHECK_MODES ?= func shift
CHECK_SPARES_PLAN ?= build/flow/2_3_spares.csv
CHECK_SPARES_USED ?=
CHECK_OPENROAD = openroad -threads 4 -no_init -no_splash -exit

.PHONY: checks check-scan check-reset check-slvt check-util check-clock check-clock-slew check-loadless \
  check-liberty check-liberty-test check-spares check-spares-test

checks: check-scan check-reset check-slvt check-util check-clock check-clock-slew check-loadless check-liberty \
  check-spares

# SCAN SHIFT
check-scan:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/scan_shift.py $(CHECK_NETLIST) $(CHECKS_OUT)/scan

# RESET STATE
check-reset:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	checks/reset_xstate.sh $(CHECKS_OUT)/reset_rtl || status=1; \
	checks/reset_xstate.sh $(CHECKS_OUT)/reset_netlist $(CHECK_NETLIST) || status=1; \
	exit $$status

# CELL MIX AND AREA
check-slvt:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/slvt_share.txt
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECKS_OUT)/slvt_share.txt $(CHECK_OPENROAD) checks/slvt_share.tcl

check-util:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/utilization.txt
	CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECKS_OUT)/utilization.txt \
	  $(CHECK_OPENROAD) checks/utilization.tcl

# CLOCK ARRIVALS
check-clock:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/clock_ports_*.txt
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_REPORT=$(CHECKS_OUT)/clock_ports_$$corner.txt $(CHECK_OPENROAD) checks/clock_ports.tcl || status=1; \
	done; \
	exit $$status

# CLOCK-PIN SLEW
check-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/clock_slew.txt
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_OUT)/clock_slew.txt $(CHECK_OPENROAD) checks/clock_slew.tcl

# CELLS THAT DRIVE NOTHING
check-loadless:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/loadless.txt
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECKS_OUT)/loadless.txt $(CHECK_OPENROAD) checks/loadless.tcl

# SPARE CELLS
# The ECO revision is held to the base's plan, and CHECK_SPARES_USED names
# the spares that a metal-only change has taken into use.
check-spares:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/spares.txt
	CHECK_ODB=$(CHECK_ODB) CHECK_SPARES_PLAN=$(CHECK_SPARES_PLAN) CHECK_SPARES_USED="$(CHECK_SPARES_USED)" \
	  CHECK_REPORT=$(CHECKS_OUT)/spares.txt $(CHECK_OPENROAD) checks/spares.tcl

# SPARE CENSUS ON BAD INPUTS
# Each case breaks one thing in a copy of a good database, or in the plan,
# and the census must fail it with the status and fault line of cases.txt.
# The good database and a used spare that was rewired must pass.
SPARES_TEST = $(CHECKS_OUT)/spares_test
SPARES_TEST_ODB ?= build/flow/2_3_spares.odb
check-spares-test:
	rm -rf $(SPARES_TEST)
	mkdir -p $(SPARES_TEST)
	SPARES_GOOD_ODB=$(SPARES_TEST_ODB) SPARES_PLAN=$(CHECK_SPARES_PLAN) SPARES_TEST=$(SPARES_TEST) \
	  $(CHECK_OPENROAD) tests/cases/spares/make_databases.tcl > $(SPARES_TEST)/make_databases.log
	@count=0; while IFS='|' read -r case database plan used status expected; do \
	  CHECK_ODB=$(SPARES_TEST)/$$database CHECK_SPARES_PLAN=$$plan CHECK_SPARES_USED="$$used" \
	    CHECK_REPORT=$(SPARES_TEST)/$$case.txt $(CHECK_OPENROAD) checks/spares.tcl > /dev/null 2>&1; \
	  actual=$$?; \
	  test $$actual -eq $$status || { echo "check-spares-test: $$case gave status $$actual, not $$status"; \
	    cat $(SPARES_TEST)/$$case.txt; exit 1; }; \
	  line=$$(grep -F -m 1 -- "$$expected" $(SPARES_TEST)/$$case.txt) || \
	    { echo "check-spares-test: $$case did not report '$$expected'"; cat $(SPARES_TEST)/$$case.txt; exit 1; }; \
	  echo "$$case ($$status): $$line" | sed 's/  */ /g'; count=$$((count + 1)); \
	done < $(SPARES_TEST)/cases.txt; \
	echo "check-spares-test: $$count cases gave the status and fault that they must"

# LIBERTY VIEWS
# The pins and supplies of every view, then the timing of each view against
# the reports of its mode and corner on the database, SPEF and constraints.
# A timing check exits with 1 on a figure more than 1 ps from the report and
# with 2 when it cannot run.
LIBERTY_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
  CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_EARLY_CORNERS="$(HANDOFF_EARLY_CORNERS)"
check-liberty:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/liberty_views.txt $(CHECKS_OUT)/liberty_timing_*.txt
	@status=0; \
	CHECK_HANDOFF=$(CHECK_HANDOFF) CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  CHECK_REPORT=$(CHECKS_OUT)/liberty_views.txt $(CHECK_OPENROAD) checks/liberty_views.tcl || status=1; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    report=$(CHECKS_OUT)/liberty_timing_$${mode}_$$corner.txt; \
	    $(LIBERTY_TIMING) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/farad_mle.$$mode.sdc \
	      CHECK_VIEWS=$(CHECK_HANDOFF)/farad_mle_$${mode}_$$corner.lib CHECK_REPORT=$$report \
	      $(CHECK_OPENROAD) checks/liberty_timing.tcl > /dev/null || status=1; \
	    grep -v '^ok  ' $$report || status=1; \
	  done; \
	done; \
	exit $$status

# LIBERTY CHECK ON A BAD INPUT
# A view with its supplies as inputs, as in release 1.0, must fail on both
# supplies. The same view passes once liberty_supplies.py has rewritten it, so
# the failure is not one of loading or of the port list.
# The func SS view as write_timing_model writes it, which is what release 1.1
# handed off, must fail the timing check on the late clock-to-output of
# rsp_valid and on the setup and hold of req_valid, while the hand-off view of
# the same mode and corner passes in the same session. The hand-written view
# has no pins for the response buses, so the timing check cannot run on it and
# exits with 2.
LIBERTY_TEST = $(CHECKS_OUT)/liberty_test
LIBERTY_RAW = $(LIBERTY_TEST)/raw/handoff/farad_mle_func_SS.lib
check-liberty-test:
	rm -rf $(LIBERTY_TEST)
	mkdir -p $(LIBERTY_TEST)/inputs $(LIBERTY_TEST)/pg_pins $(LIBERTY_TEST)/raw/handoff
	cp tests/cases/liberty/supplies_as_inputs.lib $(LIBERTY_TEST)/inputs/farad_mle_func_SS.lib
	python3 flow/liberty_supplies.py tests/cases/liberty/supplies_as_inputs.lib \
	  --corner-libs $(subst CORNER,SS,$(HANDOFF_CORNER_LIBS)) --output $(LIBERTY_TEST)/pg_pins/farad_mle_func_SS.lib
	CHECK_HANDOFF=$(LIBERTY_TEST)/inputs CHECK_MODES=func CHECK_CORNERS=SS CHECK_REPORT=$(LIBERTY_TEST)/inputs.txt \
	  $(CHECK_OPENROAD) checks/liberty_views.tcl > /dev/null; \
	  test $$? -eq 1 || { echo "check-liberty-test: supplies as inputs were not failed"; exit 1; }
	@for supply in VDD VSS; do \
	  grep -q "^FAIL farad_mle_func_SS.lib: $$supply is a signal pin" $(LIBERTY_TEST)/inputs.txt || \
	    { echo "check-liberty-test: $$supply as an input was not named"; cat $(LIBERTY_TEST)/inputs.txt; exit 1; }; \
	done
	CHECK_HANDOFF=$(LIBERTY_TEST)/pg_pins CHECK_MODES=func CHECK_CORNERS=SS CHECK_REPORT=$(LIBERTY_TEST)/pg_pins.txt \
	  $(CHECK_OPENROAD) checks/liberty_views.tcl > /dev/null || \
	  { echo "check-liberty-test: the rewritten view was failed"; cat $(LIBERTY_TEST)/pg_pins.txt; exit 1; }
	ln -s $(abspath $(CHECK_ODB)) $(LIBERTY_TEST)/raw/6_final.odb
	ln -s $(abspath $(CHECK_SPEF)) $(LIBERTY_TEST)/raw/handoff/farad_mle.spef
	HANDOFF_RAW_VIEW=1 BUILD_DIR=$(LIBERTY_TEST)/raw MODE=func CORNERS=SS \
	  $(OPENROAD) -log $(LIBERTY_TEST)/raw.log flow/handoff_lib.tcl > /dev/null
	$(LIBERTY_TIMING) CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=constraints/farad_mle.func.sdc \
	  CHECK_VIEWS="$(LIBERTY_RAW) $(CHECK_HANDOFF)/farad_mle_func_SS.lib" CHECK_REPORT=$(LIBERTY_TEST)/raw.txt \
	  $(CHECK_OPENROAD) checks/liberty_timing.tcl > /dev/null; \
	  test $$? -eq 1 || { echo "check-liberty-test: the view without derates was not failed"; exit 1; }
	@for figure in "rsp_valid rise late clock-to-output" "req_valid rise setup" "req_valid rise hold"; do \
	  grep -q "^FAIL $(LIBERTY_RAW): $$figure:" $(LIBERTY_TEST)/raw.txt || \
	    { echo "check-liberty-test: $$figure was not failed"; cat $(LIBERTY_TEST)/raw.txt; exit 1; }; \
	done
	@! grep "^FAIL $(CHECK_HANDOFF)/" $(LIBERTY_TEST)/raw.txt || \
	  { echo "check-liberty-test: the hand-off view was failed"; exit 1; }
	$(LIBERTY_TIMING) CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=constraints/farad_mle.func.sdc \
	  CHECK_VIEWS=tests/cases/liberty/supplies_as_inputs.lib CHECK_REPORT=$(LIBERTY_TEST)/no_arcs.txt \
	  $(CHECK_OPENROAD) checks/liberty_timing.tcl > /dev/null; \
	  test $$? -eq 2 || { echo "check-liberty-test: the view without bus pins did not stop the check"; exit 1; }
	@grep -q "^FAIL (cannot run)" $(LIBERTY_TEST)/no_arcs.txt || \
	  { echo "check-liberty-test: the view without bus pins was not named"; cat $(LIBERTY_TEST)/no_arcs.txt; exit 1; }
	@echo "check-liberty-test: supplies as inputs and the view without derates failed, the view without bus" \
	  "pins stopped the timing check, and the rewritten and hand-off views passed"

.DEFAULT_GOAL := $(goal_before_checks)
