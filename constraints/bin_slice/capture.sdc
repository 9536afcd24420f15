set constraint_mode capture
foreach part {clocks test links} {
    source [file join [file dirname [info script]] $part.sdc]
}
