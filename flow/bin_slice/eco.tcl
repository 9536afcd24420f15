source [file join [file dirname [info script]] setup.tcl]

# no ECO has been asked for; the script stops rather than write a database
# that looks changed
error "eco.tcl: the slice has no ECO yet"
