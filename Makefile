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
                constraints/lahr_rad_shift.sdc \
                $(TOOL_LAYOUT_FILES)

.PHONY: all synth units floorplan place cts grt route eco final views check-views check-sram-drc gatesim-scan gatesim-xprop check-layout check-utilization check-clock check-power report-transfers equiv early check-floorplan flow-check picture \
        prove-regen prove-regen-stalled prove-regen-done prove-regen-done-broken prove-window-half prove-window-half-broken \
        promise design-bench ci signoff checklist lock FORCE

all: final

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
INPUTS_place     = cat $(BUILD)/floorplan/inputs.sha; sha256sum $(LAYOUT_TCL) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/decap.tcl
INPUTS_cts       = cat $(BUILD)/place/inputs.sha; sha256sum $(LAYOUT_TCL) flow/cts.tcl
INPUTS_grt       = cat $(BUILD)/cts/inputs.sha; sha256sum $(LAYOUT_TCL) flow/route.tcl flow/decap.tcl
INPUTS_route     = cat $(BUILD)/grt/inputs.sha; sha256sum $(LAYOUT_TCL) flow/droute.tcl
INPUTS_eco       = cat $(BUILD)/route/inputs.sha; sha256sum $(LAYOUT_TCL) flow/eco.tcl

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/inputs.sha
$(BUILD)/place/inputs.sha:     $(BUILD)/floorplan/inputs.sha
$(BUILD)/cts/inputs.sha:       $(BUILD)/place/inputs.sha
$(BUILD)/grt/inputs.sha:       $(BUILD)/cts/inputs.sha
$(BUILD)/route/inputs.sha:     $(BUILD)/grt/inputs.sha
$(BUILD)/eco/inputs.sha:       $(BUILD)/route/inputs.sha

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
route:     $(BUILD)/route/done
eco:       $(BUILD)/eco/done

$(BUILD)/floorplan/done: $(BUILD)/synth/done
$(BUILD)/place/done:     $(BUILD)/floorplan/done
$(BUILD)/cts/done:       $(BUILD)/place/done
$(BUILD)/grt/done:       $(BUILD)/cts/done
$(BUILD)/route/done:     $(BUILD)/grt/done
$(BUILD)/eco/done:       $(BUILD)/route/done

STAGE_SCRIPT_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_place     := flow/place.tcl
STAGE_SCRIPT_cts       := flow/cts.tcl
STAGE_SCRIPT_grt       := flow/route.tcl
STAGE_SCRIPT_route     := flow/droute.tcl
STAGE_SCRIPT_eco       := flow/eco.tcl

$(BUILD)/%/done: $(BUILD)/%/inputs.sha
	@rm -f $@
	BUILD_DIR=$(BUILD) timeout $(STAGE_TIME) $(call PLACE_AND_ROUTE,$(STAGE_SCRIPT_$*)) \
	    > $(BUILD)/$*/$*.log 2>&1 || { tail -20 $(BUILD)/$*/$*.log; exit 1; }
	$(call LOG_FIGURES,$(BUILD)/$*/$*.log) >> $(BUILD)/$*/figures.txt
	cp $< $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The DEF of the ECO stage is streamed with the cells' and SRAMs' own layouts, then
# density fill goes into the top cell, clear of the SRAMs and the keep-out.
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KEEPOUT_BOX   = $(shell echo 'source flow/settings.tcl; puts $$KEEPOUT_BOX' | tclsh)
INPUTS_final  = cat $(BUILD)/eco/inputs.sha; sha256sum scripts/stream_gds.py scripts/fill_gds.py

$(BUILD)/final/inputs.sha: $(BUILD)/eco/inputs.sha

final: $(BUILD)/final/done

$(BUILD)/final/done: $(BUILD)/final/inputs.sha $(BUILD)/eco/done
	@rm -f $@
	cp $(BUILD)/eco/$(DESIGN).def $(BUILD)/final/$(DESIGN).def
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) \
	    --tech-lef $(GDS_PLATFORM)/lef/sg13g2_tech.lef --lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
	    --gds $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds --map $(GDS_PLATFORM)/sg13g2.map \
	    $(foreach macro,$(SRAM_MACROS),--lef $(GDS_SRAM)/lef/$(macro).lef --gds $(GDS_SRAM)/gds/$(macro).gds) \
	    --output $(BUILD)/final/$(DESIGN)_unfilled.gds > $(BUILD)/final/stream.log 2>&1 \
	    || { grep -v ^Warning $(BUILD)/final/stream.log | tail; exit 1; }
	$(PYTHON_EXE) scripts/fill_gds.py --input $(BUILD)/final/$(DESIGN)_unfilled.gds --output $(BUILD)/final/$(DESIGN).gds \
	    --top $(DESIGN) --keepout $(KEEPOUT_BOX) --threads 4 > $(BUILD)/final/fill.log 2>&1 \
	    || { tail -15 $(BUILD)/final/fill.log; exit 1; }
	cp $< $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each view is written in a session of its own from the layout database whose
# DEF the final GDS was streamed from: the netlists and abstract, the SDC of
# each mode, and the SPEF and timing model of each corner, with the routed
# port paths that check-views holds the model to.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_INPUTS  := $(LAYOUT_TCL) flow/views.tcl constraints/lahr_rad_shift.sdc

# $(1) view, $(2) corner or mode setting, $(3) log name
VIEW_SESSION = env BUILD_DIR=$(BUILD) VIEW_STAGE=$$stage VIEW_PART=$(1) $(2) \
                   timeout $(STAGE_TIME) $(call PLACE_AND_ROUTE,flow/views.tcl) > $(BUILD)/views/work/$(3).log 2>&1 \
               || { tail -20 $(BUILD)/views/work/$(3).log; exit 1; }

views: $(BUILD)/views/done

$(BUILD)/views/done: $(BUILD)/final/done $(VIEW_INPUTS)
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views/work
	stage=$$(for def in $(BUILD)/*/$(DESIGN).def; do \
	             if [ $$def != $(BUILD)/final/$(DESIGN).def ] && cmp -s $$def $(BUILD)/final/$(DESIGN).def; then \
	                 basename $$(dirname $$def); \
	             fi; \
	         done | tail -1); \
	if [ -z "$$stage" ] || [ ! -f $(BUILD)/$$stage/$(DESIGN).odb ]; then \
	    echo "views: no layout database has the DEF of the final GDS"; exit 1; \
	fi; \
	echo "views: from $(BUILD)/$$stage/$(DESIGN).odb"; \
	$(call VIEW_SESSION,netlist,,netlist); \
	for mode in $(VIEW_MODES); do \
	    $(call VIEW_SESSION,sdc,VIEW_MODE=$$mode,sdc_$$mode); \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    $(call VIEW_SESSION,corner,VIEW_CORNER=$$corner,corner_$$corner); \
	    $(call VIEW_SESSION,ports,VIEW_CORNER=$$corner,ports_$$corner); \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/
	ls -l $(BUILD)/views
	touch $@

# The abstract against the final DEF, and each corner's timing model against
# the routed port paths of the same corner
check-views: $(BUILD)/views/done
	python3 scripts/check_views.py --def $(BUILD)/final/$(DESIGN).def --lef $(BUILD)/views/$(DESIGN).lef \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(BUILD)/views/$(DESIGN)_$(corner).lib) \
	    --ports $(foreach corner,$(VIEW_CORNERS),$(corner)=$(BUILD)/views/work/ports_$(corner).json)

# ---------------------------------------------------------------------------
# Checks of the layout
# ---------------------------------------------------------------------------

# Misses that signoff/pending does not list fail the stage's check.
flow-check: $(BUILD)/eco/done
	for stage in place cts grt route eco; do tclsh flow/gate.tcl $$stage $(BUILD)/$$stage/figures.txt signoff/pending; done

check-floorplan: $(BUILD)/place/done
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def --settings flow/settings.tcl \
	    --chains $(BUILD)/place/scan_chains.rpt

early: $(BUILD)/place/done
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/$(DESIGN).def

# The layout netlist is proved equal to the synthesized one, and that one
# to the RTL.
equiv: $(BUILD)/eco/done
	mkdir -p $(SCRATCH)
	tools/equivalence.sh $(BUILD)/synth/files.f $(BUILD)/synth/$(DESIGN).v $(BUILD)/eco/$(DESIGN).v \
	    $(BUILD)/synth/stages $(BUILD)/equiv $(LANES) > $(SCRATCH)/equiv.log 2>&1 || { tail -30 $(SCRATCH)/equiv.log; exit 1; }
	grep -h "Verdict" $(SCRATCH)/equiv.log | cut -c1-200

# The picture is drawn at 1.5 um a pixel, which keeps the cells visible, then
# reduced to a width of 560 pixels for the documents.
picture: $(BUILD)/route/done
	DEF=$(BUILD)/route/$(DESIGN).def IMAGE=$(BUILD)/route/$(DESIGN).png $(call DRAW,flow/picture.tcl)
	magick $(BUILD)/route/$(DESIGN).png -resize 560x -colors 64 $(BUILD)/route/layout.png

# Scan shift through every chain, and a four-state run in which no control
# output is unknown after reset, both on the routed netlist
gatesim-scan: $(BUILD)/eco/done
	$(call GATE_SIM,scan,$(BUILD)/eco/$(DESIGN).v,$(BUILD)/gatesim/scan,$(BUILD)/place/scan_chains.rpt)

gatesim-xprop: $(BUILD)/eco/done
	$(call GATE_SIM,xprop,$(BUILD)/eco/$(DESIGN).v,$(BUILD)/gatesim/xprop)

# Utilization, decap and spares on the routed layout
check-layout: $(BUILD)/eco/done
	python3 scripts/check_layout.py --def $(BUILD)/eco/$(DESIGN).def utilization decap spares

# The statement's utilization, apart from the routability ceiling above
check-utilization: $(BUILD)/eco/done
	python3 scripts/check_layout.py --def $(BUILD)/eco/$(DESIGN).def target

# Skew and insertion delay of the clock trees per domain, and the SRAM
# clocks' offset
check-clock: $(BUILD)/eco/done
	LAYOUT_DEF=$(BUILD)/eco/$(DESIGN).def $(OPENROAD) -no_init -exit -threads 2 scripts/check_clock.tcl

# The kit's DRC deck on each SRAM's own layout, which the sign-off command's
# DRC check takes as a black box
check-sram-drc:
	$(PYTHON_EXE) scripts/check_sram_drc.py --kit $(PDK_ROOT)/ihp-sg13g2 --macros $(SRAM_MACROS) --out $(BUILD)/sram_drc

# Worst setup and hold of the transfers between the clock domains at each
# corner, on the routed netlist and the views' parasitics
report-transfers: $(BUILD)/views/done
	for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	        TRANSFER_MODE=$$mode TRANSFER_CORNER=$$corner VIEWS=$(BUILD)/views \
	            sta -no_init -exit scripts/report_transfers.tcl 2>&1 | grep -E "^(func|shift) "; \
	    done; \
	done | tee $(BUILD)/views/transfers.txt

# IR drop at 1.25 times the storm power and current density, from the last
# whole sign-off run
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
check-power:
	python3 scripts/check_power.py --ir $(SIGNOFF_OUT)/ir --def $(BUILD)/final/$(DESIGN).def --report $(SIGNOFF_OUT)/report.json

# ---------------------------------------------------------------------------
# Formal proofs
# ---------------------------------------------------------------------------

FORMAL     := $(BUILD)/formal
PROOF_TIME := 10m

# $(1) regenerator source, $(2) work folder. Basecase and induction run side
# by side on two threads.
PROVE_REGEN = mkdir -p $(dir $(2)); \
    status=0; \
    REGEN_RTL=$(1) timeout $(PROOF_TIME) sby -f -j 2 tests/formal/lahr_regen.sby -d $(2) > $(2).log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(2).log; then \
        echo "$@: PASS, $$(grep -o 'successful proof by k-induction' $(2).log) ($(1))"; \
    else \
        grep -h 'failed assertion' $(2).log | sed 's/^.*summary: *//' || true; \
        verdict=$$(grep -o 'DONE (.*)' $(2).log || echo "no verdict, exit $$status"); \
        [ $$status -ne 124 ] || verdict="timed out after $(PROOF_TIME)"; \
        echo "$@: FAIL, $$verdict ($(1), log $(2).log)"; \
        exit 1; \
    fi

# Every slot holds its offset step equal to (state == SETUP) while stalled,
# so its update enable can be dropped for that register.
prove-regen:
	@$(call PROVE_REGEN,rtl/lahr_regen.sv,$(FORMAL)/regen)

# The same proof on a copy in which SETUP and the first cycle of RUN can
# stall. It must fail.
prove-regen-stalled:
	@mkdir -p $(FORMAL)/stalled
	@sed 's/(!valid\[DEPTH-1\] || sub_ready\[s\])/sub_ready[s]/' rtl/lahr_regen.sv > $(FORMAL)/stalled/lahr_regen.sv
	@if cmp -s rtl/lahr_regen.sv $(FORMAL)/stalled/lahr_regen.sv; then echo "$@: FAIL, the copy is unchanged"; exit 1; fi
	@$(call PROVE_REGEN,$(FORMAL)/stalled/lahr_regen.sv,$(FORMAL)/stalled/proof)

# $(1) tasks of tests/formal/lahr_rad.sby in order, $(2) work folder, $(3)
# sources replaced by broken copies. Each task runs alone, basecase and
# induction side by side on two threads, and the first that does not pass
# stops the run.
FORMAL_SOURCES := REGEN_RTL=rtl/lahr_regen.sv PORT_RTL=rtl/lahr_buffer_port.sv \
                  WINDOW_RTL=rtl/lahr_corr_window.sv SCHEDULER_RTL=rtl/lahr_scheduler.sv

PROVE = mkdir -p $(2); \
    for task in $(1); do \
        status=0; \
        env PDK_ROOT=$(PDK_ROOT) $(FORMAL_SOURCES) $(3) timeout $(PROOF_TIME) \
            sby -f -j 2 tests/formal/lahr_rad.sby $$task -d $(2)/$$task > $(2)/$$task.log 2>&1 || status=$$?; \
        if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(2)/$$task.log; then \
            echo "$@: $$task PASS, $$(grep -o 'successful proof by k-induction' $(2)/$$task.log)"; \
        else \
            grep -h 'failed assertion' $(2)/$$task.log | sed 's/^.*summary: *//' || true; \
            verdict=$$(grep -o 'DONE (.*)' $(2)/$$task.log || echo "no verdict, exit $$status"); \
            [ $$status -ne 124 ] || verdict="timed out after $(PROOF_TIME)"; \
            echo "$@: $$task FAIL, $$verdict ($(3) log $(2)/$$task.log)"; \
            exit 1; \
        fi; \
    done

# Slot 0's done flag is never needed outside IDLE, so the mutant that never
# sets it changes no port.
prove-regen-done:
	@$(call PROVE,regen_done port_done slot_start,$(FORMAL)/done)

# Each proof on a broken copy of the source that it rests on: a slot that
# takes the port's done pulse also in IDLE, a port that signals done one
# write-back early, and a scheduler that gives every slot to slot 0. Each
# must fail.
BROKEN := $(FORMAL)/broken

prove-regen-done-broken:
	@mkdir -p $(BROKEN)
	@sed 's/if (state != IDLE \&\& sub_done\[s\]) begin/if (sub_done[s]) begin/' rtl/lahr_regen.sv > $(BROKEN)/lahr_regen.sv
	@sed "s/(writes_left == 8'd1)/(writes_left == 8'd2)/" rtl/lahr_buffer_port.sv > $(BROKEN)/lahr_buffer_port.sv
	@sed "s/assign regen_slot  = slot_busy\[0\];/assign regen_slot  = 1'b0;/" rtl/lahr_scheduler.sv > $(BROKEN)/lahr_scheduler.sv
	@for file in lahr_regen lahr_buffer_port lahr_scheduler; do \
	    if cmp -s rtl/$$file.sv $(BROKEN)/$$file.sv; then echo "$@: FAIL, the copy of $$file.sv is unchanged"; exit 1; fi; \
	done
	@status=0; \
	( $(call PROVE,regen_done,$(BROKEN)/done,REGEN_RTL=$(BROKEN)/lahr_regen.sv) ) || status=1; \
	( $(call PROVE,port_done,$(BROKEN)/done,PORT_RTL=$(BROKEN)/lahr_buffer_port.sv) ) || status=1; \
	( $(call PROVE,slot_start,$(BROKEN)/done,SCHEDULER_RTL=$(BROKEN)/lahr_scheduler.sv) ) || status=1; \
	exit $$status

# The window sends its start's half with every read, given that the search
# half changes only with a start, which the scheduler meets, and that no
# search starts while the window reads. The last proof assumes what
# port_done and slot_start of prove-regen-done prove.
prove-window-half:
	@$(call PROVE,window_half search_half corr_search,$(FORMAL)/half)

# Each proof on a broken copy: a window that reads in the cycle after the
# start, a scheduler that loads the search half in every cycle, and a
# scheduler that grants the correlator while it is busy. Each must fail.
prove-window-half-broken:
	@mkdir -p $(BROKEN)
	@sed 's/rd_request <= issue_now;/rd_request <= issue_now || search_start;/' rtl/lahr_corr_window.sv > $(BROKEN)/lahr_corr_window.sv
	@sed "s/\.enable  (corr_load),/.enable  (1'b1),/" rtl/lahr_scheduler.sv > $(BROKEN)/lahr_scheduler_half.sv
	@sed 's/assign corr_grant     = ~corr_busy & (|search_wait);/assign corr_grant     = |search_wait;/' rtl/lahr_scheduler.sv > $(BROKEN)/lahr_scheduler_grant.sv
	@if cmp -s rtl/lahr_corr_window.sv $(BROKEN)/lahr_corr_window.sv; then echo "$@: FAIL, the copy of lahr_corr_window.sv is unchanged"; exit 1; fi
	@if cmp -s rtl/lahr_scheduler.sv $(BROKEN)/lahr_scheduler_half.sv; then echo "$@: FAIL, the copy of lahr_scheduler.sv is unchanged"; exit 1; fi
	@if cmp -s rtl/lahr_scheduler.sv $(BROKEN)/lahr_scheduler_grant.sv; then echo "$@: FAIL, the copy of lahr_scheduler.sv is unchanged"; exit 1; fi
	@status=0; \
	( $(call PROVE,window_half,$(BROKEN)/half,WINDOW_RTL=$(BROKEN)/lahr_corr_window.sv) ) || status=1; \
	( $(call PROVE,search_half,$(BROKEN)/half,SCHEDULER_RTL=$(BROKEN)/lahr_scheduler_half.sv) ) || status=1; \
	( $(call PROVE,corr_search,$(BROKEN)/half,SCHEDULER_RTL=$(BROKEN)/lahr_scheduler_grant.sv) ) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

design-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

lock:
	$(SIGNOFF) lock

# The whole run's checks go side by side. On a machine of 48 GB, run N's
# whole run at the command's default core count was stopped by the
# out-of-memory killer, and on six cores it passed in 78 minutes.
SIGNOFF_CORES ?= 6

# make signoff builds the GDS and the views from the sources, then runs the
# project's own checks, the whole sign-off command and the power check on its
# results. A failed item does not stop the items after it, but nothing is run
# on a build that failed. A miss that signoff/pending lists under the item's
# key is open, and the run is signed off only when every item passes.
#
# SIGNOFF_TRIAL=GROUPS runs only those groups of the sign-off command, into a
# folder of its own and without --record, to try the run's structure. Its
# verdict is never a sign-off.
SIGNOFF_TRIAL ?=
SIGNOFF_RESULTS := build/signoff/$(DESIGN)_items
SIGNOFF_SUMMARY := build/signoff/$(DESIGN)_summary.txt
SIGNOFF_RUN      = $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) \
                   $(if $(SIGNOFF_TRIAL),--only $(SIGNOFF_TRIAL) --out $(SIGNOFF_OUT),--record)
ifneq ($(SIGNOFF_TRIAL),)
SIGNOFF_OUT      = build/signoff/$(DESIGN)_trial
endif

# $(1) item, $(2) key in signoff/pending, $(3) command
SIGNOFF_ITEM = log=$(SIGNOFF_RESULTS)/$(1).log; \
    if [ $(1) != build ] && ! grep -q '^build  *pass' $(SIGNOFF_SUMMARY); then \
        result="fail     not run, the build failed"; \
    elif { $(3); } > $$log 2>&1 < /dev/null; then \
        case "$$(tail -1 $$log)" in \
            "SIGNOFF PASS"*) result="pass     $$(tail -1 $$log)";; \
            "SIGNOFF OPEN"*) result="open     $$(tail -1 $$log), rows of signoff/pending";; \
            "SIGNOFF PARTIAL"*) result="trial    $$(tail -1 $$log), groups $(SIGNOFF_TRIAL)";; \
            *) result="pass";; \
        esac; \
    elif [ $(2) != - ] && grep -q "^$(2) " signoff/pending; then \
        result="open     listed as $(2) in signoff/pending"; \
    else \
        result="fail     $$(grep -v '^make' $$log | tail -1 | cut -c1-120)"; \
    fi; \
    printf '%-16s %s\n' $(1) "$$result" | tee -a $(SIGNOFF_SUMMARY)

signoff:
	@rm -rf $(SIGNOFF_RESULTS) $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_RESULTS)
	@$(call SIGNOFF_ITEM,build,-,$(MAKE) final views)
	@$(call SIGNOFF_ITEM,check-floorplan,-,$(MAKE) check-floorplan)
	@$(call SIGNOFF_ITEM,flow-check,-,$(MAKE) flow-check)
	@$(call SIGNOFF_ITEM,check-layout,decap_coverage,$(MAKE) check-layout)
	@$(call SIGNOFF_ITEM,check-utilization,outline_utilization,$(MAKE) check-utilization)
	@$(call SIGNOFF_ITEM,check-clock,sram_clock,$(MAKE) check-clock)
	@$(call SIGNOFF_ITEM,gatesim-scan,-,$(MAKE) gatesim-scan)
	@$(call SIGNOFF_ITEM,gatesim-xprop,-,$(MAKE) gatesim-xprop)
	@$(call SIGNOFF_ITEM,equiv,equivalence,$(MAKE) equiv)
	@$(call SIGNOFF_ITEM,check-views,-,$(MAKE) check-views)
	@$(call SIGNOFF_ITEM,check-sram-drc,sram_drc,$(MAKE) check-sram-drc)
	@$(call SIGNOFF_ITEM,sign-off,-,$(SIGNOFF_RUN))
	@$(call SIGNOFF_ITEM,check-power,-,$(MAKE) check-power SIGNOFF_OUT=$(SIGNOFF_OUT))
	@passed=$$(grep -c '^[^ ]*  *pass' $(SIGNOFF_SUMMARY) || true); \
	 total=$$(wc -l < $(SIGNOFF_SUMMARY)); \
	 if [ -n "$(SIGNOFF_TRIAL)" ]; then \
	     echo "make signoff: TRIAL of groups $(SIGNOFF_TRIAL), $$passed of $$total items pass, not a sign-off" | tee -a $(SIGNOFF_SUMMARY); exit 1; \
	 elif [ "$$passed" -eq "$$total" ]; then \
	     echo "make signoff: SIGNED OFF, $$passed of $$total items pass" | tee -a $(SIGNOFF_SUMMARY); \
	 else \
	     echo "make signoff: NOT SIGNED OFF, $$passed of $$total items pass" | tee -a $(SIGNOFF_SUMMARY); exit 1; \
	 fi

# Draws of single bursts through the reference model for the estimator's and
# the cancellation's promises (specification, sections 7 to 9), one line of
# model/lahr_promise_runs.txt a run. The whole list takes about 40 minutes
# with 12 processes.
PROMISE_JOBS ?= 12

promise:
	mkdir -p $(BUILD)/promise
	grep -v '^#' model/lahr_promise_runs.txt | while read -r arguments; do \
	    PROMISE_JOBS=$(PROMISE_JOBS) python3 model/lahr_promise.py $$arguments || exit 1; \
	done | tee $(BUILD)/promise/promise.txt

# The checklist is written from the outputs of the last make signoff, under
# the run name given as RUN.
checklist:
	python3 scripts/checklist.py --build build --run $(RUN) --output doc/checklist.rst

ci:
	bash .ci/run
