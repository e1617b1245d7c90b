# Floorplan and scan check

set design $::env(DESIGN)
source flow/$design/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "floorplan: FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# Apply a deliberately wrong case when one is given.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "floorplan: applying case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Check the outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
puts "floorplan: die [um [$die dx]] x [um [$die dy]] um, aspect [format %.2f $ratio]"
if {abs($ratio - $aspect_ratio) > 0.2} {
    fail "die aspect [format %.2f $ratio] is not about $aspect_ratio"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts "floorplan: utilization [format %.1f $utilization]% (target $target_utilization%)"
if {$target_utilization != 53.0} {
    fail "the utilization target is $target_utilization%, not 53%"
}
if {$utilization > $target_utilization} {
    fail "utilization [format %.1f $utilization]% is over the target before the clock tree and repair"
}

# Check macro rows, orientation and order
proc macro_named {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set north {}
foreach inst [macro_named *u_cbuf*] {
    regexp {cbuf[^0-9]*([0-9]+)} [$inst getName] -> channel
    lappend north [list $channel $inst]
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set south [concat [macro_named *u_pilot_store*] [macro_named *u_fft_delay0*] [macro_named *u_fft_delay1*]]
if {[llength $north] + [llength $south] != [llength $macros] || [llength $south] != 3 || [llength $north] < 3} {
    fail "found [llength $north] carrier buffers and [llength $south] south row macros of [llength $macros]"
}
foreach {row members orient edge} [list north $north R0 top south $south MX bottom] {
    set previous ""
    foreach inst $members {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {($edge eq "top" && [$box yMax] != [$core yMax]) || ($edge eq "bottom" && [$box yMin] != [$core yMin])} {
            fail "[$inst getName] is not against the core's $edge edge"
        }
        if {$previous ne "" && [[$previous getBBox] xMax] > [$box xMin]} {
            fail "[$inst getName] is not east of [$previous getName]"
        }
        set previous $inst
    }
    puts "floorplan: $row row of [llength $members] checked"
}

# Check rows and cells stay out of every halo and Metal4 is closed over every SRAM
set halo [expr {round($macro_halo * $dbu)}]
set metal4 {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal4"} {
        lappend metal4 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            fail "row [$row getName] reaches into the halo of [$inst getName]"
            break
        }
    }
    set inside 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        lassign [$cell getLocation] x y
        set x [expr {$x + [[$cell getMaster] getWidth] / 2}]
        set y [expr {$y + [[$cell getMaster] getHeight] / 2}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells lie in the halo of [$inst getName]"
    }
    set covered {}
    foreach shape $metal4 {
        lassign $shape x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
            lappend covered [list $x0 $x1]
        }
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal4"} {
                    lappend covered [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
                }
            }
        }
    }
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span x0 x1
        if {$x0 > $reach} break
        set reach [expr {max($reach, $x1)}]
    }
    if {$reach < [$box xMax]} {
        fail "Metal4 is open over [$inst getName] from x = [um $reach] um"
    }
}
puts "floorplan: halos of [um $halo] um and Metal4 cover checked on [llength $macros] macros"

# Check every SRAM read register sits beside its data pin
# Repair may buffer a data output, so the trace follows buffers from the pin to each D pin.
set read_reach 100.0
proc read_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $iterm
        } elseif {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[read_registers [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
set read_count 0
set read_farthest 0.0
set read_worst ""
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        set loads [read_registers [$iterm getNet] 0]
        if {![llength $loads]} {
            fail "$pin reaches no register"
            continue
        }
        lassign [$iterm getAvgXY] located pin_x pin_y
        foreach load $loads {
            set register [plain [[$load getInst] getName]]
            lassign [$load getAvgXY] found x y
            if {!$located || !$found} {
                fail "read register $register of $pin has no location"
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            incr read_count
            if {$distance > $read_farthest} {
                set read_farthest $distance
                set read_worst "$register of $pin"
            }
            if {$distance > $read_reach} {
                fail "read register $register of $pin is [format %.1f $distance] um away, over $read_reach um"
            }
        }
    }
}
if {!$read_count} {
    fail "no SRAM read register found"
}
puts "floorplan: $read_count SRAM read registers, farthest [format %.1f $read_farthest] um from its data pin ($read_worst)"

# Check pins are on their edges and never beside a macro
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    dict incr sides $side
    if {$wanted eq ""} {
        fail "pin $name has no edge in the settings"
        continue
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
        continue
    }
    foreach inst $macros {
        set area [$inst getBBox]
        set beside [expr {$side in {top bottom} ? ($x >= [$area xMin] && $x <= [$area xMax]) : ($y >= [$area yMin] && $y <= [$area yMax])}]
        set near [expr {$side eq "top" ? [$die yMax] - [$area yMax] : $side eq "bottom" ? [$area yMin] - [$die yMin] : $side eq "left" ? [$area xMin] - [$die xMin] : [$die xMax] - [$area xMax]}]
        if {$beside && $near < 2 * $halo} {
            fail "pin $name lies over [$inst getName]"
        }
    }
}
puts "floorplan: pins by edge: $sides"

# Trace the scan chains from scan_in to scan_out
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin in {A D} && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dllrq_1}} {
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Q]}]
            lappend found {*}[next_flops [$output getNet]]
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm X] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flip-flops have no scan input"
}
if {$scan_chains != 8} {
    fail "the settings ask for $scan_chains chains, not 8"
}
set chained 0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set length 0
    set flops [next_flops [$head getNet]]
    set last ""
    while {[llength $flops] == 1 && $length <= $scan_flops} {
        set last [lindex $flops 0]
        incr length
        set flops [next_flops [[$last findITerm Q] getNet]]
    }
    if {[llength $flops] > 1} {
        fail "chain $chain forks after $length flip-flops"
    } elseif {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flip-flops)"
    } else {
        incr complete
    }
    incr chained $length
    puts "floorplan: chain $chain has $length flip-flops"
}
if {$complete != $scan_chains} {
    fail "$complete of $scan_chains chains are complete"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flip-flops are on a chain"
}

# Check signals stay on Metal1 to Metal5 and nothing uses TopMetal2
set tech [ord::get_db_tech]
set highest [[$tech findLayer Metal5] getRoutingLevel]
lassign [split $signal_layers -] low high
foreach layer [list $low $high] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] < 1 || [$found getRoutingLevel] > $highest} {
        fail "signal layer $layer is outside Metal1 to Metal5"
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict incr supply_layers [[$wire getTechLayer] getName]
                }
            }
        }
    }
}
puts "floorplan: supply shapes by layer: $supply_layers"
if {[dict exists $supply_layers TopMetal2]} {
    fail "the power grid uses TopMetal2"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $highest} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {$failures} {
    puts "floorplan: $failures failures"
    exit 1
}
puts "floorplan: passed"
