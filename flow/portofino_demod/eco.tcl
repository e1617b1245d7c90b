# portofino_demod timing ECO

# Note every cell and its master before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew and load first: run 007's sign-off found placement buffers over both limits on routed wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup $eco_setup_margin -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin

# Lock the unchanged cells, so that only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend eco_nets [$iterm getNet]
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new, resized or fixed"
