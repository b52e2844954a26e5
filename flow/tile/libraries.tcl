# Liberty of one corner (CORNER, ss unless set), or of each corner named in $corners
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $::env(LIBS_[string toupper $name]) {
      read_liberty -corner $name $lib
    }
  }
  return
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
