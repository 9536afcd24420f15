source [file join [file dirname [info script]] setup.tcl]

# the clock tree stage is not written yet; it stops here rather than pass
# the placed database on as if it had a tree
load_stage 3_place
error "clock.tcl: the slice has no clock tree stage yet"
