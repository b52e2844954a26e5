# The 1.2 GHz grade's settings for the final step of the change. Its spare list marks the spares in use,
# so it has a step of its own instead of the grade's check that every spare is still tied.
source [file join [file dirname [info script]] .. cluster grade_1200.tcl]
unset spare_share
