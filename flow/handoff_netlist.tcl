# abstract and routed netlists of the final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

write_abstract_lef -bloat_occupied_layers $out.lef

# logical netlist without fill, decap and tap cells, for timing and
# simulation; physical netlist with them and the supply pins, for LVS and
# the floorplan of the next level
write_verilog -remove_cells [find_physical_only_masters] $out.v
write_verilog -include_pwr_gnd $out.physical.v
