# scan shift mode, times in ps and loads in fF

# scan clock
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en high selects the scan inputs and holds the configuration clock gate
# open, so every register shifts on clk
set_case_analysis 1 [get_ports scan_en]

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

# every port at half the period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk]

set_input_delay {*}$scan_clock -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
