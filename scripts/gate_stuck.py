#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_stuck.py  Bench runs with each clock gate enable stuck
# -----------------------------------------------------------------------------
"""Exit 0 when every stuck enable fails some bench run or is a listed survivor,
1 when a survivor is not listed or a listed entry was caught, 2 when a build,
run or list could not be judged: a tool failure, a time-out, an unparsed log or
line, a listed entry that names no gate, or a bench that fails with no enable
stuck."""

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
import tomllib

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


def build(root, design, bench, build_dir, jobs):
    os.makedirs(build_dir, exist_ok=True)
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

def run_name(plusargs, label=""):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    return f"{label}:{name}" if label else name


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


def run_once(binary, run_dir, plusargs, label, period_ns, force, log_path):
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
        raise CheckError(f"{run_name(plusargs, label)} timed out after {RUN_TIMEOUT_SECONDS} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines()]
    try:
        passed = judge(lines, result.returncode)
        edges = stuck_edges(lines, force[0], passed) if force is not None else 0
    except CheckError as error:
        raise CheckError(f"{run_name(plusargs, label)}: {error}, see {log_path}")
    return passed, edges


def sweep(run_dir, runs, period_ns, gate, value, log_dir):
    """Run in order up to the first failing run; return it (or None), the runs made and the differing edges.
    Each run is (binary, bench top, label, plusargs); with no gate nothing is stuck."""
    os.makedirs(log_dir, exist_ok=True)
    edges = 0
    for count, (binary, top, label, plusargs) in enumerate(runs, 1):
        force = None if gate is None else (f"{top}.{clock_gates.bench_path(gate)}", value)
        log_path = os.path.join(log_dir, f"run.{run_name(plusargs, label).replace(':', '.')}.log")
        passed, run_edges = run_once(binary, run_dir, plusargs, label, period_ns, force, log_path)
        edges = None if edges is None or run_edges is None else edges + run_edges
        if not passed:
            return run_name(plusargs, label), count, edges
    return None, len(runs), edges


# =============================================================================
# Benches and listed survivors
# =============================================================================

def benches(root, design, config):
    """The held bench of design.json first, then every [[extra_bench]] of the sign-off configuration."""
    found = [(design["bench"], "")]
    with open(os.path.join(root, config), "rb") as handle:
        entries = tomllib.load(handle).get("extra_bench", [])
    for entry in entries:
        if not entry.get("top") or not entry.get("files") or not entry.get("plusargs"):
            raise CheckError(f"an [[extra_bench]] of {config} lacks its top, files or plusargs")
        found.append((entry, entry["top"]))
    return found


def read_listed(path, gates):
    """Return {(gate, value): reason} from a file of gate, stuck value and reason, tab-separated."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#") or text.startswith("gate\t"):
                continue
            fields = text.split("\t")
            if len(fields) != 3 or fields[1] not in ("0", "1") or not fields[2].strip():
                raise CheckError(f"{path}:{number}: expected gate, stuck value 0 or 1 and a reason, got '{text}'")
            if fields[0] not in gates:
                raise CheckError(f"{path}:{number}: listed entry {fields[0]} names no gate")
            if (fields[0], fields[1]) in listed:
                raise CheckError(f"{path}:{number}: {fields[0]} stuck at {fields[1]} is listed twice")
            listed[(fields[0], fields[1])] = fields[2].strip()
    return listed


# =============================================================================
# Report
# =============================================================================

def report(rows, tsv_path):
    header = ("gate", "stuck", "result", "first_failing_run", "runs", "differing_edges", "seconds", "reason")
    with open(tsv_path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    width = max([len("Gate")] + [len(row[0]) for row in rows])
    print(f"{'Gate':{width}s}  Stuck  Result    {'First failing run':34s}  Runs  Differing edges")
    for gate, value, result, first, runs, edges, _, _ in rows:
        print(f"{gate:{width}s}  {value:5s}  {result:8s}  {first:34s}  {runs:4d}  {edges:>15s}")
    for gate, value, result, _, _, _, _, reason in rows:
        if reason != "-":
            print(f"{result}: {gate} stuck at {value}: {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--out", required=True, help="folder for the table and the run logs")
    parser.add_argument("--build", help="folder of the simulator builds, shared between calls")
    parser.add_argument("--run-dir", help="folder the benches run from (default: the root)")
    parser.add_argument("--config", default="signoff/ros.toml", help="sign-off configuration with [[extra_bench]]")
    parser.add_argument("--listed", default="tests/gate_stuck_listed.tsv", help="survivors with their reasons")
    parser.add_argument("--gates", help="comma-separated gates to sweep (default: every gate)")
    parser.add_argument("--values", default="0,1", help="comma-separated: 0, 1, own")
    parser.add_argument("--jobs", type=int, default=4)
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
        # Gates and listed survivors
        gates = clock_gates.rtl_gates(root)
        if not gates:
            raise CheckError(f"no {clock_gates.GATE_MODULE} instance in the RTL")
        listed = read_listed(os.path.join(root, args.listed), gates)
        if args.gates:
            chosen = args.gates.split(",")
            unknown = [gate for gate in chosen if gate not in gates]
            if unknown:
                raise CheckError(f"--gates names no gate: {' '.join(unknown)}")
            gates = [gate for gate in gates if gate in chosen]

        # Held bench first, then the extra benches
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
        period_ns = design["clocks"][0]["period_ns"]
        if not design["bench"]["plusargs"]:
            raise CheckError("design.json lists no bench runs")
        runs = []
        for bench, label in benches(root, design, args.config):
            binary = build(root, design, bench, os.path.join(build_dir, bench["top"]), args.jobs)
            runs += [(binary, bench["top"], label, plusargs) for plusargs in bench["plusargs"]]
        print(f"gate_stuck: {len(gates)} gates, {len(runs)} runs, values {','.join(values)}, {args.jobs} jobs, "
              f"{len(listed)} listed survivors")
        print(f"gate_stuck: simulators ready after {time.time() - started:.0f} s")

        # Each job is one gate and value, or the benches with nothing stuck.
        jobs = [("(none)", "-", None)]
        for gate in gates:
            for value in values:
                jobs.append((gate, value, VALUE_CODES[value]))

        def work(job):
            gate, value, code = job
            name = "none" if code is None else f"{gate}.{value}"
            begun = time.time()
            result = sweep(run_dir, runs, period_ns, None if code is None else gate, code,
                           os.path.join(out, "runs", name))
            return result + (time.time() - begun,)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(work, jobs))
    except (CheckError, clock_gates.GateQueryError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"GATE STUCK FAIL {error}")
        return 2

    # A listed survivor passes, and a listed entry that is caught is stale.
    rows = []
    for (gate, value, code), (first, count, edges, seconds) in zip(jobs, results):
        reason = listed.get((gate, value), "-")
        if code is None:
            result = "fails" if first else "passes"
        elif first:
            result = "stale" if reason != "-" else "caught"
        else:
            result = "listed" if reason != "-" else "survivor"
        counted = "-" if code is None else "stopped" if edges is None else str(edges)
        rows.append((gate, value, result, first or "-", count, counted, f"{seconds:.1f}", reason))
    tsv_path = os.path.join(out, "gate_stuck.tsv")
    report(rows, tsv_path)
    print(f"gate_stuck: table in {tsv_path}, {time.time() - started:.0f} s in all")

    if results[0][0]:
        print(f"GATE STUCK FAIL the bench fails with no enable stuck, first at {results[0][0]}")
        return 2
    swept = len(rows) - 1
    kept = sum(row[2] == "listed" for row in rows)
    survivors = [f"{row[0]}={row[1]}" for row in rows[1:] if row[2] == "survivor"]
    stale = [f"{row[0]}={row[1]}" for row in rows[1:] if row[2] == "stale"]
    if survivors:
        print(f"GATE STUCK SURVIVORS {len(survivors)} of {swept} not listed: {' '.join(survivors)}")
    if stale:
        print(f"GATE STUCK STALE {len(stale)} listed entries now fail a run: {' '.join(stale)}")
    if survivors or stale:
        return 1
    print(f"GATE STUCK PASS {swept - kept} of {swept} stuck enables fail a run, {kept} listed survivors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
