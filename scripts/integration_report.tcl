# Integration report of the routed block

source flow/common.tcl

# Inputs
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set_thread_count [setting REPORT_THREADS 3]
set db_file [setting REPORT_DB $build/7_finish.odb]
set db_root [file rootname $db_file]
set spef_files [dict create \
    slow [setting REPORT_SPEF_SLOW ${db_root}_slow.spef] \
    fast [setting REPORT_SPEF_FAST ${db_root}_fast.spef]]
set out_file [setting REPORT_OUT $reports/integration_report.txt]
set idle_power_log [setting REPORT_IDLE_POWER ""]
set ir_dir [setting REPORT_IR ""]
set power_sources [setting REPORT_POWER_SOURCES signoff/$design.power.toml]
set supply_volts 1.2

proc stop {message} {
    puts "integration: FAIL $message"
    exit 1
}

proc spef_capacitance_unit {file} {
    set in [open $file r]
    set unit ""
    for {set count 0} {$count < 200 && [gets $in line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} break
        if {[string match "*NAME_MAP*" $line]} break
    }
    close $in
    return $unit
}

# Check the inputs before the long reads
if {![file readable $db_file]} {
    stop "database $db_file is missing"
}
# Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88 times it.
# The flow's extraction writes such a copy for each corner. A nominal SPEF would read both corners wrongly.
set capacitance_scale {slow 1.12 fast 0.88}
dict for {corner file} $spef_files {
    if {![file readable $file]} {
        stop "$corner SPEF $file is missing"
    }
    set unit [spef_capacitance_unit $file]
    if {$unit eq "" || ![string is double $unit]} {
        stop "$corner SPEF $file has no *C_UNIT line in its header"
    }
    if {abs($unit - [dict get $capacitance_scale $corner]) > 1e-6} {
        stop "$corner SPEF $file counts capacitance in units of $unit pF, not [dict get $capacitance_scale $corner] pF: give the scaled copy that flow/extract.tcl writes for the corner (such as 6_2_eco_$corner.spef)"
    }
}
if {$idle_power_log ne "" && ![file readable $idle_power_log]} {
    stop "idle power log $idle_power_log is missing"
}
if {$ir_dir ne ""} {
    foreach net_name {VDD VSS} {
        if {![file readable $ir_dir/$net_name.log]} {
            stop "IR report $ir_dir/$net_name.log is missing"
        }
    }
} elseif {![file readable $power_sources]} {
    stop "supply sources $power_sources are missing"
}
set started [clock seconds]

# Read the block, its constraints and both corners' parasitics
puts "integration: reading $db_file"
read_db $db_file
set ::clock_tree_built 1
read_constraints

proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        stop "no driver count in the parasitic annotation report"
    }
    return $count
}
set drivers [unannotated_drivers]
foreach corner {slow fast} {
    puts "integration: reading the $corner parasitics from [dict get $spef_files $corner]"
    read_spef -corner $corner [dict get $spef_files $corner]
}
set missing [unannotated_drivers]
# Nets of ports and tie cells may carry no wire, so a small remainder is allowed.
if {$drivers == 0 || $missing > 0.01 * $drivers} {
    stop "$missing of $drivers drivers have no parasitics: the SPEFs do not belong to $db_file"
}

# Time both corners in full, so that every pin holds its early and late arrivals
puts "integration: timing both corners"
foreach scene {slow fast} {
    foreach side {max min} {
        sta::worst_slack_scene [sta::find_scene $scene] $side
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Report text and the sections that could not be computed
set report {}
set failures {}
proc say {text} {
    lappend ::report $text
}

proc section {title script} {
    puts "integration: [string tolower $title]"
    say ""
    say $title
    say [string repeat = [string length $title]]
    if {[catch {uplevel #0 $script} message]} {
        say "Not computed: $message"
        lappend ::failures "$title ($message)"
        puts "integration: FAIL [string tolower $title]: $message"
    }
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc um {value} {
    return [format %.0f $value]
}

proc percent {part whole} {
    if {$whole == 0} {
        return "-"
    }
    return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Location of a pin in microns: a port's pin centre, an instance pin's shape centre
proc pin_location {pin} {
    global dbu
    if {[$pin is_top_level_port]} {
        set bterm [sta::sta_to_db_port [$pin port]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc manhattan {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc located {pin} {
    lassign [pin_location $pin] x y
    return "[get_full_name $pin] ([um $x], [um $y])"
}

# Routed length of a net on each layer, in microns, from its detailed-route wire
set wire_decoder [odb::dbWireDecoder]
proc route_lengths {net} {
    global wire_decoder dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    $wire_decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$wire_decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [[$wire_decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$wire_decoder getPoint] 0 1]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$wire_decoder getLayer] getName]
        }
    }
    return [dict map {layer length} $lengths { expr {$length / double($dbu)} }]
}

proc route_length {net} {
    set total 0.0
    foreach length [dict values [route_lengths $net]] {
        set total [expr {$total + $length}]
    }
    return $total
}

# Arrival of the rising clock edge at a pin on one side (min or max) at one corner, for each clock that reaches it, in seconds
source flow/clock_report.tcl
proc clock_arrivals {pin scene side} {
    return [dict map {clock arrival} [tree_arrivals $pin $scene $side] {expr {$arrival * 1e-9}}]
}

# Latency of a sink at one corner, midway between its early and late arrival as the port budgets count it
proc sink_latency {pin scene clock} {
    set early [clock_arrivals $pin $scene min]
    set late [clock_arrivals $pin $scene max]
    if {![dict exists $early $clock] || ![dict exists $late $clock]} {
        return ""
    }
    return [expr {([dict get $early $clock] + [dict get $late $clock]) / 2}]
}

# Pins of the late clock path to a sink, from the source to the sink
proc clock_path_pins {pin scene clock} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set pins {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
                && $path_scene eq $scene && $path_clock eq $clock} {
            set pins [lreverse [$path pins]]
            break
        }
    }
    $paths finish
    return $pins
}

# Role of a clock tree cell, from the names that the tree builder and the flow give
proc tree_role {name} {
    foreach {prefix role} {clkport "port buffers" clktrunk "trunk buffers" clkcolumn "column buffers" clktap "tap buffers"
            clkregion "region buffers" clkgate "gated branch buffers" clkregsgate "gated branch buffers"
            clkregstrunk "register clock trunk copy" clkregs "register clock buffers" clkbalance "root delay chain"
            clkbuf_leaf "leaf buffers" clkbuf "tree buffers" delaybuf "delay buffers of the tree builder"
            clksplit "fanout split buffers" clkload "dummy loads"} {
        if {[string match $prefix* $name]} {
            return $role
        }
    }
    return "other buffers"
}

# Clock network from a source pin: its buffers, gates and sinks, with the buffer levels and gates above each sink
proc trace_clock {source} {
    set cells {}
    set sinks {}
    set queue [list [list $source 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver levels gates
        set loads [$driver connected_pin_iterator]
        while {[$loads has_next]} {
            set pin [$loads next]
            if {![$pin is_load] || [$pin is_top_level_port]} continue
            set inst [$pin instance]
            set cell [[$inst liberty_cell] name]
            set outputs {}
            set pins [$inst pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {[$other is_driver] && [$other net] ne "NULL"} {
                    lappend outputs $other
                }
            }
            $pins finish
            if {[string match sg13g2_slgcp* $cell]} {
                lappend sinks [list $pin gate $levels $gates]
                dict set cells [get_full_name $inst] [list "clock gates" $cell $inst]
                foreach output $outputs {
                    lappend queue [list $output $levels [expr {$gates + 1}]]
                }
            } elseif {[[$inst liberty_cell] is_buffer] || [[$inst liberty_cell] is_inverter]} {
                set name [get_full_name $inst]
                if {![llength $outputs]} {
                    dict set cells $name [list "dummy loads" $cell $inst]
                    continue
                }
                dict set cells $name [list [tree_role $name] $cell $inst]
                foreach output $outputs {
                    lappend queue [list $output [expr {$levels + 1}] $gates]
                }
            } elseif {[string match RM_IHPSG13_* $cell]} {
                lappend sinks [list $pin sram $levels $gates]
            } elseif {[string match *dll* $cell]} {
                lappend sinks [list $pin latch $levels $gates]
            } else {
                lappend sinks [list $pin flop $levels $gates]
            }
        }
        $loads finish
    }
    return [list $cells $sinks]
}

proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

section "Clock trees" {
    foreach clock [all_clocks] {
        if {[$clock is_generated]} {
            error "[get_full_name $clock] is a generated clock, whose latency mixes the corners when both are loaded in one session"
        }
    }
    say "Both corners are timed in one session. Every clock is defined on its own port ([join [lmap clock [all_clocks] {format "%s on %s" [get_full_name $clock] [get_full_name [lindex [$clock sources] 0]]}] ", "]), none is generated, so each latency comes from its corner alone."
    say "A sink's latency is that of the rising clock edge, midway between its early and late arrival (5% derates), as the port budgets count it."
    set kind_names {flop flip-flops gate "clock gates" sram "SRAM clocks"}
    set means {}
    foreach clock [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_clocks]] {
        set clock_name [get_full_name $clock]
        set source [lindex [$clock sources] 0]
        lassign [trace_clock $source] cells sinks
        set flop_sinks [lsearch -all -inline -index 1 $sinks flop]
        set latches [lsearch -all -inline -index 1 $sinks latch]
        say ""
        say "$clock_name from port [get_full_name $source] at ([join [lmap value [pin_location $source] {um $value}] {, }]) um: [llength $flop_sinks] flip-flops, [llength [lsearch -all -index 1 $sinks gate]] clock gates, [llength [lsearch -all -index 1 $sinks sram]] SRAM clock pins, [llength $latches] latch sinks (left out below)"

        # Latency and skew by kind of sink
        say [format "  %-12s %-6s %6s %9s %9s %9s %9s" sinks corner count "min ns" "mean ns" "max ns" "skew ns"]
        set latencies {}
        foreach scene {slow fast} {
            foreach {kind kind_name} $kind_names {
                set values {}
                foreach sink [lsearch -all -inline -index 1 $sinks $kind] {
                    set latency [sink_latency [lindex $sink 0] $scene $clock_name]
                    if {$latency eq ""} {
                        error "$clock_name has no $scene arrival at [get_full_name [lindex $sink 0]]"
                    }
                    lappend values $latency
                    dict set latencies $scene $kind [lindex $sink 0] $latency
                }
                if {![llength $values]} continue
                lassign [stats $values] count low mean high
                say [format "  %-12s %-6s %6d %9s %9s %9s %9s" $kind_name $scene $count [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
                if {$kind eq "flop"} {
                    dict set means $clock_name $scene $mean
                }
            }
        }

        # Cells of the tree by role and size
        set roles {}
        set area 0.0
        foreach {name entry} $cells {
            lassign $entry role cell inst
            dict incr roles $role
            dict incr sizes "$role $cell"
            set area [expr {$area + [cell_area [sta::sta_to_db_inst $inst]]}]
        }
        set buffer_count 0
        foreach {role count} $roles {
            if {$role ni {"clock gates" "dummy loads"}} {
                incr buffer_count $count
            }
        }
        say "  Tree cells: $buffer_count buffers, [dict get [dict merge {"clock gates" 0} $roles] "clock gates"] clock gates, [dict get [dict merge {"dummy loads" 0} $roles] "dummy loads"] dummy loads, [format %.0f $area] um2 in all"
        foreach role [lsort [dict keys $roles]] {
            set by_cell {}
            foreach key [dict keys $sizes "$role *"] {
                lappend by_cell "[dict get $sizes $key] [lindex $key end]"
            }
            say "    $role: [dict get $roles $role] ([join $by_cell {, }])"
        }
        unset -nocomplain sizes

        # Buffer levels from the root to each flip-flop
        set levels [lmap sink $flop_sinks {lindex $sink 2}]
        set gates [lmap sink $flop_sinks {lindex $sink 3}]
        lassign [stats $levels] count low mean high
        set gated [llength [lsearch -all -not $gates 0]]
        say [format "  Levels: %d to %d buffers from the root to a flip-flop (mean %.1f); %d of %d flip-flops sit behind a clock gate" $low $high $mean $gated $count]

        # Take the latest flip-flop at the slow corner apart
        set slow_flops [dict get $latencies slow flop]
        set latest ""
        set earliest ""
        dict for {pin latency} $slow_flops {
            if {$latest eq "" || $latency > [dict get $slow_flops $latest]} { set latest $pin }
            if {$earliest eq "" || $latency < [dict get $slow_flops $earliest]} { set earliest $pin }
        }
        foreach {label pin} [list latest $latest earliest $earliest] {
            set pins [clock_path_pins $pin slow $clock_name]
            if {![llength $pins]} {
                error "no late clock path to [get_full_name $pin]"
            }
            set parts {}
            set counts {}
            set along 0.0
            set previous ""
            set previous_time 0.0
            foreach path_pin $pins {
                set time [dict get [clock_arrivals $path_pin slow max] $clock_name]
                if {$previous ne ""} {
                    set delay [expr {$time - $previous_time}]
                    if {[$previous instance] eq [$path_pin instance]} {
                        set inst [$path_pin instance]
                        set role [expr {[string match sg13g2_slgcp* [[$inst liberty_cell] name]] ? "clock gates" : [tree_role [get_full_name $inst]]}]
                        dict set parts $role [expr {[dict get [dict merge [list $role 0.0] $parts] $role] + $delay}]
                        dict incr counts $role
                    } else {
                        dict set parts wires [expr {[dict get [dict merge {wires 0.0} $parts] wires] + $delay}]
                        set along [expr {$along + [manhattan [pin_location $previous] [pin_location $path_pin]]}]
                    }
                }
                set previous $path_pin
                set previous_time $time
            }
            set total [dict get [clock_arrivals $pin slow max] $clock_name]
            set pieces {}
            set ordered [lsort -real -decreasing -stride 2 -index 1 $parts]
            foreach {role delay} $ordered {
                if {[dict exists $counts $role]} {
                    lappend pieces "$role ([dict get $counts $role]) [ns $delay] ns"
                } else {
                    lappend pieces "$role [ns $delay] ns"
                }
            }
            set largest [lindex $ordered 0]
            say "  The $label flip-flop at the slow corner is [get_full_name $pin], [ns [dict get $slow_flops $pin]] ns (late arrival [ns $total] ns),"
            say "    [um [manhattan [pin_location $source] [pin_location $pin]]] um from the clock port (Manhattan), [um $along] um along the tree's wires: [join $pieces {, }]."
            if {$label eq "latest"} {
                set cause [dict get {
                    "root delay chain" "the flow's chain at the clock root, which holds this clock's mean arrival to the core clock's"
                    "delay buffers of the tree builder" "buffers that the tree builder adds to bring short branches up to the latency of the longest"
                    "tree buffers" "the number of buffer levels that the trunk's length needs"
                    "leaf buffers" "the leaf clusters' buffers"
                    "fanout split buffers" "the buffers that split clock nets over the fanout limit"
                    "port buffers" "the buffer at the clock port"
                    "trunk buffers" "the trunk's buffers and wires from the port to the columns"
                    "column buffers" "the column nodes above the taps"
                    "tap buffers" "the taps"
                    "region buffers" "the buffers that cluster a region up to its tap"
                    "gated branch buffers" "the buffers below the clock gates"
                    "register clock trunk copy" "the copy of the core trunk's path at the register clock's root"
                    "register clock buffers" "the register clock's own tree"
                    "other buffers" "buffers that repair added to the tree"
                    "clock gates" "the clock gates' own delay"
                    wires "the wire of the trunk and its branches"
                } $largest]
                say "    Its insertion delay is set mainly by $cause ([percent [dict get $parts $largest] $total] of the late arrival). It sits behind [lindex {"no clock gate" "one clock gate" "two clock gates"} [lindex [lsearch -exact -inline -index 0 $flop_sinks $pin] 3]]."
            }
        }
    }

    # Compare the clocks that are timed together
    if {[dict size $means] > 1} {
        foreach scene {slow fast} {
            set pairs [lmap {name scenes} $means {format "%s %s ns" $name [ns [dict get $scenes $scene]]}]
            say "Mean flip-flop latency at $scene: [join $pairs {, }]"
        }
    }
}

section "Clock power at idle" {
    if {$idle_power_log eq ""} {
        say "Not read in this session: the clock network's share of idle power needs the idle run's activity, which this script does not simulate."
        say "Give REPORT_IDLE_POWER, the idle log of make check-power (build/power/logs/idle.power.log), to quote it."
    } else {
        set in [open $idle_power_log r]
        set text [read $in]
        close $in
        set groups {}
        foreach line [split $text "\n"] {
            if {[regexp {^power: idle (Sequential|Combinational|Clock|Macro)\s+([-0-9.e+]+) mW} $line -> group value]} {
                dict set groups $group $value
            }
        }
        foreach group {Sequential Combinational Clock Macro} {
            if {![dict exists $groups $group]} {
                error "no idle $group power in $idle_power_log"
            }
        }
        if {![regexp {power: idle parasitics from ([^\s,]+)} $text -> parasitics]} {
            set parasitics "not stated"
        }
        set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
        say "From $idle_power_log (scripts/check_power.sh: typical corner, the idle run's activity, parasitics $parasitics):"
        say [format "  clock network %.3f mW of %.3f mW standard-cell power at idle (%s); flip-flops %.3f mW, logic %.3f mW, SRAMs %.3f mW apart" \
            [dict get $groups Clock] $cells [percent [dict get $groups Clock] $cells] [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Macro]]
        say "  The clock group holds the tree buffers and clock gates with their nets. The flip-flops' own clock-pin power counts as sequential."
    }
}

# Instances and pins by role
set flops {}
set srams {}
set sequencer_flops {}
foreach inst [all_registers -cells] {
    set cell [[$inst liberty_cell] name]
    if {[string match RM_IHPSG13_* $cell]} {
        lappend srams $inst
    } elseif {![string match sg13g2_slgcp* $cell]} {
        lappend flops $inst
        if {[string match u_sequencer.* [get_full_name $inst]]} {
            lappend sequencer_flops $inst
        }
    }
}
set reset_pins {}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous $pin 1
    if {![string match RM_IHPSG13_* [[[$pin instance] liberty_cell] name]]} {
        lappend reset_pins $pin
    }
}
# The data pins that all_registers gives include the asynchronous resets.
set flop_data_pins {}
foreach pin [all_registers -data_pins] {
    set cell [[[$pin instance] liberty_cell] name]
    if {![string match RM_IHPSG13_* $cell] && ![string match sg13g2_slgcp* $cell] && ![dict exists $asynchronous $pin]} {
        lappend flop_data_pins $pin
    }
}
set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == GATE"]
set sram_pins {address {} {write data} {} {bit mask} {} control {}}
foreach inst $srams {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_load]} continue
        switch -glob [$pin port_name] {
            A_ADDR* { dict lappend sram_pins address $pin }
            A_DIN* { dict lappend sram_pins "write data" $pin }
            A_BM* { dict lappend sram_pins "bit mask" $pin }
            A_MEN - A_WEN - A_REN { dict lappend sram_pins control $pin }
        }
    }
    $pins finish
}

# Worst path of a class whose check matches a pattern, or an empty string when the class has none
proc worst_path {role args} {
    foreach path_end [find_timing_paths {*}$args -group_path_count 20 -sort_by_slack] {
        if {[string match $role [$path_end check_role]]} {
            return $path_end
        }
    }
    return ""
}

# Slack, ends, their distance and the wire along a path
proc describe_path {label path_end} {
    global block
    if {$path_end eq ""} {
        say "$label: no constrained path"
        return
    }
    # Leave out the launching clock's tree
    set pins [lreverse [[$path_end path] pins]]
    set start [[[$path_end path] start_path] pin]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set end [$path_end pin]
    set along 0.0
    set nets {}
    set hops 0
    set previous ""
    foreach pin $pins {
        if {$previous ne "" && [$previous instance] ne [$pin instance]} {
            incr hops
            set along [expr {$along + [manhattan [pin_location $previous] [pin_location $pin]]}]
            if {![$previous is_top_level_port]} {
                lappend nets [sta::sta_to_db_net [$previous net]]
            } elseif {![$pin is_top_level_port]} {
                lappend nets [sta::sta_to_db_net [$pin net]]
            }
        }
        set previous $pin
    }
    set routed 0.0
    foreach net [lsort -unique $nets] {
        set routed [expr {$routed + [route_length $net]}]
    }
    set clock [$path_end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "unclocked" : [get_full_name $clock]}]
    say "$label: slack [ns [$path_end slack]] ns ([$path_end check_role], captured by $clock_name)"
    say "  from [located $start]"
    say "  to   [located $end]"
    say "  [um [manhattan [pin_location $start] [pin_location $end]]] um apart (Manhattan); [um $along] um pin to pin over its $hops nets; [um $routed] um of routed wire on those nets"
}

section "Worst paths at the slow corner" {
    say "Setup unless named otherwise. Distances are between pin centres. Routed wire counts every branch of each net on the path."
    say ""
    describe_path "Register to register" [worst_path setup -from $flops -to $flop_data_pins -path_delay max -scenes slow]
    describe_path "SRAM read (A_CLK to A_DOUT to register)" [worst_path setup -from $srams -to $flop_data_pins -path_delay max -scenes slow]
    foreach kind {address "write data" "bit mask" control} {
        set pins [dict get $sram_pins $kind]
        if {![llength $pins]} {
            say "SRAM $kind: no pin"
            continue
        }
        describe_path "SRAM $kind (register to SRAM input)" [worst_path setup -to $pins -path_delay max -scenes slow]
    }
    describe_path "Clock-gate enable (to sg13g2_slgcp GATE)" [worst_path * -to $gate_enable_pins -path_delay max -scenes slow]

    # Sequencer decode to the gates along the long axis
    set ends [find_timing_paths -from $sequencer_flops -to $gate_enable_pins -path_delay max -scenes slow \
        -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        say "Clock-gate enables from u_sequencer: no path"
    } else {
        set farthest ""
        set farthest_distance -1
        foreach path_end $ends {
            set start [[[$path_end path] start_path] pin]
            set distance [manhattan [pin_location $start] [pin_location [$path_end pin]]]
            if {$distance > $farthest_distance} {
                set farthest $path_end
                set farthest_distance $distance
            }
        }
        say "Clock-gate enables from u_sequencer: [llength $ends] gates"
        describe_path "  worst of them" [lindex $ends 0]
        describe_path "  farthest of them" $farthest
    }

    describe_path "Input port to register" [worst_path setup -from [all_inputs -no_clocks] -to $flop_data_pins -path_delay max -scenes slow]
    describe_path "Register to output port" [worst_path * -from $flops -to [all_outputs] -path_delay max -scenes slow]
    describe_path "Recovery (asynchronous reset)" [worst_path recovery -to $reset_pins -path_delay max -scenes slow]
    describe_path "Removal at the slow corner" [worst_path removal -to $reset_pins -path_delay min -scenes slow]
    describe_path "Removal at the fast corner" [worst_path removal -to $reset_pins -path_delay min -scenes fast]
}

section "Hold at the fast corner" {
    say "Scan enable is left free as in the flow, so the shift paths are timed for hold too."
    describe_path "Worst hold" [worst_path *hold -path_delay min -scenes fast]
    set slow_hold [worst_path *hold -path_delay min -scenes slow]
    say "Worst hold at the slow corner: [ns [$slow_hold slack]] ns at [get_full_name [$slow_hold pin]]"
    say "Removal is given with the reset paths above."
    set count 0
    set area 0.0
    set masters {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr count
        set area [expr {$area + [cell_area $inst]}]
        dict incr masters [[$inst getMaster] getName]
    }
    set by_master [lmap {master number} $masters {format "%d %s" $number $master}]
    say [format "Hold buffers (instances named hold*): %d, %.0f um2 (%s)" $count $area [join $by_master ", "]]
}

section "Constant nets" {
    # Follow every tie cell's output through the gates whose inputs are all constant
    set ties {sg13g2_tiehi 0 sg13g2_tielo 0}
    set constant {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $ties $master]} continue
        dict incr ties $master
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] $inst]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver
        if {[dict exists $constant [$net getName]]} continue
        set fanout [llength [$net getBTerms]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            lappend loads [$iterm getInst]
        }
        dict set constant [$net getName] [list $driver $fanout]

        # Storage cells and macros hold state, so a constant input does not make their output constant
        foreach load [lsort -unique $loads] {
            set master [$load getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} [$master getName]]} continue
            set all_constant 1
            foreach input [$load getITerms] {
                if {![$input isInputSignal]} continue
                set input_net [$input getNet]
                if {$input_net eq "NULL" || ![dict exists $constant [$input_net getName]]} {
                    set all_constant 0
                    break
                }
            }
            if {!$all_constant} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $load]
                }
            }
        }
    }
    set tie_count [expr {[dict get $ties sg13g2_tiehi] + [dict get $ties sg13g2_tielo]}]
    say "Tie cells: $tie_count ([dict get $ties sg13g2_tiehi] sg13g2_tiehi, [dict get $ties sg13g2_tielo] sg13g2_tielo)"
    say "Constant nets: [dict size $constant], driven by a tie cell or by a gate whose inputs are all constant"

    set largest ""
    set worst ""
    set gates {}
    dict for {name entry} $constant {
        lassign $entry driver fanout
        if {$largest eq "" || $fanout > [lindex [dict get $constant $largest] 1]} {
            set largest $name
        }
        if {![dict exists $ties [[$driver getMaster] getName]]} {
            lappend gates [list $name [$driver getName] [[$driver getMaster] getName] $fanout]
            if {$worst eq "" || $fanout > [lindex $worst 3]} {
                set worst [list $name [$driver getName] [[$driver getMaster] getName] $fanout]
            }
        }
    }
    if {$largest ne ""} {
        lassign [dict get $constant $largest] driver fanout
        say "Largest fanout of a constant net: $fanout ($largest, driven by [$driver getName], [[$driver getMaster] getName])"
    }
    if {$worst eq ""} {
        say "Worst constant driver: none other than tie cells; no gate carries a constant"
    } else {
        say "Gates carrying a constant: [llength $gates]"
        foreach entry [lrange [lsort -integer -decreasing -index 3 $gates] 0 9] {
            lassign $entry name driver master fanout
            say "  $driver ($master) drives $fanout loads on $name"
        }
        say "Worst constant driver: [lindex $worst 1] ([lindex $worst 2]), [lindex $worst 3] loads"
    }
}

section "Routing by layer" {
    # Signal wire from the detailed routes, power grid from the special wires
    set signal {}
    set clock {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set lengths [route_lengths $net]
        dict for {layer length} $lengths {
            dict set signal $layer [expr {[dict get [dict merge [list $layer 0.0] $signal] $layer] + $length}]
            if {[$net getSigType] eq "CLOCK"} {
                dict set clock $layer [expr {[dict get [dict merge [list $layer 0.0] $clock] $layer] + $length}]
            }
        }
    }
    set grid {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
                dict set grid $layer [expr {[dict get [dict merge [list $layer 0.0] $grid] $layer] + $length}]
            }
        }
    }

    # Track length on each layer, less the tracks over macros that block the layer
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    say "Signal wire is that of the detailed routes. Track length counts the preferred-direction tracks across the die, less those over SRAMs on the layers that their LEF obstructs."
    say [format "  %-10s %-4s %12s %10s %12s %12s %12s %7s" layer dir "signal um" "clock um" "grid um" "tracks um" "free um" "share"]
    set total 0.0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set track_grid [$block findTrackGrid $layer]
        set tracks {}
        if {$track_grid ne "NULL"} {
            set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
        }
        set span [expr {($horizontal ? [$die dx] : [$die dy]) / double($dbu)}]
        set available [expr {[llength $tracks] * $span}]
        set free $available
        foreach inst $macros {
            set blocked 0
            foreach obstruction [[$inst getMaster] getObstructions] {
                if {[$obstruction getTechLayer] eq $layer} { set blocked 1 }
            }
            if {!$blocked} continue
            set box [$inst getBBox]
            lassign [expr {$horizontal ? [list [$box yMin] [$box yMax] [$box getDX]] : [list [$box xMin] [$box xMax] [$box getDY]]}] low high extent
            set crossing 0
            foreach track $tracks {
                if {$track >= $low && $track <= $high} { incr crossing }
            }
            set free [expr {$free - $crossing * $extent / double($dbu)}]
        }
        set wire [dict get [dict merge [list $name 0.0] $signal] $name]
        set total [expr {$total + $wire}]
        say [format "  %-10s %-4s %12s %10s %12s %12s %12s %7s" $name [expr {$horizontal ? "H" : "V"}] [um $wire] \
            [um [dict get [dict merge [list $name 0.0] $clock] $name]] [um [dict get [dict merge [list $name 0.0] $grid] $name]] \
            [um $available] [um $free] [percent $wire $free]]
    }
    say "  Signal wire in all: [um $total] um"
}

# Worst drop of one rail from the IR report block that analyze_power_grid prints
proc parse_ir {text source} {
    set fields {}
    foreach {key pattern} {net {Net\s*:\s*(\S+)} corner {Corner\s*:\s*(\S+)} power {Total power\s*:\s*(\S+) W}
            supply {Supply voltage\s*:\s*(\S+) V} drop {Worstcase IR drop\s*:\s*(\S+) V} average {Average IR drop\s*:\s*(\S+) V}} {
        if {![regexp $pattern $text -> value]} {
            error "no '[lindex [split $pattern \\] 0]' line in $source"
        }
        dict set fields $key $value
    }
    return $fields
}

section "Static IR drop" {
    set rails {}
    if {$ir_dir ne ""} {
        say "Read from the sign-off run's IR reports in $ir_dir."
        set summary [file join [file dirname $ir_dir] report.json]
        if {[file readable $summary]} {
            set in [open $summary r]
            set json [read $in]
            close $in
            set own [lindex [exec sha256sum $db_file] 0]
            if {[regexp {"build/flow/7_finish\.odb":\s*"([0-9a-f]+)"} $json -> signed]} {
                say "  That run read a database with sha256 [string range $signed 0 15]..., and this report's database has [string range $own 0 15]...[expr {$signed eq $own ? " (the same file)" : " (not the same file)"}]."
            }
        }
        foreach net_name {VDD VSS} {
            set in [open $ir_dir/$net_name.log r]
            set text [read $in]
            close $in
            dict set rails $net_name [parse_ir $text $ir_dir/$net_name.log]
        }
    } else {
        say "Computed here with analyze_power_grid at the slow corner, fed at the supply points of $power_sources on TopMetal1."
        say "  Instance power comes from OpenSTA's default activity, with no simulation behind it, and resistance from the technology LEF (20 ohm a cut on Via1 to Via4)."
        say "  This is an estimate and not the sign-off figure, which REPORT_IR (the sign-off run's ir folder) quotes instead."
        set in [open $power_sources r]
        set toml [read $in]
        close $in
        foreach net_name {VDD VSS} {
            if {![regexp "sources\\.$net_name = (\\\[\[^\n\]*\\\])" $toml -> list]} {
                error "no sources.$net_name in $power_sources"
            }
            set points [regexp -all -inline {\["TopMetal1", ([-0-9.]+), ([-0-9.]+)\]} $list]
            if {![llength $points]} {
                error "no TopMetal1 point in sources.$net_name of $power_sources"
            }
            set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
            set source_file [file join [file dirname $out_file] integration_$net_name.vsrc]
            set out [open $source_file w]
            foreach {all x y} $points {
                puts $out "$x, $y, 3, $volts"
            }
            close $out
            set_pdnsim_net_voltage -net $net_name -voltage $volts
            puts "integration: analyze_power_grid on $net_name from [expr {[llength $points] / 3}] points"
            tee -variable text -quiet [list analyze_power_grid -net $net_name -corner slow -vsrc $source_file]
            dict set rails $net_name [parse_ir $text "the $net_name analysis"]
        }
    }
    say [format "  %-5s %8s %10s %12s %12s %10s" rail corner "power mW" "average mV" "worst mV" "of supply"]
    foreach net_name {VDD VSS} {
        set rail [dict get $rails $net_name]
        say [format "  %-5s %8s %10.2f %12.3f %12.3f %9.2f%%" $net_name [dict get $rail corner] [expr {[dict get $rail power] * 1e3}] \
            [expr {[dict get $rail average] * 1e3}] [expr {[dict get $rail drop] * 1e3}] [expr {100.0 * [dict get $rail drop] / $supply_volts}]]
    }
    say "  The drop is given against $supply_volts V. The specification allows 3% per rail."
}

# Write the report, ending with what could not be computed
set header [list "Integration report of $design" "" \
    "Database: $db_file" \
    "Parasitics: slow [dict get $spef_files slow] (capacitance times [dict get $capacitance_scale slow]), fast [dict get $spef_files fast] (times [dict get $capacitance_scale fast])" \
    "Constraints: $sdc_func, read by the flow's read_constraints" \
    "Tool: OpenROAD [ord::openroad_version], run time [expr {[clock seconds] - $started}] s"]
set last "Not computed: [expr {[llength $failures] ? [join $failures {; }] : "none"}]"
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out [join [concat $header $report [list "" $last]] "\n"]
close $out
puts "integration: wrote $out_file"
puts "integration: $last"
if {[llength $failures]} {
    exit 1
}
