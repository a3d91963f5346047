# ==============================================================================
# check_clocks_tight.sdc    Clock-path slew limit that no clock tree meets
# ==============================================================================

set_max_transition -clock_path 5 [get_clocks core_clk]
