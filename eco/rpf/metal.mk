RPF_THREADS = 2
RPF_OPENROAD = openroad -threads $(RPF_THREADS) -no_init -no_splash -exit
RPF_FROZEN_FILES = 6_final.odb 6_final.def 6_final.v 6_final.gds
RPF_PLAN = $(BUILD_DIR)/2_3_spares.csv
RPF_TAPS = $(RPF_STAMPS)/taps.ok

.PHONY: rpf-taps rpf-metal-early rpf-base rpf-eco rpf-base-signoff rpf-eco-signoff

# TAPS
# The registers that the change reads are proved on the frozen RTL to be the
# response unit's inputs.
rpf-taps: $(RPF_TAPS)

$(RPF_TAPS): eco/rpf/taps.tcl design.json $(RTL_FILES)
	@mkdir -p $(RPF_STAMPS) $(RPF_LOGS)
	yosys -q -l $(RPF_LOGS)/taps.log -c eco/rpf/taps.tcl
	@grep '^tap ' $(RPF_LOGS)/taps.log
	touch $@

# EARLY TRIAL
# The netlist edit on a placed database, with the census, the early run and
# the logic checks against the patched netlist. No wire is involved, so it
# needs no routed database.
RPF_EARLY = build/rpf-early
RPF_EARLY_INPUT ?= $(BUILD_DIR)/4_1_scan.odb
RPF_EARLY_PLAN ?= $(RPF_PLAN)
rpf-metal-early: $(RPF_TAPS) $(RPF)/1_synth.v
	@mkdir -p $(RPF_EARLY)
	RPF_INPUT=$(RPF_EARLY_INPUT) RPF_PLAN=$(RPF_EARLY_PLAN) RPF_OUTPUT=$(RPF_EARLY)/4_1_scan \
	  BUILD_DIR=$(RPF_EARLY) THREADS=$(RPF_THREADS) \
	  $(TIMED) $(RPF_EARLY)/metal.time $(RPF_OPENROAD) -log $(RPF_EARLY)/metal.log eco/rpf/metal.tcl >/dev/null
	cat $(RPF_EARLY)/4_1_scan.txt
	$(MAKE) --no-print-directory check-spares CHECK_ODB=$(RPF_EARLY)/4_1_scan.odb CHECK_SPARES_PLAN=$(RPF_EARLY_PLAN) \
	  CHECK_SPARES_USED="$$(tr '\n' ' ' < $(RPF_EARLY)/4_1_scan.spares)" CHECKS_OUT=build/checks/rpf-early \
	  CHECK_OPENROAD="$(RPF_OPENROAD)"
	signoff run signoff/farad_mle.toml -D variant=base-rpf --early $(RPF_EARLY)/4_1_scan.odb \
	  --out build/signoff/rpf-early -j $(RPF_THREADS)
	signoff run signoff/farad_mle.toml -D variant=base-rpf -D odb=$(RPF_EARLY)/4_1_scan.odb \
	  --only equiv,rtl,structure,crossings --out build/signoff/rpf-early-logic -j $(RPF_THREADS)

# REVISIONS
# Each 1.3 revision starts from a copy of its 1.2 database, checked by hash.
# The edit writes the touched nets with new guides and without wires, the
# ECO rounds' router routes them with every other net held, and the finish
# writes the final views as the base flow does.
define rpf_metal
RPF_$(1) = build/rpf-$(1)

$$(RPF_$(1))/frozen/SHA256SUMS: FORCE
	@mkdir -p $$(@D)
	cd $(2) && sha256sum $(RPF_FROZEN_FILES) > $(CURDIR)/$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else \
	  for file in $(RPF_FROZEN_FILES); do cp $(2)/$$$$file $$(@D)/$$$$file || exit 1; done; \
	  mv $$@.new $$@; echo "frozen 1.2 database copied from $(2)"; \
	fi
	cd $$(@D) && sha256sum --check --quiet SHA256SUMS

$$(RPF_$(1))/round_metal_placed.odb: $$(RPF_$(1))/frozen/SHA256SUMS eco/rpf/metal.tcl $(RPF_TAPS)
	@mkdir -p $$(RPF_$(1))/logs $$(RPF_$(1))/reports $$(RPF_$(1))/scratch
	RPF_INPUT=$$(RPF_$(1))/frozen/6_final.odb RPF_PLAN=$(RPF_PLAN) RPF_OUTPUT=$$(basename $$@) RPF_ROUTE=1 \
	  BUILD_DIR=$$(RPF_$(1)) THREADS=$(RPF_THREADS) \
	  $(TIMED) $$(RPF_$(1))/logs/metal.time $(RPF_OPENROAD) -log $$(RPF_$(1))/logs/metal.log eco/rpf/metal.tcl >/dev/null
	cat $$(basename $$@).txt

$$(RPF_$(1))/round_metal.odb: $$(RPF_$(1))/round_metal_placed.odb flow/eco/route.sh flow/eco/route.tcl \
  flow/eco/load.tcl flow/eco/check.tcl flow/eco/held_nets.py
	ECO_BUILD=$$(RPF_$(1)) ECO_ROUTE_THREADS=$(RPF_THREADS) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	  BUILD_DIR=$$(RPF_$(1)) THREADS=$(RPF_THREADS) \
	  $(TIMED) $$(RPF_$(1))/logs/route.time flow/eco/route.sh metal > $$(RPF_$(1))/reports/route.txt
	cat $$(RPF_$(1))/reports/route.txt

$$(RPF_$(1))/6_final.odb: $$(RPF_$(1))/round_metal.odb eco/rpf/finish.tcl
	RPF_ROUTED=$$< RPF_SPARES=$$(RPF_$(1))/round_metal_placed.spares BUILD_DIR=$$(RPF_$(1)) THREADS=$(RPF_THREADS) \
	  $(TIMED) $$(RPF_$(1))/logs/6_final.time $(RPF_OPENROAD) -log $$(RPF_$(1))/logs/6_final.log eco/rpf/finish.tcl >/dev/null

$$(RPF_$(1))/6_final.def $$(RPF_$(1))/6_final.v: $$(RPF_$(1))/6_final.odb

$$(RPF_$(1))/6_final.gds: $$(RPF_$(1))/6_final.odb flow/gds.py
	BUILD_DIR=$$(RPF_$(1)) $(TIMED) $$(RPF_$(1))/logs/6_gds.time klayout -zz -r flow/gds.py > $$(RPF_$(1))/logs/6_gds.log 2>&1

# A metal-only change adds, removes, moves and resizes no standard cell, and
# the rerouted wires keep the clock wires' spacing.
rpf-$(1): $$(RPF_$(1))/6_final.gds
	$(MAKE) --no-print-directory check-spares CHECK_ODB=$$(RPF_$(1))/6_final.odb CHECK_SPARES_PLAN=$(RPF_PLAN) \
	  CHECK_SPARES_USED="$$$$(tr '\n' ' ' < $$(RPF_$(1))/round_metal_placed.spares)" CHECKS_OUT=build/checks/rpf-$(1) \
	  CHECK_OPENROAD="$(RPF_OPENROAD)"
	python3 checks/eco_changes.py --base $$(RPF_$(1))/frozen/6_final.def --previous $$(RPF_$(1))/frozen/6_final.def \
	  --round $$(RPF_$(1))/6_final.def --report $$(RPF_$(1))/reports/changes.txt --macros $(MACRO_MASTERS)
	@grep -Eq '^base +0 +0 +0 +0$$$$' $$(RPF_$(1))/reports/changes.txt || \
	  { echo "rpf-$(1): standard cells changed in a metal-only change"; exit 1; }
	python3 checks/eco_clock_spacing.py --def $$(RPF_$(1))/round_metal.def --nets $$(RPF_$(1))/round_metal_routed.nets \
	  --lef $(ECO_TECH_LEF) --report $$(RPF_$(1))/reports/clock_spacing.txt

rpf-$(1)-signoff: rpf-$(1) $(RPF)/1_synth.v
	signoff run signoff/farad_mle.toml -D variant=$(1)-rpf -j $(RPF_THREADS)
endef
$(eval $(call rpf_metal,base,$(BUILD_DIR)))
$(eval $(call rpf_metal,eco,$(ECO)))
