# Proves a netlist equal to the RTL with eqcheck, in functional mode (scan_en held at 0).
# usage: EQUIV_LIBS=LIBERTY tclsh tools/equiv.tcl WORKDIR TOP NETLIST HINTS RESET LEVEL CLOCKS.. -- RTL..
# The scan outputs are taken off both sides, since the RTL ties them low.

lassign $argv work top netlist hints reset_port reset_level
set reset [list $reset_port $reset_level]
set rest [lrange $argv 6 end]
set split [lsearch -exact $rest --]
set clocks [lrange $rest 0 [expr {$split - 1}]]
set rtl [lrange $rest [expr {$split + 1}] end]
set libs $::env(EQUIV_LIBS)
set removed {scan_out}
set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 8}]

# eqcheck refuses links and inputs in its own folder: run in the resolved folder, inputs in in/.
file delete -force $work
file mkdir $work/in
set work [file normalize $work]
foreach file [concat $rtl [list $netlist]] {
  if {![file exists $file]} { puts "equiv: missing $file"; exit 1 }
}
set rtl [lmap file $rtl { file normalize $file }]
set netlist [file normalize $netlist]
file copy [file normalize $hints] $work/in/hints

# reference
set command [list gatesyn ref --top $top -o $work/in/ref.v]
foreach lib $libs { lappend command --lib $lib }
foreach port $removed { lappend command --remove-port $port }
if {[catch {exec {*}$command -y [file normalize rtl] {*}$rtl >& $work/ref.log}]} {
  puts "equiv: the reference could not be written, see $work/ref.log"
  exit 1
}

# candidate without the removed ports
set in [open $netlist]
set text [read $in]
close $in
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
  puts "equiv: no module $top in $netlist"
  exit 1
}
set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
set ports [lmap port $ports { if {$port in $removed} continue else { set port } }]
set text [string replace $text {*}$header [join $ports ",\n    "]]
foreach port $removed {
  regsub -all "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text "wire \\1$port;" text
}
set out [open $work/in/net.v w]
puts -nonewline $out $text
close $out

# job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
puts $job "constants: {scan_en: 0}"
foreach {port level} $reset {
  puts $job "reset: {$port: $level}"
  puts $job "reset_cycles: 4"
}

# keys that the synthesis hints ask for, such as the reading of clock gates
set in [open $work/in/hints/hints.lec]
while {[gets $in line] >= 0 && [string match #* $line]} {
  if {[regexp {^# the job needs ([a-z_]+: .+)$} $line -> key]} { puts $job $key }
}
close $in
puts $job "hints: \['in/hints'\]"
puts $job "budget_wall_s: 900"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set code 0
if {$status} {
  set code 1
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
  }
}
if {$code != 0} {
  puts "equiv: $top is not proved equal (exit $code), see $work"
  exit 1
}
puts "equiv: $top proved equal"
