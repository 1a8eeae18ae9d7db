# Including this file must not change the default goal of the including makefile.
goal_before_rpf := $(.DEFAULT_GOAL)

RPF = build/rpf
RPF_SOURCE = $(RPF)/src
RPF_STAMPS = $(RPF)/stamps
RPF_LOGS = $(RPF)/logs
RPF_DESIGN = $(RPF_SOURCE)/design.json
RPF_DESIGN_ECO = $(RPF_SOURCE)/design.eco.json
RPF_TREES = rtl tb model tests/cases doc
RPF_PATCHES = $(sort $(wildcard eco/rpf/*.patch))
RPF_INPUTS = design.json eco/copy_design.py $(RPF_PATCHES) \
  $(shell find $(RPF_TREES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# The patched generator writes these cases again and checks the others as they stand.
RPF_CASES = workload wildcard

# The metal change starts from the 1.2 base database, whose netlist was mapped
# at the base period, so both 1.3 revisions compare with a netlist mapped there.
RPF_SYNTH_PERIOD = 840
RPF_SYNTH_SETTINGS = ENTRIES_PER_BUCKET RPF_SYNTH_PERIOD VT_LIST DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF \
  TIEHI_CELL TIELO_CELL BUFFER_CELL MACRO_MASTERS

.PHONY: rpf-copy rpf-synth rpf-validate

# COPY STAMP
# The names of the inputs count as well as their content, so that a patch
# that is added or renamed makes a new copy.
$(RPF_STAMPS)/copy.sha: FORCE
	@mkdir -p $(RPF_STAMPS) $(RPF_LOGS)
	@{ sha256sum $(RPF_INPUTS); printf '%s\n' $(foreach v,RPF_TREES RPF_CASES ECO_PERIOD,'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

# PATCHED COPY
# Patches must apply exactly, with no fuzz and no offset, because they were
# written against the frozen sources.
rpf-copy: $(RPF_DESIGN) $(RPF_DESIGN_ECO)

$(RPF_DESIGN) $(RPF_DESIGN_ECO) &: $(RPF_STAMPS)/copy.sha
	rm -rf $(RPF_SOURCE)
	mkdir -p $(RPF_SOURCE)
	cp -r --parents design.json $(RPF_TREES) $(RPF_SOURCE)
	find $(RPF_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(RPF_PATCHES); do \
	  echo "applying $$patch"; \
	  output=$$(patch -d $(RPF_SOURCE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    < $$patch 2>&1); status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q -i -e offset -e fuzz; then \
	    echo "$$patch does not apply cleanly to the frozen sources"; exit 1; \
	  fi; \
	done
	cd $(RPF_SOURCE) && $(TIMED) $(CURDIR)/$(RPF_LOGS)/cases.time python3 model/make_cases.py $(RPF_CASES) \
	  > $(CURDIR)/$(RPF_LOGS)/cases.log
	cd $(RPF_SOURCE) && python3 model/make_cases.py --check-only >> $(CURDIR)/$(RPF_LOGS)/cases.log
	python3 eco/copy_design.py $(RPF_DESIGN) $(RPF_SOURCE) $(ECO_PERIOD) > $(RPF_DESIGN_ECO)
	python3 eco/copy_design.py $(RPF_DESIGN) $(RPF_SOURCE) > $(RPF_DESIGN).new
	mv $(RPF_DESIGN).new $(RPF_DESIGN)

# SYNTHESIS
# The copy's RTL and the settings decide a new netlist. A change to the
# copy's bench runs makes a new copy, but no new netlist.
rpf-synth: $(RPF)/1_synth.v

$(RPF_STAMPS)/synth.sha: $(RPF_DESIGN) FORCE
	@{ python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["inc"], *d["files"])' $<; \
	  sha256sum flow/synth.tcl $(RPF_SOURCE)/rtl/*; \
	  printf '%s\n' $(foreach v,$(RPF_SYNTH_SETTINGS),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(RPF)/1_synth.v: $(RPF_STAMPS)/synth.sha
	@mkdir -p $(RPF)/reports
	DESIGN_JSON=$(RPF_DESIGN) BUILD_DIR=$(RPF) CLOCK_PERIOD=$(RPF_SYNTH_PERIOD) \
	  $(TIMED) $(RPF_LOGS)/1_synth.time yosys -q -l $(RPF_LOGS)/1_synth.log -c flow/synth.tcl

# CONFIGURATION
# signoff validate takes no -D, so each variant is read from a copy whose default variant it is.
rpf-validate:
	@mkdir -p $(RPF)
	@for variant in base-rpf eco-rpf; do \
	  sed 's/^variant = "base"$$/variant = "'$$variant'"/' signoff/farad_mle.toml > $(RPF)/farad_mle-$$variant.toml; \
	  grep -q "^variant = \"$$variant\"$$" $(RPF)/farad_mle-$$variant.toml || exit 1; \
	  echo "signoff validate, variant $$variant"; \
	  signoff validate $(RPF)/farad_mle-$$variant.toml || exit 1; \
	done

# METAL CHANGE
include eco/rpf/metal.mk

.DEFAULT_GOAL := $(goal_before_rpf)
