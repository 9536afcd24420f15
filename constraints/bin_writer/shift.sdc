set constraint_mode shift
foreach part {clocks reset test primitive axi control} {
    source [file join [file dirname [info script]] $part.sdc]
}
