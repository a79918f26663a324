# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CFG CLOCK
if {$functional} {
  # cfg_clk is core_clk through the divider's clock gate, which passes every other core pulse.
  # It rises with core_clk and is high for one core high phase in every two core cycles.
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_clock_divider.u_clock_gate/GCLK]
  # The AXI master receives cfg_clk at the block pin, so the AXI ports are timed against the
  # forwarded clock there.
  create_generated_clock -name cfg_clk_pin -source [get_pins u_clock_reset.u_clock_divider.u_clock_gate/GCLK] \
    -master_clock cfg_clk -combinational [get_ports cfg_clk]
} else {
  # In test mode the divider's gate passes every core pulse, which the AXI master receives at
  # the cfg_clk pin.
  create_generated_clock -name cfg_clk_pin -source [get_ports core_clk] -combinational [get_ports cfg_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load [expr {$functional ? 4 : 8}] [get_ports rgn_ready]

# Ports that the specification gives no budget, and every port in shift mode, get 30% of
# the period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set test_budget [expr {0.30 * $core_period}]

# REGION INPUT
set region_budget [expr {$functional ? 376 : $test_budget}]
set region_inputs [get_ports {rgn_valid rgn_data*}]
set_input_delay {*}$core_outside -max $region_budget $region_inputs
set_input_delay {*}$core_outside -min 0 $region_inputs
set_output_delay {*}$core_outside -max $region_budget [get_ports rgn_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rgn_ready]

# ILLUMINATION OUTPUT
set illumination_budget [expr {$functional ? 470 : $test_budget}]
set illumination_outputs [get_ports {ill_valid ill_data*}]
set_output_delay {*}$core_outside -max $illumination_budget $illumination_outputs
set_output_delay {*}$core_outside -min 0 $illumination_outputs
set_input_delay {*}$core_outside -max $illumination_budget [get_ports ill_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ill_ready]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set axi_budget [expr {$functional ? 847 : $test_budget}]
set_input_delay -clock cfg_clk_pin -max $axi_budget $axi_inputs
set_input_delay -clock cfg_clk_pin -min 0 $axi_inputs
set_output_delay -clock cfg_clk_pin -max $axi_budget $axi_outputs
set_output_delay -clock cfg_clk_pin -min 0 $axi_outputs

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# core_rst_n is asserted asynchronously and released through the core reset synchronizer, so
# it has no clock. It is bounded ignoring clock latency and has no hold check. In functional
# mode it reaches only the synchronizers, and in test mode it passes the bypass to the reset
# logic and the gated ready outputs.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset (see above).
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous like core_rst_n and reaches the cfg and divider synchronizers, or
# their bypass in test mode. It gets the same bound.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports cfg_rst_n]
# No hold check on the asynchronous cfg reset.
set_false_path -hold -from [get_ports cfg_rst_n]

# KERNEL WINDOW READ SELECT
# The kernel loader's read select registers (read_sram, read_lane) load when the window accepts
# an access and hold through WINDOW_READ, WINDOW_WAIT and WINDOW_MERGE; kw_read_data captures at
# the end of WINDOW_MERGE, three cycles after they load. The select reaches word registers at
# both ends of the spine, so its paths into kw_read_data get two cycles for setup. An RTL
# assertion in the kernel loader checks that the select does not change at the edge before each
# capture.
set read_select [get_cells {u_kernel_loader.read_sram* u_kernel_loader.read_lane*}]
set read_data [get_cells {kw_read_data*}]
set_multicycle_path -setup 2 -from $read_select -to $read_data
# Hold of the read select's paths stays at the launching edge, as for one cycle (see above).
set_multicycle_path -hold 1 -from $read_select -to $read_data
