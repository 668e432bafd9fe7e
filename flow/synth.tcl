yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set reports $::env(REPORTS)
file mkdir $reports

# cell views
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBS)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module [split $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# units keep their own module so cells can be counted by unit. The frontend names each instance's module
# after the instance (vbp_round$vbp_tile.u_round_i).
foreach module [split $::env(KEEP_MODULES)] {
  set instances [list "$module\$*"]
  select -assert-any {*}$instances
  setattr -mod -set keep_hierarchy 1 {*}$instances
}

# coarse
set synth_args [list -top $design -flatten -noabc {*}$::env(SYNTH_ARGS)]
synth {*}$synth_args -run :fine
memory_map
synth {*}$synth_args -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers keep their rtl names, which equivalence and scan rely on
splitnets
yosys rename -wire t:*DFF*

# flops: DFFHQx4 has no scan twin
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt
setundef -zero

# logic
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

# checks and counts
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out

# hardened blocks are linked by their views, which take no parameters
if {$::env(BLACKBOXES) ne ""} {
  set handle [open $out]
  set text [read $handle]
  close $handle
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n(\\s*)$module #\\(\[^;\]*?\\n\\s*\\) " $text "\n\\1$module " text
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
}
