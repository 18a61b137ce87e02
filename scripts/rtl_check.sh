#!/bin/sh
# -----------------------------------------------------------------------------
# rtl_check.sh  Runs an Icarus testbench on the RTL with kit models
# -----------------------------------------------------------------------------

set -u

if [ $# -lt 4 ]; then
    echo "usage: rtl_check.sh KEY TESTBENCH RTL_ROOT WORK_DIR [PLUSARG ...]" >&2
    exit 2
fi
key=$1
testbench=$2
rtl_root=$3
work=$4
shift 4

fail() {
    echo "$key FAIL $*"
    exit 1
}

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${ROS_ROOT:?ROS_ROOT is not set}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
timeout_seconds=${ROS_CHECK_TIMEOUT:-600}

mkdir -p "$work" || fail "cannot create $work"
top=$(basename "$testbench" .sv)

# RTL files
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$ROS_ROOT/design.json") || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no RTL files"
sources=""
for file in $files; do
    [ -f "$rtl_root/$file" ] || fail "missing RTL file $rtl_root/$file"
    sources="$sources $rtl_root/$file"
done

# Kit models
# The whole cell library does not elaborate in Icarus, so only the clock gate
# is cut out of it.
cell_model=$work/sg13g2_slgcp_1.v
{
    echo '`timescale 1ns/10ps'
    awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cell_dir/sg13g2_stdcell.v"
} > "$cell_model"
grep -q '^endmodule' "$cell_model" || fail "no sg13g2_slgcp_1 model in $cell_dir/sg13g2_stdcell.v"

macros=""
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
               "$ROS_ROOT/design.json"); do
    [ -f "$sram_dir/$macro.v" ] || fail "missing SRAM model $sram_dir/$macro.v"
    macros="$macros $sram_dir/$macro.v"
done
[ -n "$macros" ] || fail "design.json lists no macros"

# Compile and run
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$work/$top.vvp" "$testbench" $sources $macros \
    "$sram_dir"/*_core_behavioral*.v "$cell_model" "$cell_dir/sg13g2_udp.v" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    cat "$work/compile.log"
    fail "iverilog exited with $status"
fi

cd "$ROS_ROOT" || fail "cannot enter $ROS_ROOT"
timeout "$timeout_seconds" vvp -n "$work/$top.vvp" "$@" > "$work/run.log" 2>&1
status=$?
grep -v 'readmemh' "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status"
grep -q "^$key FAIL" "$work/run.log" && exit 1
grep -q "^ERROR" "$work/run.log" && fail "a design assertion failed"
grep -q "^$key PASS" "$work/run.log" || fail "no result line in $work/run.log"
exit 0
