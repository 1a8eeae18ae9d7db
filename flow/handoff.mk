HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl flow/liberty_derates.tcl \
  flow/liberty_supplies.py flow/open.tcl
HANDOFF_SDC_FILES = constraints/farad_mle.common.sdc $(foreach mode,$(HANDOFF_MODES),constraints/farad_mle.$(mode).sdc)
HANDOFF_SETTINGS = HANDOFF_MODES HANDOFF_CORNERS VT_LIST MACRO_MASTERS HANDOFF_CORNER_LIBS HANDOFF_EARLY_CORNERS

# DERATED ARCS
# Every arc of a Liberty view carries the constraints' derates. A clock-to-output
# arc holds one delay, which is the early one in the views of these corners and
# the late one in the others.
HANDOFF_EARLY_CORNERS = FF
export HANDOFF_EARLY_CORNERS

# SUPPLY VOLTAGES
# write_timing_model gives VDD and VSS as plain inputs. Each Liberty view gets
# them as pg_pins at the voltages that the flop libraries of its corner map
# (CORNER stands for the corner's name).
HANDOFF_CORNER_LIBS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_CORNER_nldm_220123.lib)

# REVISION VIEWS
# The arguments are the revision's folder, the name of its period setting, the
# stamp of its GDS, and the environment and command of its sessions.
# The views come from the sign-off constraints of each mode, never from the
# flow's SDC, which frees scan_en as no signed-off mode does. Each Liberty view
# has a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output. The hash list is written last, so a folder
# without it is incomplete.
define handoff_views
$(1)/stamps/handoff.sha: $(3) FORCE
	$$(call stamp,$(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES) $$<,$(2) $(HANDOFF_SETTINGS))

$(1)/handoff/SHA256SUMS: $(1)/stamps/handoff.sha | $(1)/6_final.odb $(1)/6_final.v $(1)/6_final.gds
	rm -rf $(1)/handoff
	mkdir -p $(1)/handoff $(1)/logs
	$(4) -log $(1)/logs/handoff.log flow/handoff.tcl >/dev/null
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$$$mode $(4) -log $(1)/logs/handoff_$$$$mode.log flow/handoff_sdc.tcl >/dev/null || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    MODE=$$$$mode CORNERS=$$$$corner $(4) -log $(1)/logs/handoff_$$$${mode}_$$$$corner.log flow/handoff_lib.tcl >/dev/null || exit 1; \
	    python3 flow/liberty_supplies.py $(1)/handoff/farad_mle_$$$${mode}_$$$$corner.lib \
	      --corner-libs $$(subst CORNER,$$$${corner},$$(HANDOFF_CORNER_LIBS)) || exit 1; \
	  done; \
	done
	cp $(1)/6_final.v $(1)/handoff/farad_mle.v
	cp $(1)/6_final.gds $(1)/handoff/farad_mle.gds
	cd $(1)/handoff && sha256sum farad_mle* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(eval $(call handoff_views,$(BUILD_DIR),CLOCK_PERIOD,$(STAMPS)/gds.sha,BUILD_DIR=$(BUILD_DIR) CLOCK_PERIOD=$(CLOCK_PERIOD) $(OPENROAD)))
$(eval $(call handoff_views,$(ECO),ECO_PERIOD,$(ECO_STAMPS)/finish.sha,$(ECO_ENV) $(ECO_OPENROAD)))

# BOTH REVISIONS
# The ECO revision's views need its rounds, which eco-finish runs on the
# frozen base when their stamps have changed.
handoff: place cts route post vt finish gds $(BUILD_DIR)/handoff/SHA256SUMS eco-finish $(ECO)/handoff/SHA256SUMS
