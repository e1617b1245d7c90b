# portofino_demod floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master and wrapper name
proc find_sram {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no SRAM $master_pattern named $name_pattern"
    }
    return $found
}

set carrier_buffers {}
foreach inst [find_sram *512x64* *u_cbuf*] {
    regexp {cbuf[^0-9]*([0-9]+)} [$inst getName] -> channel
    lappend carrier_buffers [list $channel $inst]
}
set carrier_buffers [lmap entry [lsort -integer -index 0 $carrier_buffers] {lindex $entry 1}]
set pilot_store [find_sram *256x64* *u_pilot_store*]
set delay0 [find_sram *64x64* *u_fft_delay0*]
set delay1 [find_sram *64x64* *u_fft_delay1*]

proc width_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap to the 10 nm grid
proc snap {value} {
    return [expr {round($value * 100.0) / 100.0}]
}

# Place the north row with two buffers flush with each end and the carrier output gap between
set north_width 0.0
foreach inst $carrier_buffers {
    set north_width [expr {$north_width + [width_of $inst]}]
}
set channel_count [llength $carrier_buffers]
set west_count [expr {($channel_count + 1) / 2}]
set north_gap [expr {$core_right - $core_left - $north_width - ($channel_count - 2) * $macro_spacing}]
puts "north row: [format %.2f $north_width] um of SRAM, carrier output gap [format %.2f $north_gap] um"

set x $core_left
foreach inst [lrange $carrier_buffers 0 [expr {$west_count - 1}]] {
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap [expr {$core_top - [height_of $inst]}]]] -orientation R0 -exact
    set x [expr {$x + [width_of $inst] + $macro_spacing}]
}
set north_gap_left [expr {$x - $macro_spacing}]
set north_gap_right [expr {$north_gap_left + $north_gap}]
set x $north_gap_right
foreach inst [lrange $carrier_buffers $west_count end] {
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap [expr {$core_top - [height_of $inst]}]]] -orientation R0 -exact
    set x [expr {$x + [width_of $inst] + $macro_spacing}]
}

# Place the south row with the pilot store flush west and the delay memories either side of a sample input gap under the north gap
set south_gap [expr {$north_gap - 2 * $macro_halo}]
set centre [expr {($north_gap_left + $north_gap_right) / 2.0}]
set south_gap_left [expr {$centre - $south_gap / 2.0}]
set south_gap_right [expr {$centre + $south_gap / 2.0}]
set delay0_left [expr {$south_gap_left - [width_of $delay0]}]
if {$delay0_left < $core_left + [width_of $pilot_store] + $macro_spacing} {
    error "the south row does not fit west of the sample input gap"
}
place_macro -macro_name [$pilot_store getName] -location [list [snap $core_left] [snap $core_bottom]] -orientation MX -exact
place_macro -macro_name [$delay0 getName] -location [list [snap $delay0_left] [snap $core_bottom]] -orientation MX -exact
place_macro -macro_name [$delay1 getName] -location [list [snap $south_gap_right] [snap $core_bottom]] -orientation MX -exact
puts "south row: sample input gap [format %.2f $south_gap] um, pilot store to delay0 [format %.2f [expr {$delay0_left - $core_left - [width_of $pilot_store]}]] um"

foreach inst [concat $carrier_buffers [list $pilot_store $delay0 $delay1]] {
    $inst setPlacementStatus FIRM
}

# Keep standard cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find each SRAM's read registers
# Read data is registered at once, and the registers take their word enable from a clock gate, so every data
# output drives the D pin of its register with no gate between. A data output that does not is an error.
proc data_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# Fix each read register in the rows just outside the halo, centred on its own data pin
# Registers are fixed rather than fenced in a region per SRAM. A region holds no register to its own pin along the
# macro's 763 um of data pins, and its small overflow made global placement start timing-driven repair at once.
# Each register is spaced for the scan flip-flop that replaces it later in this stage, and neighbouring bits take
# alternate rows where the pin pitch is narrower than that flip-flop.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach sram [concat $carrier_buffers [list $pilot_store $delay0 $delay1]] {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set registers [data_registers [$iterm getNet]]
        if {[llength $registers] != 1} {
            error "[[$iterm getMTerm] getName] of [$sram getName] drives [llength $registers] registers directly, not one"
        }
        lassign [$iterm getAvgXY] located x y
        lappend pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $registers 0]]
    }
    if {![llength $pins]} {
        error "no read register found for [$sram getName]"
    }
    set pins [lsort -real -index 0 $pins]

    # Size the slots for the scan flip-flop
    set slot 0.0
    foreach pin $pins {
        set master [[lindex $pin 2] getMaster]
        set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
        if {$scan_master eq "NULL"} {
            set scan_master $master
        }
        set slot [expr {max($slot, [$scan_master getWidth] / double($dbu))}]
    }
    set pitch inf
    foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
        set pitch [expr {min($pitch, [lindex $right 0] - [lindex $left 0])}]
    }
    set rows [expr {[llength $pins] > 1 ? int(ceil($slot / $pitch)) : 1}]

    # Take the rows nearest the pins
    set box [$sram getBBox]
    if {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
        set first [expr {$core_bottom + (floor(([$box yMin] / double($dbu) - $macro_halo - $core_bottom) / $row_height) - 1) * $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first [expr {$core_bottom + ceil(([$box yMax] / double($dbu) + $macro_halo - $core_bottom) / $row_height) * $row_height}]
        set step $row_height
    }

    # Place and fix each register
    set farthest 0.0
    set previous [lrepeat $rows -inf]
    set bit 0
    foreach pin $pins {
        lassign $pin pin_x pin_y inst
        set row [expr {$bit % $rows}]
        set y [expr {$first + $row * $step}]
        set x [expr {$core_left + round(($pin_x - $slot / 2.0 - $core_left) / $site_width) * $site_width}]
        if {$x < [lindex $previous $row] + $slot} {
            error "read registers of [$sram getName] overlap at x = [format %.2f $x] um"
        }
        lset previous $row $x
        set orient ""
        foreach site_row [$block getRows] {
            set area [$site_row getBBox]
            if {[$area yMin] == round($y * $dbu) && [$area xMin] <= round($x * $dbu) && [$area xMax] >= round(($x + $slot) * $dbu)} {
                set orient [$site_row getOrient]
            }
        }
        if {$orient eq ""} {
            error "no row takes the read register [$inst getName] at ([format %.2f $x] [format %.2f $y]) um"
        }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lassign [[$inst findITerm D] getAvgXY] located d_x d_y
        set farthest [expr {max($farthest, abs($d_x / double($dbu) - $pin_x) + abs($d_y / double($dbu) - $pin_y))}]
        incr bit
    }
    set low [expr {min($first, $first + ($rows - 1) * $step)}]
    puts [format "read registers of %s: %d fixed in %d rows from y = %.2f um, farthest D pin %.1f um from its data pin" \
        [$sram getName] [llength $pins] $rows $low $farthest]
}

# Close Metal4 over each SRAM between its supply pins
# The macro's own obstructions already close Metal1 to Metal3 everywhere but at its signal pins.
set metal4 [$tech findLayer Metal4]
foreach inst [concat $carrier_buffers [list $pilot_store $delay0 $delay1]] {
    set box [$inst getBBox]
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
                lappend pins [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
            }
        }
    }
    set x [$box xMin]
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin left right
        if {$left > $x} {
            odb::dbObstruction_create $block $metal4 $x [$box yMin] $left [$box yMax]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
        odb::dbObstruction_create $block $metal4 $x [$box yMin] [$box xMax] [$box yMax]
    }
}

# Place pins on their edges, clear of every SRAM
set north_top [expr {$core_top - [height_of [lindex $carrier_buffers 0]] - $macro_halo}]
set south_top [expr {$core_bottom + [height_of $pilot_store] + $macro_halo}]
set east_bottom [expr {$core_bottom + [height_of $delay1] + $macro_halo}]
set regions [dict create \
    top [format "top:%.2f-%.2f" [expr {$north_gap_left + $macro_halo}] [expr {$north_gap_right - $macro_halo}]] \
    bottom [format "bottom:%.2f-%.2f" [expr {$south_gap_left + $macro_halo}] [expr {$south_gap_right - $macro_halo}]] \
    left [format "left:%.2f-%.2f" [expr {$south_top + $macro_halo}] [expr {$north_top - $macro_halo}]] \
    right [format "right:%.2f-%.2f" [expr {$east_bottom + $macro_halo}] [expr {$north_top - $macro_halo}]]]
foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    puts "pins [dict get $regions $edge]: [llength $names]"
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

# Keep each bus together and in bit order along its edge, so that the neighbours' pin order is fixed
set buses [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $name]
    }
}
foreach base [lsort [dict keys $buses]] {
    set bits [lmap entry [lsort -integer -index 0 [dict get $buses $base]] {lindex $entry 1}]
    puts "pin group $base: [llength $bits] bits in order"
    set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_spacing_tracks -min_distance_in_tracks
