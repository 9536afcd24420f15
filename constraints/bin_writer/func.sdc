set constraint_mode func
foreach part {clocks reset test primitive axi control} {
    source [file join [file dirname [info script]] $part.sdc]
}
