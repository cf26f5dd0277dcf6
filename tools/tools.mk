# ===========================================================================
# tools.mk   Tool commands, options and messages of the build
# ===========================================================================

GATESYN    := gatesyn
LAYPNR     := laypnr
POPPY      := poppy
EQCHECK    := eqcheck
SIGNOFF    := signoff
OPENROAD   := openroad

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(1) file list, $(2) output folder, $(3) lane count, $(4) "units" for a
# build that keeps each unit's hierarchy
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(1) stage script
PLACE_AND_ROUTE = env LAYOUT_HOOK=tools/laypnr_hook.tcl $(LAYPNR) -exit $(1)

# Figures that only the layout tool's messages give: the overflow left by
# global routing and the constraints that matched nothing. The overflow is
# the Total row of the last final congestion report (GRT-0096): a route
# whose last round ends at zero prints no GRT-9038 line for that round, so
# the last such line can be stale. A report without its Total row leaves
# the figure out, which the flow's check counts as not measured.
LOG_FIGURES = awk '/GRT-0096\]/ { routed = 0; final = 1; next } \
                   final && /^Total / { overflow = $$NF; routed = 1; final = 0 } \
                   /STA-03(6[0-9]|70)\].*not found/ { unmatched++ } \
                   END { printf "%-28s %d\n", "unmatched_constraints", unmatched; \
                         if (routed) printf "%-28s %d\n", "overflow", overflow }' $(1)

# Pictures come from OpenROAD, which reads the DEF: the layout tool draws none.
# $(1) script, $(2) DEF
DRAW = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(1) job file, run from the real folder of the job
EQUIVALENCE = $(EQCHECK) --config $(1)


# ---------------------------------------------------------------------------
# Gate-level simulation
# ---------------------------------------------------------------------------

# $(1) scan or xprop, $(2) netlist, $(3) work folder, $(4) scan chain report
GATE_SIM = tools/gate_sim.sh $(1) $(2) $(3) $(4)

# Files of the layout tool that the layout stages depend on
TOOL_LAYOUT_FILES := tools/laypnr_hook.tcl
