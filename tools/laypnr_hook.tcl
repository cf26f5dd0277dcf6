# ===========================================================================
# laypnr_hook.tcl   Layout tool settings outside OpenROAD's commands
# ===========================================================================

# Setup repair goes on closing the ends within reach while others stay
# missed, instead of stopping at the worst one.
set_opt_config -close_reachable 1

# Every port keeps a buffer of its own, which sign-off asks for.
set_opt_config -keep_port_buffers 1

# Setup and hold repair on extracted wires, which the layout tool routes
# again after each round.
proc routed_repair {} {
    global RCX_RULES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
    repair_routed_timing -extract_args "-ext_model_file $RCX_RULES" \
        -setup_margin $SETUP_SLACK_MARGIN -hold_margin $HOLD_SLACK_MARGIN
}

# The router's own count of the violations left on the finished layout
proc routed_check {report} {
    detailed_route -check_only -output_drc $report
}

# The tree builder takes a latency set on a clock pin as that pin's
# insertion target, builds it as skew and removes the latency.
set clock_pin_latency_options {-latency_as_skew}
