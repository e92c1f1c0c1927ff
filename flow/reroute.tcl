# A net loses its wires, and one of its pins is connected again, so that the incremental global
# router takes it up. The pin is the first one of a cell without dont_touch, since the spare gates
# may not be reconnected.
proc unroute_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
            $iterm disconnect
            $iterm connect $net
            return
        }
    }
    error "net [$net getName] has no pin outside dont_touch cells to mark it for rerouting"
}
