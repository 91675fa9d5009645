# functional mode of the 1,067 MHz speed grade, times in ps and loads in fF

# core clock
create_clock -name clk -period 937.5 [get_ports clk]

# configuration clock
# The gate passes every other pulse of clk, as cfg_clk_en alternates, so the
# divided clock is declared on the gate's output with edges 1, 2 and 5 of clk.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_cfg_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set configuration_clock [at_mean_arrival cfg_clk]

# fetch request and prediction links
set_input_delay {*}$core_clock -max 390 [get_ports -filter "direction == input" {fetch_req_* pred_*}]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" {fetch_req_* pred_*}]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" {fetch_req_* pred_*}]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" {fetch_req_* pred_*}]

# resolution and redirect links
set_input_delay {*}$core_clock -max 610 [get_ports -filter "direction == input" {resolve_* redirect_*}]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" {resolve_* redirect_*}]
set_output_delay {*}$core_clock -max 610 [get_ports -filter "direction == output" {resolve_* redirect_*}]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" {resolve_* redirect_*}]

# configuration port
set_input_delay {*}$configuration_clock -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$configuration_clock -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$configuration_clock -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$configuration_clock -min 0 [get_ports -filter "direction == output" s_axi_*]

# reset, clock enable and scan
set_input_delay {*}$core_clock -max 468.75 [get_ports {rst_n cfg_clk_en scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n cfg_clk_en scan_en scan_in*}]
set_output_delay {*}$core_clock -max 468.75 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
