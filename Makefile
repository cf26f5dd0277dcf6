# ===========================================================================
# Makefile   Synthesis, layout stages and checks of lahr_rad
# ===========================================================================

include flow/config.mk
include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN       := $(DESIGN_NAME)
BUILD        := build/$(DESIGN)
SCRATCH      := build/flow
CONFIG       := signoff/$(DESIGN).toml

RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_TCL   := flow/config.mk flow/settings.tcl flow/load.tcl flow/report.tcl constraints/lahr_rad_func.sdc \
                $(TOOL_LAYOUT_FILES)

.PHONY: all synth units floorplan place cts grt equiv early check-floorplan flow-check picture \
        design-bench ci signoff lock FORCE

all: grt

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

# A stage's inputs.sha is rewritten only when the content of its inputs, the
# tools or the stage before it changes. Stages depend on it, so that an edit
# redoes a stage and a fresh checkout does not.
INPUTS_synth     = sha256sum design.json $(RTL_FILES) rtl/*.svh flow/config.mk tools/synth.tcl constraints/lahr_rad_func.sdc; \
                   echo "LANES=$(LANES)"; $(TOOL_VERSIONS)
INPUTS_floorplan = cat $(BUILD)/synth/inputs.sha; sha256sum $(LAYOUT_TCL) flow/floorplan.tcl flow/scan_replace.tcl \
                   flow/pdn.tcl flow/pins.tcl; $(TOOL_VERSIONS)
INPUTS_place     = cat $(BUILD)/floorplan/inputs.sha; sha256sum $(LAYOUT_TCL) flow/place.tcl flow/scan_stitch.tcl
INPUTS_cts       = cat $(BUILD)/place/inputs.sha; sha256sum $(LAYOUT_TCL) flow/cts.tcl
INPUTS_grt       = cat $(BUILD)/cts/inputs.sha; sha256sum $(LAYOUT_TCL) flow/route.tcl

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/inputs.sha
$(BUILD)/place/inputs.sha:     $(BUILD)/floorplan/inputs.sha
$(BUILD)/cts/inputs.sha:       $(BUILD)/place/inputs.sha
$(BUILD)/grt/inputs.sha:       $(BUILD)/cts/inputs.sha

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(BUILD)/synth/done

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	@rm -f $@
	rm -rf $(BUILD)/synth/stages
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	timeout $(STAGE_TIME) $(call SYNTHESIZE,$(BUILD)/synth/files.f,$(BUILD)/synth,$(LANES)) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $< $@

# A second build keeps each unit's hierarchy and counts its cells.
units: $(BUILD)/synth/done
	mkdir -p $(BUILD)/units
	$(call SYNTHESIZE,$(BUILD)/synth/files.f,$(BUILD)/units,"$(LANES)",units) > $(BUILD)/units/units.log 2>&1
	awk '/^=== / { unit = $$2; sub(/(__|\$$).*/, "", unit) } / cells$$/ && unit != "design" { count[unit] += $$1; area[unit] += $$2 } \
	     END { for (unit in count) printf "%-20s %8d %12.0f\n", unit, count[unit], area[unit] }' \
	    $(BUILD)/units/cells_by_unit.rpt | sort -k2 -n -r | tee $(BUILD)/units/summary.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/done
place:     $(BUILD)/place/done
cts:       $(BUILD)/cts/done
grt:       $(BUILD)/grt/done

$(BUILD)/floorplan/done: $(BUILD)/synth/done
$(BUILD)/place/done:     $(BUILD)/floorplan/done
$(BUILD)/cts/done:       $(BUILD)/place/done
$(BUILD)/grt/done:       $(BUILD)/cts/done

STAGE_SCRIPT_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_place     := flow/place.tcl
STAGE_SCRIPT_cts       := flow/cts.tcl
STAGE_SCRIPT_grt       := flow/route.tcl

$(BUILD)/%/done: $(BUILD)/%/inputs.sha
	@rm -f $@
	BUILD_DIR=$(BUILD) timeout $(STAGE_TIME) $(call PLACE_AND_ROUTE,$(STAGE_SCRIPT_$*)) \
	    > $(BUILD)/$*/$*.log 2>&1 || { tail -20 $(BUILD)/$*/$*.log; exit 1; }
	$(call LOG_FIGURES,$(BUILD)/$*/$*.log) >> $(BUILD)/$*/figures.txt
	cp $< $@

# ---------------------------------------------------------------------------
# Checks of the layout
# ---------------------------------------------------------------------------

# Misses that signoff/pending does not list fail the stage's check.
flow-check: $(BUILD)/grt/done
	for stage in place cts grt; do tclsh flow/gate.tcl $$stage $(BUILD)/$$stage/figures.txt signoff/pending; done

check-floorplan: $(BUILD)/place/done
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def --settings flow/settings.tcl \
	    --chains $(BUILD)/place/scan_chains.rpt

early: $(BUILD)/place/done
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/$(DESIGN).def

# The layout netlist is proved equal to the synthesized one, and that one
# to the RTL.
equiv: $(BUILD)/grt/done
	mkdir -p $(SCRATCH)
	tools/equivalence.sh $(BUILD)/synth/files.f $(BUILD)/synth/$(DESIGN).v $(BUILD)/grt/$(DESIGN).v \
	    $(BUILD)/synth/stages $(BUILD)/equiv $(LANES) > $(SCRATCH)/equiv.log 2>&1 || { tail -30 $(SCRATCH)/equiv.log; exit 1; }
	grep -h "Verdict" $(SCRATCH)/equiv.log | cut -c1-200

# The picture is drawn at 1.5 um a pixel, which keeps the cells visible, then
# reduced to a width of 560 pixels for the documents.
picture: $(BUILD)/grt/done
	DEF=$(BUILD)/grt/$(DESIGN).def IMAGE=$(BUILD)/grt/$(DESIGN).png $(call DRAW,flow/picture.tcl)
	magick $(BUILD)/grt/$(DESIGN).png -resize 560x -colors 64 $(BUILD)/grt/layout.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

design-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

lock:
	$(SIGNOFF) lock

signoff:
	$(SIGNOFF) run $(CONFIG)

ci:
	bash .ci/run
