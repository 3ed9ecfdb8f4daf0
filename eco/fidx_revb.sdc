source constraints/fidx.sdc

# rev b
# The production qualification raises the hold uncertainty from 5 to 10 ps and
# lowers the data-net transition limit from 120 to 90 ps.
set_clock_uncertainty -hold 10 [get_clocks {core_clk stg_clk}]
set_max_transition 90 [current_design]
