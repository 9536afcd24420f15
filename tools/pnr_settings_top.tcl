# the router's repair buffers nets over hardened blocks against crosstalk,
# which no limit of the sign-off asks for; at the top that doubled the
# buffers of the links and crowded the channels
set_signoff_parts -noise_cures 0

# The links over the slices (link_nets in the flow) are globally routed on
# M6 and M7 alone. Over the slices only the kept M6 bands and M7 are open to
# them anyway; in the channels and the row channel they otherwise took M2 to
# M5 too: 459 of them ran along the row channel over the first column and
# 536 nets crossed y = 164 um upright in the first channel, where the
# strip's own wires overflowed. Detailed routing held to these layers went
# wrong (59,305 violations in its first pass, against 7,655 with the guides
# alone), so the layers are given back before it and it follows the guides.
proc hold_links_high {} {
    set nets [link_nets]
    if {![llength $nets]} {
        error "no link nets found"
    }
    set_net_routing -layers M6-M7 [get_nets $nets]
    puts "links: [llength $nets] wires over the slices globally routed on M6 and M7"
}

proc release_links {} {
    set nets [link_nets]
    if {[llength $nets]} {
        set_net_routing -reset [get_nets $nets]
    }
}

# setup repair by cell sizes alone, no buffers added or removed and no cell
# moved, for the routed repair
proc size_for_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -sequence {size}
}
