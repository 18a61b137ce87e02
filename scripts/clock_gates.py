#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_gates.py  Lists the ros_clock_gate instances of the RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import tempfile

GATE_MODULE = "ros_clock_gate"
BENCH_DUT = "dut"


class GateQueryError(Exception):
    pass


def design_files(root, design_path=None):
    with open(design_path or os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise GateQueryError(f"missing RTL files: {' '.join(missing)}")
    return design, files


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_lib = os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    libraries = [cell_lib]
    if os.path.isdir(sram_dir):
        libraries += sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir)
                            if name.startswith("RM_IHPSG13_") and name.endswith("_typ_1p20V_25C.lib"))
    missing = [name for name in libraries if not os.path.isfile(name)]
    if missing or len(libraries) < 2:
        raise GateQueryError(f"missing Liberty files: {' '.join(missing) or sram_dir}")
    return libraries


def rtl_gates(root, design_path=None):
    """Return the path under the top of every gate instance."""
    design, files = design_files(root, design_path)
    libraries = liberty_files()

    # Elaborate flat with the gate kept as a black box, so every instance
    # shows up as one cell named by its hierarchical path.
    with tempfile.TemporaryDirectory() as work:
        netlist = os.path.join(work, "gates.json")
        script = "".join(f"read_liberty -lib {name}; " for name in libraries)
        script += f"read_slang --top {design['top']} --blackboxed-module {GATE_MODULE} {' '.join(files)}; "
        script += f"hierarchy -top {design['top']}; write_json {netlist}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist):
            raise GateQueryError(f"yosys could not elaborate {design['top']}:\n{result.stdout}{result.stderr}")
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]

    top = modules.get(design["top"])
    if top is None:
        raise GateQueryError(f"no module {design['top']} after elaboration")

    gates = []
    for cell_name, cell in top.get("cells", {}).items():
        if cell["type"] != GATE_MODULE:
            continue
        if not cell["connections"].get("enable"):
            raise GateQueryError(f"{cell_name} has no enable connection")
        gates.append(cell_name)
    for module_name, module in modules.items():
        if module_name == design["top"]:
            continue
        if any(cell["type"] == GATE_MODULE for cell in module.get("cells", {}).values()):
            raise GateQueryError(f"module {module_name} was not flattened into {design['top']}")
    return sorted(gates)


def bench_path(path):
    return f"{BENCH_DUT}.{path}"


def write_list(gates, path):
    with open(path, "w") as handle:
        for gate in gates:
            handle.write(gate + "\n")


# The testbench takes the list through a wrapper that defines it and then
# includes the testbench itself, so that rtl_check.sh compiles it unchanged.
def write_fourstate(gates, testbench, path):
    lines = [
        "// " + "-" * 77,
        f"// {os.path.basename(path)}  Written by scripts/clock_gates.py, do not edit",
        "// " + "-" * 77,
        "",
        f"`define ROS_GATE_COUNT {len(gates)}",
        "`define ROS_GATE_ENABLES \\",
    ]
    for gate in gates:
        lines.append(f'  report_gate("{gate}", {bench_path(gate)}.enable); \\')
    lines.append("")
    lines.append(f'`include "{os.path.abspath(testbench)}"')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", help="checkout whose design.json and RTL are read")
    parser.add_argument("--design", help="design.json to use (default: the one in the root)")
    parser.add_argument("--list", help="write the gate paths, one a line")
    parser.add_argument("--fourstate", nargs=2, metavar=("TESTBENCH", "WRAPPER"),
                        help="write a wrapper of the four-state testbench with the gate list")
    args = parser.parse_args()

    try:
        gates = rtl_gates(args.root, args.design)
    except (GateQueryError, OSError, ValueError, KeyError) as error:
        print(f"GATES FAIL {error}")
        return 1
    if not gates:
        print(f"GATES FAIL no {GATE_MODULE} instance in the RTL of {args.root}")
        return 1

    for gate in gates:
        print(f"clock_gates: {gate}")
    if args.list:
        write_list(gates, args.list)
    if args.fourstate:
        write_fourstate(gates, *args.fourstate)
    return 0


if __name__ == "__main__":
    sys.exit(main())
