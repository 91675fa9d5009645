# The flow times scan_en as a port like any other, so that the scan enable
# gets its buffer tree and the shift paths their hold repair. Sign-off holds
# it low or high in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en reaches scan_out through the chain output gates alone, and that
# path switches only in shift mode, at a tenth of the functional clock.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
