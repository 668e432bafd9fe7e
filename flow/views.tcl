source $::env(FLOW_DIR)/kit.tcl
set source $::env(VIEWS_FROM)
set routed [expr {$source ne "3_place"}]
read_db $::env(BUILD)/$source.odb

set views $::env(BUILD)/views
set corner $::env(CORNER)
file mkdir $views

# write_timing_model folds a clock driver into every arc, so the views are timed without drivers
set original [open $::env(SDC)]
set copy [open $views/$::env(DESIGN).views.sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $original
close $copy

# the routed tile is timed with its built tree and extracted parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set ::clock_tree_built 1
  read_spef $::env(BUILD)/final.spef
  set origin "from the routed block, extracted parasitics and the built clock tree"
  set outline "from the routed block"
} else {
  estimate_parasitics -placement
  set origin "estimate from the placed, unrouted block with ideal clocks"
  set outline "estimate from the placed, unrouted block"
}
read_constraints $views/$::env(DESIGN).views.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

# liberty for this corner, marked with its source
set lib $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $lib.tmp
set text [read [set handle [open $lib.tmp]]]
close $handle
regsub {comment\s*:\s*"";} $text "comment : \"$origin\";" text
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
  puts -nonewline $handle "# $outline\n$text"
  close $handle
}
