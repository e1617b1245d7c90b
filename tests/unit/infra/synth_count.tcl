# Unit synthesis counts

yosys -import

set root $::env(ROOT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_512 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_lib_256 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

set units {
    carrier_store {rtl/carrier_store.sv rtl/sram_512x64.sv}
    demod_in      {rtl/demod_in.sv rtl/clock_gate.sv}
    demod_out     {rtl/demod_out.sv}
    regs          {rtl/regs.sv}
    sram_512x64   {rtl/sram_512x64.sv}
    sram_256x64   {rtl/sram_256x64.sv}
}

set table [open synth_counts.txt w]
puts $table [format "%-14s %8s %8s %12s %12s" unit cells flops clock_gates area_um2]

foreach {top files} $units {
    puts "synthesizing $top"
    design -reset

    # Read cell and SRAM views as black boxes
    read_liberty -lib $cell_lib
    read_liberty -lib $sram_lib_512
    read_liberty -lib $sram_lib_256

    # Elaborate and map
    set sources [list $root/rtl/clock_gate.sv]
    foreach file $files {
        lappend sources $root/$file
    }
    read_slang --no-implicit-memories --top $top {*}$sources
    hierarchy -check -top $top
    synth -top $top -flatten
    dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbp_2
    abc -liberty $cell_lib
    opt_clean -purge
    tee -q -o $top.stat.txt stat -liberty $cell_lib

    # Count cells, flip-flops and clock gates
    set cells 0
    set flops 0
    set gates 0
    set stat_file [open $top.stat.txt]
    set report [read $stat_file]
    close $stat_file
    regexp {Chip area for module[^:]*: ([0-9.]+)} $report -> area
    foreach line [split $report "\n"] {
        if {[regexp {^\s+([0-9]+)\s+[0-9.E+-]*\s*(sg13g2_\w+|RM_\w+)} $line -> count type]} {
            incr cells $count
            if {[regexp {^sg13g2_(dfr|sdf|edf)} $type]} {
                incr flops $count
            }
            if {$type eq "sg13g2_slgcp_1"} {
                incr gates $count
            }
        }
    }
    puts $table [format "%-14s %8d %8d %12d %12s" $top $cells $flops $gates $area]
}

close $table
