source $::env(FLOW_DIR)/kit.tcl
read_db $::env(BUILD)/3_place.odb

set views $::env(BUILD)/views
set corner $::env(CORNER)
file mkdir $views

# write_timing_model folds a clock driver into every arc, so the views are timed without drivers
set source [open $::env(SDC)]
set copy [open $views/$::env(DESIGN).views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_constraints $views/$::env(DESIGN).views.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# liberty for this corner, marked as an estimate from the placed tile
set lib $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $lib.tmp
set text [read [set handle [open $lib.tmp]]]
close $handle
regsub {comment\s*:\s*"";} $text {comment : "estimate from the placed, unrouted block with ideal clocks";} text
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
file delete $lib.tmp

if {$corner eq "SS"} {
  set lef $views/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set handle [open $lef w]
  puts -nonewline $handle "# estimate from the placed, unrouted block\n$text"
  close $handle
}
