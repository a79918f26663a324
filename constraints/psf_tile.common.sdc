# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Each budget is the top's share of the cycle at that port, read from the placed top with
# flow/tile_budgets.tcl (functional mode, slow corner, ideal clocks) and rounded up, and at
# least 30% of the period:
#   rst 155 ps, adv 250, bc_* 168, sd_* 213, scan_in 162, rt_* 87  -> 30% (282 ps)
#   kl_* 239 ps (registered beside each column) -> 30% (282 ps)
#   scan_out 492 ps (the top's own scan_out budget of 282 ps plus the wire) -> 500 ps
# scan_en has no functional path. The tile registers every input on its first edge and drives
# rt_* and scan_out straight from flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.30 * $core_period}]

set tile_inputs [get_ports {rst adv bc_* kl_* sd_* scan_en test_mode scan_in}]
set_input_delay {*}$outside -max $budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set_output_delay {*}$outside -max $budget [get_ports rt_*]
set_output_delay {*}$outside -min 0 [get_ports rt_*]
set_output_delay {*}$outside -max [expr {max(500, $budget)}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
