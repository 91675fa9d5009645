# The flow times scan_en as a port like any other, so that the scan enable
# gets its buffer tree and the shift paths their hold repair. Sign-off holds
# it low or high in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en reaches scan_out through the chain output gates alone, and that
# path switches only in shift mode, at a tenth of the functional clock.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# scan_en changes only in shift, under the 10 ns scan clock, and is held low
# in functional operation, so its paths get nine cycles of clk, and its tree
# is sized for slew and load instead of the functional period. Both counts
# are in launch cycles, so the hold check stays at the usual edge for the
# cfg_clk registers too.
set_multicycle_path 9 -setup -start -from [get_ports scan_en]
set_multicycle_path 8 -hold -start -from [get_ports scan_en]
