source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# sdc that names something absent stops the flow
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $text]
  if {$unmatched} {
    error "$sdc: $unmatched constraints match nothing"
  }
}

# every endpoint constrained, every input and output budgeted. Scan inputs of flops that are not on a chain
# yet, and scan outputs that no chain reaches yet, are left out until the chains are stitched.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      lappend groups [list $line]
      continue
    }
    set item [string trim $line]
    if {[string match "*/SI" $item]} {
      set pin [get_pins -quiet $item]
      if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    }
    if {[string match "scan_out*" $item] && ![chains_stitched]} continue
    lset groups end [concat [lindex $groups end] [list $item]]
  }
  set failed 0
  foreach group $groups {
    set items [lrange $group 1 end]
    if {[string match "*unconstrained endpoints*" [lindex $group 0]] && [llength $items] == 0} continue
    puts [join $group "\n  "]
    incr failed
  }
  if {$failed} {
    error "check_setup is not clean"
  }
}

proc chains_stitched {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# every cell and macro on both supplies
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not on the grid"
  }
}
