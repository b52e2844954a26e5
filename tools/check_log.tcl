# Fails on a laypnr log that shows a constraint naming nothing, or an error.
# usage: tclsh tools/check_log.tcl LOG..

set faults 0
foreach log $argv {
  set in [open $log]
  while {[gets $in line] >= 0} {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]
        || [regexp {^\[ERROR } $line]} {
      puts "$log: $line"
      incr faults
    }
  }
  close $in
}
if {$faults} {
  puts "[llength $argv] log(s): $faults constraint or error line(s)"
  exit 1
}
