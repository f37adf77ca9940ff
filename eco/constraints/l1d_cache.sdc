source [file dirname [file normalize [info script]]]/../../constraints/l1d_cache.sdc

# second stepping
# hold uncertainty from 5 to 10 ps on both clocks
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# transition limit from 100 to 75 ps, clock paths included
set_max_transition 75 [current_design]
set_max_transition -clock_path 75 [get_clocks {clk reg_clk}]
