set constraint_mode shift
foreach part {clocks test links} {
    source [file join [file dirname [info script]] $part.sdc]
}
