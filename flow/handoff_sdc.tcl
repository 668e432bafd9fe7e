source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl

# the final database with the SLVT and RVT views that its ECO swapped in, read as flow/final.tcl reads it
read_db $::env(ODB)
foreach corner {ss ff} {
  foreach lib $::env(VT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
# The constraints resolve each port budget against the register nearest the mean clock arrival when they are read,
# so the extracted parasitics of both corners come first: read on the bare netlist, the choice fell on a lockup latch
# whose clock, once extracted, arrives 30 ps before the mean at SS and 23 ps at FF.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# constraints as the timer holds them, with each port budget resolved against its reference register
set sdc $::env(OUT)
write_sdc -no_timestamp -digits 4 $sdc.tmp
set handle [open $sdc.tmp]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
  error "$sdc: the written constraints source a file"
}

# write_sdc gives no units, and its figures are in the libraries' units
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time 1(\S+)$} $units -> time] || ![regexp -line {^\s*capacitance 1(\S+)$} $units -> capacitance]} {
  error "no time or capacitance unit in: $units"
}
set handle [open $sdc w]
puts $handle "# $::env(MODE) mode of $::env(DESIGN), resolved from $::env(SDC) on the routed database"
puts $handle "set_units -time $time -capacitance $capacitance"
puts -nonewline $handle $text
close $handle
file delete $sdc.tmp

# the figures to hold the written file to: worst setup at SS and hold at FF on the flow's parasitics
set figures [open $::env(FIGURES) w]
puts $figures [format "setup ss %.2f" [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]]
puts $figures [format "hold ff %.2f" [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]]
close $figures
