#!/bin/sh
# -----------------------------------------------------------------------------
# scan_check.sh  Scan shift and capture simulation of a netlist
# -----------------------------------------------------------------------------

set -u

if [ $# -lt 2 ]; then
    echo "usage: scan_check.sh DESIGN WORK_DIR [CHAIN_FILE]" >&2
    exit 2
fi
design=$1
work=$2
chain_file=${3:-}

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

: "${ROS_ROOT:?ROS_ROOT is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
timeout_seconds=${ROS_CHECK_TIMEOUT:-600}
export TMPDIR=/tmp

for tool in openroad yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "missing design $design"
mkdir -p "$work" || fail "cannot create $work"

# Snapshot
# The flow may replace its results during the run, so the design and the
# chain file are copied first.
case $design in
    *.odb)
        cp "$design" "$work/design.odb" || fail "cannot copy $design"
        echo "read_db $work/design.odb" > "$work/write_netlist.tcl"
        echo "write_verilog $work/netlist.v" >> "$work/write_netlist.tcl"
        openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || { cat "$work/write_netlist.log"; fail "openroad could not write the netlist of $design"; }
        ;;
    *.v)
        cp "$design" "$work/netlist.v" || fail "cannot copy $design"
        ;;
    *)
        fail "$design is neither a database nor a netlist"
        ;;
esac
chain_option=""
if [ -n "$chain_file" ]; then
    [ -f "$chain_file" ] || fail "missing chain file $chain_file"
    cp "$chain_file" "$work/scan_chains.txt"
    chain_option="--chains $work/scan_chains.txt"
fi

# Cell models
# Yosys writes each cell from its Liberty function with non-blocking flip-flops,
# which keeps the shift free of races behind the clock tree. It leaves out the
# latch-based clock gate, whose model comes from the kit.
macro_libs=$(ls "$sram_lib_dir"/RM_IHPSG13_*_typ_1p20V_25C.lib 2> /dev/null)
[ -n "$macro_libs" ] || fail "no SRAM Liberty files in $sram_lib_dir"
yosys -q -p "read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib; \
             write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; fail "yosys could not model the cells"; }
yosys -q -p "$(for lib in $macro_libs; do printf 'read_liberty -lib %s; ' "$lib"; done) \
             write_verilog -noattr -blackboxes $work/macros.v" > "$work/macros.log" 2>&1 \
    || { cat "$work/macros.log"; fail "yosys could not stub the macros"; }
{
    echo '`timescale 1ns/10ps'
    awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cell_dir/sg13g2_stdcell.v"
} > "$work/slgcp.v"
grep -q '^endmodule' "$work/slgcp.v" || fail "no sg13g2_slgcp_1 model in $cell_dir/sg13g2_stdcell.v"

# Chains
python3 "$ROS_ROOT/scripts/scan_chains.py" "$work/netlist.v" $chain_option --lengths "$work/lengths.txt"
trace_status=$?
[ -s "$work/lengths.txt" ] || fail "no chain lengths"

# Capture tables
python3 "$ROS_ROOT/scripts/scan_capture.py" "$work/netlist.v" --include "$work/scan_capture.svh" \
    || fail "no capture tables for $design"

# Shift and capture simulation
iverilog -g2012 -I "$work" -s scan_tb -o "$work/scan_tb.vvp" "$ROS_ROOT/tests/scan_tb.sv" "$work/netlist.v" \
    "$work/cells.v" "$work/slgcp.v" "$work/macros.v" "$cell_dir/sg13g2_udp.v" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    cat "$work/compile.log"
    fail "iverilog exited with $status"
fi
timeout "$timeout_seconds" vvp -n "$work/scan_tb.vvp" $(cat "$work/lengths.txt") > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status"
grep -q "^SCAN FAIL" "$work/run.log" && exit 1
grep -q "^SCAN PASS" "$work/run.log" || fail "no result line in $work/run.log"
[ $trace_status -eq 0 ] || fail "the traced chains do not match"
exit 0
