source $::env(FLOW_DIR)/kit.tcl
read_db $::env(BUILD)/2_3_pins.odb

# well taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $::env(GRID)
pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD)/2_floorplan.odb
