source $::env(FLOW_DIR)/kit.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD)/2_1_init.odb
