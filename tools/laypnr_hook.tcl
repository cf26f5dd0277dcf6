# ===========================================================================
# laypnr_hook.tcl   Layout tool settings outside OpenROAD's commands
# ===========================================================================

# Setup repair goes on closing the ends within reach while others stay
# missed, instead of stopping at the worst one.
set_opt_config -close_reachable 1

# Every port keeps a buffer of its own, which sign-off asks for.
set_opt_config -keep_port_buffers 1
