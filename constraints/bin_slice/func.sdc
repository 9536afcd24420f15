set constraint_mode func
foreach part {clocks test links} {
    source [file join [file dirname [info script]] $part.sdc]
}
