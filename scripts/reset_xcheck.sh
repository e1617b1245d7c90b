#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail

usage() {
    cat <<'TEXT'
Usage: scripts/reset_xcheck.sh [options]
  --direct       compile the RTL files with Icarus as they are, instead of
                 the RTL as Yosys reads it, written out as Verilog
  --self-test    hold one register at X through the first reset; the check must fail
  --cycles N     core cycles after each reset (default 2600)
  --out DIR      build folder (default build/reset_xcheck)
TEXT
}

cd "$(dirname "$0")/.."
build=build/reset_xcheck
frontend=yosys
self_test=0
cycles=2600
while [ $# -gt 0 ]; do
    case "$1" in
        --direct) frontend=icarus; shift ;;
        --self-test) self_test=1; shift ;;
        --cycles) cycles="$2"; shift 2 ;;
        --out) build="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "reset_xcheck: unknown option $1"; usage; exit 1 ;;
    esac
done
mkdir -p "$build"
rm -f "$build/rtl_yosys.v" "$build/reset_xcheck.vvp"

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "reset_xcheck: $tool is not installed"; exit 1; }
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "reset_xcheck: PDK_ROOT does not hold ihp-sg13g2"
    exit 1
fi

# Read the design files
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "reset_xcheck: cannot read the file list of design.json"
    exit 1
}
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
bench=tb/reset_xcheck_tb.sv
for file in $rtl $bench; do
    [ -f "$file" ] || { echo "reset_xcheck: $file is missing"; exit 1; }
done

# Kit models for the SRAM macros and the clock-gate cell
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(-l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    models+=(-l "$kit/sg13g2_sram/verilog/$macro.v")
done
models+=(-l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

# Write the RTL out as Yosys reads it
# This is the default because Icarus 13 rejects the RTL's named struct patterns and enum
# conditionals, and crashes on a member of an indexed struct array.
sources=$rtl
if [ "$frontend" = yosys ]; then
    command -v yosys > /dev/null || { echo "reset_xcheck: yosys is not installed"; exit 1; }
    echo "reset_xcheck: reading the RTL with Yosys"
    script=$build/read_rtl.ys
    {
        echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
            echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
        done
        echo "read_slang --keep-hierarchy --top $top $rtl"
        echo "hierarchy -check -top $top"
        echo "chformal -remove"
        echo "proc"
        echo "bwmuxmap"
        echo "opt_clean"
        echo "write_verilog -noattr $build/rtl_yosys.v"
    } > "$script"
    if ! yosys -q -l "$build/yosys.log" "$script" > /dev/null 2>&1; then
        grep -m 10 -i error "$build/yosys.log"
        echo "reset_xcheck: Yosys could not read the RTL (see $build/yosys.log)"
        exit 1
    fi
    sources=$build/rtl_yosys.v
fi

# Compile the bench
# The kit's cell file draws "sorry: ifnone" notes from Icarus for timing paths that are not simulated.
echo "reset_xcheck: compiling the bench with Icarus"
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
    $sources $bench "${models[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" > "$build/compile_errors.log"
if [ $status -ne 0 ] || [ ! -f "$build/reset_xcheck.vvp" ]; then
    grep -v -e "^\*\*\*" -e "referenced [0-9]* times" "$build/compile_errors.log" | head -20
    if [ "$frontend" = icarus ]; then
        echo "reset_xcheck: Icarus cannot read the RTL; leave out --direct to simulate the RTL as Yosys reads it"
    fi
    echo "reset_xcheck: compile failed (see $build/compile.log)"
    exit 1
fi

# Run the bench
plusargs=("+cycles=$cycles")
log=$build/reset_xcheck.log
if [ "$self_test" -eq 1 ]; then
    plusargs+=(+lost_reset)
    log=$build/reset_xcheck_self_test.log
fi
echo "reset_xcheck: running $cycles core cycles after each reset"
start=$SECONDS
timeout 600 vvp -n "$build/reset_xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered "^reset_xcheck:"
status=${PIPESTATUS[0]}
echo "reset_xcheck: simulated in $((SECONDS - start)) s"
verdict=FAIL
if [ $status -eq 0 ] && [ "$(tail -n 2 "$log" | grep -c '^RESET XCHECK PASS')" -eq 1 ]; then
    verdict=PASS
fi

# Judge, inverted for the self-test
if [ "$self_test" -eq 1 ]; then
    if [ "$verdict" = FAIL ] && grep -q "^reset_xcheck: m_axis_tvalid was unknown" "$log"; then
        echo "reset_xcheck: the self-test failed as required"
        exit 0
    fi
    echo "reset_xcheck: the self-test did not report m_axis_tvalid, which the register held at X drives"
    exit 1
fi
if [ "$verdict" = PASS ]; then
    echo "reset_xcheck: passed"
    exit 0
fi
[ $status -eq 124 ] && echo "reset_xcheck: the simulation timed out"
echo "reset_xcheck: FAILED (see $log)"
exit 1
