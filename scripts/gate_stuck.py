#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_stuck.py  Held bench runs with each clock gate enable stuck
# -----------------------------------------------------------------------------
"""Exit 0 when every stuck enable fails some bench run, 1 when some survive
every run (they are listed in the table), 2 when a build or run could not be
judged: a tool failure, a time-out, an unparsed log, or a bench that fails
with no enable stuck."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_gates  # noqa: E402

# Stuck values: 0 and 1, or "own" for the enable passed through the stuck path
VALUE_CODES = {"0": 0, "1": 1, "own": 2}
SIMULATOR_SEED = "+verilator+seed+1"
RUN_TIMEOUT_SECONDS = 120
BUILD_TIMEOUT_SECONDS = 1800

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
]

ASSERTION = re.compile(r"%Error: .*(Assertion failed|\$stop|\$fatal|\$error)")


class CheckError(Exception):
    pass


# =============================================================================
# Gate cell model
# =============================================================================

# The gate cell is modelled from its Liberty function (latch_posedge_precontrol)
# with the stuck value applied inside it. A force on the enable port does not
# serve, because Verilator drops a force on the port of an inlined module
# without a warning.
def write_cell_model(path):
    text = f"""\
// {"-" * 77}
// {os.path.basename(path)}  Written by scripts/gate_stuck.py, do not edit
// {"-" * 77}

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  string  stuck_gate  = "";
  int     stuck_value = -1;
  bit     stuck       = 1'b0;
  longint differed    = 0;
  logic   open;
  wire    enable = (stuck && stuck_value < 2) ? stuck_value[0] : GATE;

  initial begin
    string path = $sformatf("%m");

    if ($value$plusargs("stuck_gate=%s", stuck_gate) && $value$plusargs("stuck_value=%d", stuck_value))
      if (stuck_gate.len() > 0 && path.substr(0, stuck_gate.len()) == {{stuck_gate, "."}}) begin
        stuck = 1'b1;
        $display("gate_stuck: %s held at value %0d", stuck_gate, stuck_value);
      end
  end

  always @(posedge CLK)
    if (stuck && GATE !== enable)
      differed++;

  final
    if (stuck)
      $display("gate_stuck: %s differed from its function at %0d clock edges", stuck_gate, differed);

  always_latch
    if (!CLK)
      open = enable | SCE;
  assign GCLK = CLK & open;

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# =============================================================================
# Build
# =============================================================================

def model_files(design):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = [os.path.join(sram_dir, f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(sram_dir, name) for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                                       "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"missing SRAM models: {' '.join(missing)}")
    return files


def build(root, design, build_dir, jobs):
    os.makedirs(build_dir, exist_ok=True)
    bench = design["bench"]
    cell_file = os.path.join(build_dir, "sg13g2_slgcp_1.sv")
    write_cell_model(cell_file)

    sources = model_files(design) + [cell_file]
    sources += [os.path.join(root, name) for name in design["files"]]
    sources += [os.path.join(root, name) for name in bench["files"]]
    includes = [os.path.join(root, name) for name in design.get("inc", []) + bench.get("inc", [])]
    includes += [os.path.join(root, "tb"), os.path.join(root, "rtl"), root]
    object_dir = os.path.join(build_dir, "obj")
    command = ["verilator"] + VERILATOR_OPTIONS + ["--Mdir", object_dir, "--top-module", bench["top"]]
    command += [f"-I{name}" for name in includes] + sources

    # The build is kept while its command and every source are unchanged.
    digest = hashlib.sha256(" ".join(command).encode())
    for name in sources:
        with open(name, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(build_dir, "build.sha256")
    binary = os.path.join(object_dir, "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"gate_stuck: reusing the build in {build_dir}")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)

    log = os.path.join(build_dir, "build.log")
    steps = [(command, root),
             (["make", "-s", "-C", object_dir, "-f", "Vbench.mk", f"-j{jobs}",
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], root)]
    with open(log, "w") as handle:
        for step, directory in steps:
            handle.write("$ " + shlex.join(step) + "\n")
            handle.flush()
            try:
                result = subprocess.run(step, cwd=directory, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=BUILD_TIMEOUT_SECONDS)
            except subprocess.TimeoutExpired:
                raise CheckError(f"build timed out after {BUILD_TIMEOUT_SECONDS} s, see {log}")
            except OSError as error:
                raise CheckError(f"cannot run {step[0]}: {error}")
            if result.returncode != 0:
                raise CheckError(f"{step[0]} exited with {result.returncode}, see {log}")
    if not os.path.isfile(binary):
        raise CheckError(f"no simulator in {object_dir}, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


# =============================================================================
# Runs
# =============================================================================

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(lines, status):
    """Return True for a passing run, False for a failing one, or raise CheckError."""
    if any(line == "BENCH FAIL" for line in lines) or any(ASSERTION.search(line) for line in lines):
        return False
    if status < 0:
        raise CheckError(f"the simulator was killed by signal {-status}")
    bench_lines = [line for line in lines if line and not line.startswith(("- ", "gate_stuck: "))]
    if status == 0 and bench_lines and bench_lines[-1] == "BENCH PASS":
        return True
    raise CheckError(f"exit status {status}, last line '{bench_lines[-1] if bench_lines else ''}'")


def stuck_edges(lines, gate_path, passed):
    """Return the clock edges at which the stuck value differed from the function,
    or None for a failed run that stopped before it could count them."""
    if f"gate_stuck: {gate_path} held at value" not in " ".join(lines):
        raise CheckError(f"no cell under {gate_path} took the stuck value")
    for line in lines:
        match = re.fullmatch(rf"gate_stuck: {re.escape(gate_path)} differed from its function at (\d+) clock edges",
                             line)
        if match:
            return int(match.group(1))
    if passed:
        raise CheckError("no count of differing edges")
    return None


def run_once(binary, run_dir, plusargs, period_ns, force, log_path):
    command = [binary, SIMULATOR_SEED] + plusargs.split()
    if force is not None:
        command += [f"+stuck_gate={force[0]}", f"+stuck_value={force[1]}"]
    command.append(f"+period_ns={period_ns}")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(f"cd {shlex.quote(run_dir)} && {shlex.join(command)}\n")
    try:
        result = subprocess.run(command, cwd=run_dir, capture_output=True, text=True, errors="replace",
                                timeout=RUN_TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{run_name(plusargs)} timed out after {RUN_TIMEOUT_SECONDS} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines()]
    try:
        passed = judge(lines, result.returncode)
        edges = stuck_edges(lines, force[0], passed) if force is not None else 0
    except CheckError as error:
        raise CheckError(f"{run_name(plusargs)}: {error}, see {log_path}")
    return passed, edges


def sweep(binary, run_dir, runs, period_ns, force, log_dir):
    """Run in order up to the first failing run; return it (or None), the runs made and the differing edges."""
    os.makedirs(log_dir, exist_ok=True)
    edges = 0
    for count, plusargs in enumerate(runs, 1):
        log_path = os.path.join(log_dir, f"run.{run_name(plusargs)}.log")
        passed, run_edges = run_once(binary, run_dir, plusargs, period_ns, force, log_path)
        edges = None if edges is None or run_edges is None else edges + run_edges
        if not passed:
            return run_name(plusargs), count, edges
    return None, len(runs), edges


# =============================================================================
# Report
# =============================================================================

def report(rows, tsv_path):
    header = ("gate", "stuck", "result", "first_failing_run", "runs", "differing_edges", "seconds")
    with open(tsv_path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    width = max([len("Gate")] + [len(row[0]) for row in rows])
    print(f"{'Gate':{width}s}  Stuck  Result    {'First failing run':34s}  Runs  Differing edges")
    for gate, value, result, first, runs, edges, _ in rows:
        print(f"{gate:{width}s}  {value:5s}  {result:8s}  {first:34s}  {runs:4d}  {edges:>15s}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--out", required=True, help="folder for the table and the run logs")
    parser.add_argument("--build", help="folder of the simulator build, shared between calls")
    parser.add_argument("--run-dir", help="folder the bench runs from (default: the root)")
    parser.add_argument("--values", default="0,1", help="comma-separated: 0, 1, own")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    build_dir = os.path.abspath(args.build or os.path.join(out, "build"))
    run_dir = os.path.abspath(args.run_dir or root)
    values = args.values.split(",")
    if any(value not in VALUE_CODES for value in values) or not 1 <= args.jobs <= 6:
        print(f"GATE STUCK FAIL bad --values '{args.values}' or --jobs {args.jobs}")
        return 2
    os.makedirs(out, exist_ok=True)
    started = time.time()

    try:
        # Gates and bench
        gates = clock_gates.rtl_gates(root)
        if not gates:
            raise CheckError(f"no {clock_gates.GATE_MODULE} instance in the RTL")
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
        bench_top = design["bench"]["top"]
        runs = design["bench"]["plusargs"]
        period_ns = design["clocks"][0]["period_ns"]
        if not runs:
            raise CheckError("design.json lists no bench runs")
        print(f"gate_stuck: {len(gates)} gates, {len(runs)} runs, values {','.join(values)}, {args.jobs} jobs")

        binary = build(root, design, build_dir, args.jobs)
        print(f"gate_stuck: simulator ready after {time.time() - started:.0f} s")

        # Each job is one gate and value, or the bench with nothing stuck.
        jobs = [("(none)", "-", None)]
        for gate in gates:
            for value in values:
                jobs.append((gate, value, (f"{bench_top}.{clock_gates.bench_path(gate)}", VALUE_CODES[value])))

        def work(job):
            gate, value, force = job
            name = "none" if force is None else f"{gate}.{value}"
            begun = time.time()
            result = sweep(binary, run_dir, runs, period_ns, force, os.path.join(out, "runs", name))
            return result + (time.time() - begun,)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(work, jobs))
    except (CheckError, clock_gates.GateQueryError, OSError, ValueError, KeyError) as error:
        print(f"GATE STUCK FAIL {error}")
        return 2

    rows = []
    for (gate, value, force), (first, count, edges, seconds) in zip(jobs, results):
        if force is None:
            result = "fails" if first else "passes"
        else:
            result = "caught" if first else "survivor"
        counted = "-" if force is None else "stopped" if edges is None else str(edges)
        rows.append((gate, value, result, first or "-", count, counted, f"{seconds:.1f}"))
    tsv_path = os.path.join(out, "gate_stuck.tsv")
    report(rows, tsv_path)
    print(f"gate_stuck: table in {tsv_path}, {time.time() - started:.0f} s in all")

    if results[0][0]:
        print(f"GATE STUCK FAIL the bench fails with no enable stuck, first at {results[0][0]}")
        return 2
    survivors = [f"{row[0]}={row[1]}" for row in rows[1:] if row[2] == "survivor"]
    if survivors:
        print(f"GATE STUCK SURVIVORS {len(survivors)} of {len(rows) - 1}: {' '.join(survivors)}")
        return 1
    print(f"GATE STUCK PASS {len(rows) - 1} of {len(rows) - 1} stuck enables fail a run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
