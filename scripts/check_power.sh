#!/usr/bin/env bash
# Standard-cell power at idle, quarter rate and full load

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'TEXT'
Usage: scripts/check_power.sh [options]
  --netlist FILE   simulate and analyse this netlist (default build/flow/7_finish.v)
  --spef FILE      extracted parasitics of that netlist (default build/flow/7_finish_slow.spef)
  --odb FILE       develop on a copy of a placed database instead: its netlist is
                   written out and the parasitics are estimated from placement
  --case FILE      apply a deliberately wrong case to the run files before the
                   analysis (tests/cases/power_bad/case.sh)
  --no-build       reuse the last simulation build
  --no-sim         reuse the last runs' logs and VCD files
TEXT
}

build=${POWER_BUILD:-build/power}
netlist=build/flow/7_finish.v
spef=build/flow/7_finish_slow.spef
odb=""
case_file=""
rebuild=1
simulate=1
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --spef) spef="$2"; shift 2 ;;
        --odb) odb="$2"; shift 2 ;;
        --case) case_file="$2"; shift 2 ;;
        --no-build) rebuild=0; shift ;;
        --no-sim) simulate=0; shift ;;
        -h|--help) usage; exit 0 ;;
        *) echo "power: unknown option $1"; usage; exit 1 ;;
    esac
done
mkdir -p "$build/logs"

fail() {
    echo "power: FAIL $1"
    exit 1
}

# Choose the runs and their windows
# Each window spans whole symbol periods after the first estimates, or idle cycles well after the channels are enabled.
runs=(idle quarter workload)
declare -A window=(
    [idle]="+power_after_write=2000 +power_cycles=10240"
    [quarter]="+power_from_symbol=5 +power_to_symbol=9"
    [workload]="+power_from_symbol=24 +power_to_symbol=40"
)
slot_cycles=640
quarter_cycles=$(( 4 * slot_cycles ))
scope=TOP/power_window/bench/dut

# Check the inputs
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ -n "$odb" ]; then
    [ -f "$odb" ] || fail "database $odb is missing"
    netlist=$build/netlist.v
    spef=""
    parasitics="estimated from placement in $odb"
else
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    [ -f "$spef" ] || fail "parasitics $spef are missing"
    parasitics="extracted, $spef"
fi
for file in tb/portofino_demod_tb.sv scripts/power_window.sv scripts/power_main.cpp scripts/check_power.tcl \
        scripts/cell_models.py constraints/func.sdc; do
    [ -f "$file" ] || fail "$file is missing"
done

# Write the database's netlist
if [ -n "$odb" ] && [ "$rebuild" -eq 1 ]; then
    echo "power: writing the netlist of $odb"
    POWER_ODB=$odb POWER_NETLIST=$netlist openroad -no_splash -threads 4 -exit scripts/check_power.tcl \
        > "$build/logs/netlist.log" 2>&1 || { tail -5 "$build/logs/netlist.log"; fail "the netlist was not written"; }
fi

# Build the gate-level simulation
if [ "$rebuild" -eq 1 ]; then
    # Model the cells from the typical Liberty with no delay, as the kit's UDP models race along the clock tree.
    models=$build/cell_models.v
    python3 scripts/cell_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$netlist" "$models" \
        || fail "the cell models were not written"

    echo "power: building $netlist with verilator"
    start=$SECONDS
    # FUNCTIONAL selects the SRAM models without timing checks.
    if ! verilator --cc --exe --build --timing -j 4 --trace-vcd --trace-underscore --trace-depth 5 \
            -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
            --top-module power_window -Mdir "$build/obj" \
            "$netlist" "$models" tb/portofino_demod_tb.sv scripts/power_window.sv scripts/power_main.cpp \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" > "$build/logs/build.log" 2>&1; then
        tail -20 "$build/logs/build.log"
        fail "the simulation did not build (see $build/logs/build.log)"
    fi
    sha256sum < "$netlist" > "$build/obj/netlist.sha256"
    echo "power: built in $(( SECONDS - start )) s"
fi
binary=$build/obj/Vpower_window
[ -x "$binary" ] || fail "$binary is missing"
sha256sum < "$netlist" | cmp -s - "$build/obj/netlist.sha256" || fail "the simulation in $build was built from another netlist"

# Run the three cases side by side, one thread each
if [ "$simulate" -eq 1 ]; then
    for run in "${runs[@]}"; do
        rm -f "$build/$run.vcd"
        echo "power: simulating +test=$run ${window[$run]}"
        "$binary" "+test=$run" ${window[$run]} "+power_vcd=$build/$run.vcd" +period_ns=8.333 \
            > "$build/logs/$run.log" 2>&1 &
    done
    wait
fi

# Point at the run files, and let a wrong case replace them
declare -A vcd log
for run in "${runs[@]}"; do
    vcd[$run]=$build/$run.vcd
    log[$run]=$build/logs/$run.log
done
if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || fail "case $case_file is missing"
    work=$build/case
    rm -rf "$work"
    mkdir -p "$work"
    echo "power: applying case $case_file"
    source "$case_file"
fi

# Judge each run as the testbench does, and read its window
failures=0
report() {
    echo "power: FAIL $1"
    failures=$(( failures + 1 ))
}
for run in "${runs[@]}"; do
    file=${log[$run]}
    if [ ! -f "$file" ]; then
        report "$run: log $file is missing"
        continue
    fi
    last=$(grep -v '^- ' "$file" | tail -1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$file"; then
        report "$run: the testbench did not pass on the netlist (see $file)"
    fi
    line=$(grep '^POWER_WINDOW start_ns=' "$file" | tail -1)
    if [ -z "$line" ]; then
        report "$run: no complete power window in $file"
        continue
    fi
    echo "power: $run window ${line#POWER_WINDOW }"
    for field in start_ns end_ns cycles symbols carrier_beats; do
        value=$(echo "$line" | sed -n "s/.* $field=\([0-9.]*\).*/\1/p")
        [ -n "$value" ] || { report "$run: no $field in the window line"; value=0; }
        eval "window_${run}_$field=$value"
    done
done
[ "$failures" -eq 0 ] || { echo "power: $failures failures"; exit 1; }

# Hold each window to its traffic
if [ "$window_idle_symbols" -ne 0 ] || [ "$window_idle_carrier_beats" -ne 0 ]; then
    report "idle: $window_idle_symbols symbols and $window_idle_carrier_beats carrier beats in the window, where none may pass"
fi
for run in quarter workload; do
    count=$(eval echo "\$window_${run}_symbols")
    span=$(eval echo "\$window_${run}_cycles")
    if [ "$count" -eq 0 ]; then
        report "$run: no symbol in the window"
        continue
    fi
    eval "${run}_per_symbol=$(( span / count ))"
done
if [ "$failures" -eq 0 ]; then
    # The quarter case must not run faster than a quarter of the rate, nor the workload slower than the full rate.
    if [ "$quarter_per_symbol" -lt "$quarter_cycles" ]; then
        report "quarter: $quarter_per_symbol cycles per symbol, faster than a quarter rate ($quarter_cycles)"
    fi
    if [ "$workload_per_symbol" -gt "$slot_cycles" ]; then
        report "workload: $workload_per_symbol cycles per symbol, slower than the full rate ($slot_cycles)"
    fi
fi

# Check each VCD covers its window
for run in "${runs[@]}"; do
    file=${vcd[$run]}
    if [ ! -s "$file" ]; then
        report "$run: VCD $file is missing or empty"
        continue
    fi
    unit=$(head -c 4096 "$file" | tr '\n' ' ' | sed -n 's/.*\$timescale *\([0-9]*\) *\([munpf]*s\) *\$end.*/\1 \2/p')
    first=$(grep -m1 '^#' "$file" | tr -d '#')
    final=$(tail -c 1000000 "$file" | grep '^#' | tail -1 | tr -d '#')
    start=$(eval echo "\$window_${run}_start_ns")
    end=$(eval echo "\$window_${run}_end_ns")
    span=$(awk -v unit="$unit" -v a="$first" -v b="$final" -v s="$start" -v e="$end" 'BEGIN {
        split(unit, part, " "); scale = part[1] * (part[2] == "fs" ? 1e-6 : part[2] == "ps" ? 1e-3 : part[2] == "ns" ? 1 : part[2] == "us" ? 1e3 : 0)
        if (scale == 0 || a == "" || b == "") print "unreadable"
        else if ((a * scale - s) ^ 2 > 1e-6 || (b * scale - e) ^ 2 > 1e-6) print "short"
        else print "whole" }')
    if [ "$span" != whole ]; then
        report "$run: the VCD ($span, timescale ${unit:-missing}) runs from ${first:-nothing} to ${final:-nothing}, not over the window from $start to $end ns"
    fi
done
[ "$failures" -eq 0 ] || { echo "power: $failures failures"; exit 1; }

# Analyse each run in its own session
echo "power: typical corner (1.2 V, 25 C), parasitics $parasitics"
for run in "${runs[@]}"; do
    echo "power: analysing $run"
    if [ -n "$odb" ]; then
        POWER_RUN=$run POWER_ODB=$odb POWER_VCD=${vcd[$run]} POWER_SCOPE=$scope \
            openroad -no_splash -threads 1 -exit scripts/check_power.tcl > "$build/logs/$run.power.log" 2>&1 &
    else
        POWER_RUN=$run POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=${vcd[$run]} POWER_SCOPE=$scope \
            openroad -no_splash -threads 1 -exit scripts/check_power.tcl > "$build/logs/$run.power.log" 2>&1 &
    fi
done
wait

# Read each result, refusing a session that warned about its inputs
declare -A cells macros
for run in "${runs[@]}"; do
    file=$build/logs/$run.power.log
    grep -E '^power: .*(activity|Sequential|Combinational|Clock|Macro)' "$file"
    grep '^power: FAIL' "$file" && failures=$(( failures + 1 ))
    if grep -E -m 5 '^\[(ERROR|WARNING) (STA|ORD|ODB)-[0-9]+\]|^Error' "$file"; then
        report "$run: the analysis reported errors or warnings (see $file)"
    fi
    line=$(grep '^POWER_RESULT ' "$file" | tail -1)
    if [ -z "$line" ]; then
        report "$run: no power result (see $file)"
        continue
    fi
    cells[$run]=$(echo "$line" | sed -n 's/.* cells_mw=\([0-9.e+-]*\).*/\1/p')
    macros[$run]=$(echo "$line" | sed -n 's/.* macros_mw=\([0-9.e+-]*\).*/\1/p')
    [ -n "${cells[$run]}" ] || report "$run: the power result could not be read"
done
[ "$failures" -eq 0 ] || { echo "power: $failures failures"; exit 1; }

# Compare with the limits
# The limits are the specification's: idle at most 15% and quarter rate at most 40% of full-load standard-cell power.
echo
printf '%-10s %14s %14s %16s %10s\n' run cycles/symbol "cells (mW)" "SRAMs (mW)" "of full"
verdict=$(awk -v idle="${cells[idle]}" -v quarter="${cells[quarter]}" -v full="${cells[workload]}" \
        -v idle_macros="${macros[idle]}" -v quarter_macros="${macros[quarter]}" -v full_macros="${macros[workload]}" \
        -v quarter_rate="$quarter_per_symbol" -v full_rate="$workload_per_symbol" -v quarter_cycles="$quarter_cycles" 'BEGIN {
    if (full <= 0) { print "full-load power is not positive"; print "FAIL"; exit }
    printf "%-10s %14s %14.3f %16.3f %9.1f%%\n", "idle", "none", idle, idle_macros, 100 * idle / full
    printf "%-10s %14d %14.3f %16.3f %9.1f%%\n", "quarter", quarter_rate, quarter, quarter_macros, 100 * quarter / full
    printf "%-10s %14d %14.3f %16.3f %9.1f%%\n", "workload", full_rate, full, full_macros, 100
    # Scale the energy above idle to exactly a quarter rate when the case runs slower than that.
    scaled = quarter
    if (quarter_rate > quarter_cycles) {
        scaled = idle + (quarter - idle) * quarter_rate / quarter_cycles
        printf "quarter scaled from %d to %d cycles per symbol: %.3f mW\n", quarter_rate, quarter_cycles, scaled
    }
    idle_ok = idle <= 0.15 * full
    quarter_ok = scaled <= 0.40 * full
    printf "idle %s: %.1f%% of full load against at most 15%%\n", idle_ok ? "PASS" : "FAIL", 100 * idle / full
    printf "quarter %s: %.1f%% of full load against at most 40%%\n", quarter_ok ? "PASS" : "FAIL", 100 * scaled / full
    print (idle_ok && quarter_ok) ? "PASS" : "FAIL" }')
echo "$verdict" | sed '$d'
echo "power: parasitics $parasitics"
if [ "$(echo "$verdict" | tail -1)" != PASS ]; then
    echo "power: FAIL a limit is exceeded"
    exit 1
fi
echo "power: passed"
