#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_compare.py  Read-back timing of the views against sign-off
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Ports of the model table: (port, clock, arc)
MODEL_PORTS = [
    ("res_ready", "clk_core", "setup"),
    ("res_ready", "clk_core", "hold"),
    ("smp_valid", "clk_ddc", "setup"),
    ("smp_valid", "clk_ddc", "hold"),
    ("res_valid", "clk_core", "clock_to_output"),
    ("smp_ready", "clk_ddc", "clock_to_output"),
]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def same_database(views, report_path):
    """The sign-off run must have read the database that the views came from."""
    hashes = {}
    lines = read_text(f"{views}/source.txt").splitlines()
    source = lines[0].strip() if lines else ""
    for line in lines[1:]:
        digest, path = line.split(maxsplit=1)
        hashes[path.rsplit("/", 1)[-1]] = digest
    try:
        inputs = json.loads(read_text(report_path))["inputs"]
    except (ValueError, KeyError):
        raise CheckError(f"no inputs in {report_path}")

    # An ECO's report also reads its start database, so the views' own
    # folder picks the database where the report read more than one.
    signed = [digest for path, digest in inputs.items() if path.endswith("/6_final.odb")]
    if len(signed) > 1:
        signed = [digest for path, digest in inputs.items()
                  if path.endswith("/6_final.odb") and f"{source}/6_final.odb".endswith("/" + path)]
    if "6_final.odb" not in hashes or len(signed) != 1:
        raise CheckError(f"no final database in {views}/source.txt or {report_path}")
    if signed[0] != hashes["6_final.odb"]:
        raise CheckError(f"{report_path} signed off another database than the views' source")


def worst_slacks(log_path):
    text = read_text(log_path)
    found = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+(?:e-?\d+)?)\s*$", text, re.M))
    if set(found) != {"max", "min"}:
        raise CheckError(f"no worst slack in {log_path}")
    return float(found["max"]), float(found["min"])


def signoff_figures(report_path, mode, corner):
    try:
        report = json.loads(read_text(report_path))
        figures = report["figures"]
    except (ValueError, KeyError):
        raise CheckError(f"no figures in {report_path}")
    result = []
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{report_path} has no figure {key}")
        result.append(float(figures[key]))
    return result


def json_documents(path):
    text = read_text(path)
    decoder = json.JSONDecoder()
    documents = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return documents
        try:
            document, at = decoder.raw_decode(text, at)
        except ValueError:
            raise CheckError(f"cannot parse {path} at character {at}")
        documents.append(document)


def flat_port_timing(paths_path):
    """{(derate, port, arc): ns} from the read-back's port paths, relative to the clock port."""
    documents = json_documents(paths_path)
    if len(documents) != 2 * 6:
        raise CheckError(f"{paths_path} holds {len(documents)} path reports, 12 expected")
    found = {}
    for index, document in enumerate(documents):
        derate = "ocv" if index < 6 else "nominal"
        checks = document.get("checks") or []
        if len(checks) != 1:
            raise CheckError(f"{paths_path}: report {index} holds no path")
        path = checks[0]
        source = path["source_path"]
        target = path["target_clock_path"]
        margin = path["margin"]
        if path["type"] == "output_delay":
            launch = path["source_clock_path"]
            value = source[-1]["arrival"] - launch[0]["arrival"]
            found[(derate, path["endpoint"], "clock_to_output")] = value * 1e9
            found[(derate, path["endpoint"], "load")] = source[-2]["capacitance"] * 1e12
            continue
        delay = source[-1]["arrival"] - source[0]["arrival"]
        clock_at_port = target[0]["arrival"]
        clock_at_register = target[-1]["arrival"]
        latency = clock_at_register - clock_at_port
        if path["path_type"] == "max":
            value = delay - latency + margin
            found[(derate, path["startpoint"], "setup")] = value * 1e9
        else:
            value = latency + margin - delay
            found[(derate, path["startpoint"], "hold")] = value * 1e9
    return found


def liberty_groups(text, keyword):
    """Yields (argument, body) of each group 'keyword (argument) { body }'."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        yield match.group(1), text[match.end():at - 1]


def table_value(body, load_pf):
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    values = re.search(r'values\s*\(\s*"([^"]*)"', body)
    if not values:
        raise CheckError("timing table without values")
    numbers = [float(value) for value in values.group(1).split(",")]
    if not index:
        return numbers[0]
    points = [float(value) for value in index.group(1).split(",")]
    for low in range(len(points) - 1):
        if load_pf <= points[low + 1] or low == len(points) - 2:
            share = (load_pf - points[low]) / (points[low + 1] - points[low])
            return numbers[low] + share * (numbers[low + 1] - numbers[low])
    return numbers[0]


def model_port_timing(liberty_path, load_pf):
    text = read_text(liberty_path)
    found = {}
    for port, body in liberty_groups(text, "pin"):
        for _, timing in liberty_groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not related or not kind:
                continue
            arc = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}.get(kind.group(1))
            if not arc:
                continue
            groups = ("rise_constraint", "fall_constraint") if arc != "clock_to_output" else ("cell_rise", "cell_fall")
            values = [table_value(table, load_pf) for name in groups for _, table in liberty_groups(timing, name)]
            if values:
                found[(port, related.group(1), arc)] = max(values)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--load-pf", type=float, default=0.010, help="port load of the SDC")
    args = parser.parse_args()

    failures = []
    try:
        same_database(args.views, args.signoff)
        print("Slack of the read-back against sign-off (ns)")
        print(f"{'mode':6s} {'corner':16s} {'check':6s} {'sign-off':>9s} {'read-back':>10s} {'difference':>10s}")
        for mode in args.modes:
            for corner in args.corners:
                own = worst_slacks(f"{args.views}/check/{mode}_{corner}.log")
                reference = signoff_figures(args.signoff, mode, corner)
                for check, mine, theirs in zip(("setup", "hold"), own, reference):
                    difference = mine - theirs
                    mark = ""
                    if abs(difference) * 1000 > args.tolerance_ps:
                        mark = "  over"
                        failures.append(f"{mode} {corner} {check} differs by {difference * 1000:.1f} ps")
                    print(f"{mode:6s} {corner:16s} {check:6s} {theirs:9.4f} {mine:10.4f} {difference:10.4f}{mark}")

        print()
        print("Timing model against the flat paths (ns)")
        print("The model is read at the SDC's port load and at the load of the whole port net, as the flat path sees it.")
        print(f"{'corner':16s} {'port':10s} {'arc':16s} {'model':>8s} {'at net':>8s} {'flat':>8s} {'flat OCV':>9s} "
              f"{'model-flat':>10s}")
        for corner in args.corners:
            flat = flat_port_timing(f"{args.views}/check/model_{corner}.json")
            model = model_port_timing(f"{args.views}/ros_{corner}.lib", args.load_pf)
            for port, clock, arc in MODEL_PORTS:
                if (port, clock, arc) not in model:
                    raise CheckError(f"ros_{corner}.lib has no {arc} arc of {port} on {clock}")
                if ("nominal", port, arc) not in flat:
                    raise CheckError(f"no flat {arc} path at {port}")
                modelled = model[(port, clock, arc)]
                at_net = modelled
                if arc == "clock_to_output":
                    net_model = model_port_timing(f"{args.views}/ros_{corner}.lib", flat[("nominal", port, "load")])
                    at_net = net_model[(port, clock, arc)]
                nominal = flat[("nominal", port, arc)]
                mark = ""
                if abs(at_net - nominal) * 1000 > args.tolerance_ps:
                    mark = "  over"
                    failures.append(f"model {corner} {port} {arc} differs from the flat path by "
                                    f"{(at_net - nominal) * 1000:.1f} ps")
                print(f"{corner:16s} {port:10s} {arc:16s} {modelled:8.4f} {at_net:8.4f} {nominal:8.4f} "
                      f"{flat[('ocv', port, arc)]:9.4f} {at_net - nominal:10.4f}{mark}")
    except CheckError as error:
        print(f"views_compare: FAIL {error}")
        return 1

    print()
    if failures:
        for failure in failures:
            print(f"views_compare: FAIL {failure}, over {args.tolerance_ps:g} ps")
        return 1
    print(f"views_compare: PASS, every mode and corner within {args.tolerance_ps:g} ps of sign-off, "
          f"and the model within {args.tolerance_ps:g} ps of the flat paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
