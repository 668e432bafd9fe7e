foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vbp_top
read_sdc $::env(SDC)

# parasitics, the tile's once for each instance
foreach tile $::env(TILES) {
  read_spef -path $tile $::env(TILE_SPEF)
}

# The placed top of a development run has no clock tree, so its clock stays ideal there.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  set_propagated_clock [all_clocks]
}

# tile nets whose driver has no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
set tile_unannotated 0
foreach line [split $parasitics "\n"] {
  if {![regexp {^\s*(u_tile\d+/\S+)} $line -> name]} {
    continue
  }

  # Nets that reach a tile port, directly or by an assign, are the top's to extract, and outputs left open, such as
  # the clock tree's dummy loads, have no net.
  if {[regexp {^u_tile\d+/[^/]+$} $name]} {
    continue
  }
  set pin [get_pins -quiet -filter "direction == output" [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set names {}
  foreach other [get_pins -quiet -of_objects $net] {
    lappend names [get_full_name $other]
  }
  if {[llength $names] < 2 || [lsearch -regexp $names {^u_tile\d+/[^/]+$}] >= 0} {
    continue
  }
  if {[lindex [split [get_full_name $net] /] end] in $::env(TILE_PORT_NETS)} {
    continue
  }
  incr tile_unannotated
  if {$tile_unannotated <= 10} {
    puts "no parasitics: $name"
  }
}
puts [lindex [split $parasitics "\n"] 0]

# groups of the page: the eight tiles, the 16 SRAMs and the top's own cells
set tiles [get_cells $::env(TILES)]
set memories [get_cells $::env(MEMORIES)]
set own_cells {}
foreach cell [get_cells -filter "is_hierarchical == 0" *] {
  if {[get_full_name $cell] ni $::env(MEMORIES)} {
    lappend own_cells $cell
  }
}

# Every activity file comes from the same simulator and so covers the same pins, and each one replaces the last.
foreach {name saif report} $::env(RUNS) {
  puts "run $name"
  read_saif -scope $::env(SCOPE) $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  set pins 0
  set simulated 0
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    incr pins $count
    if {$origin eq "saif"} {
      set simulated $count
    }
  }

  report_power
  sta::redirect_string_begin
  report_power -format json -digits 6
  set json [sta::redirect_string_end]

  sta::redirect_string_begin
  report_power -instances $tiles -format json -digits 6
  set tile_json [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -instances $memories -format json -digits 6
  set memory_json [sta::redirect_string_end]
  set own_internal 0.0
  set own_switching 0.0
  set own_leakage 0.0
  foreach cell $own_cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    set own_internal [expr {$own_internal + $internal}]
    set own_switching [expr {$own_switching + $switching}]
    set own_leakage [expr {$own_leakage + $leakage}]
  }

  set channel [open $report w]
  puts $channel "annotated_pct [expr {$pins ? 100.0 * $simulated / $pins : 0.0}]"
  puts $channel "tile_nets_without_parasitics $tile_unannotated"
  puts $channel "json [string map {"\n" " "} $json]"
  puts $channel "tiles_json [string map {"\n" " "} $tile_json]"
  puts $channel "memories_json [string map {"\n" " "} $memory_json]"
  puts $channel "top_cells [llength $own_cells] $own_internal $own_switching $own_leakage"
  close $channel
}
