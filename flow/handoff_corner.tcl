# parasitics and the Liberty timing view at one corner, the only corner of
# the session; with several loaded, every view would get the slow corner's
# clock-to-output

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner

# ASAP7's rules hold one process model, so every corner's SPEF carries the
# same resistance and capacitance.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef

# functional constraints without the input drivers
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $out.lib
