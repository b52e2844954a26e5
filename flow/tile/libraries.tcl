# Liberty of one corner (ss unless CORNER says otherwise)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
