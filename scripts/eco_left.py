#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_left.py  Misses left in a sign-off timing measurement
# -----------------------------------------------------------------------------
"""Exit 0 when every item of the measured checks passes, every figure
named by --margin keeps its margin and every SRAM clock lead of --leads is
within the tolerance, 1 when a check or margin misses, 3 when only leads are
off, 2 when a report can't be read, a measured check did not run or a named
figure is absent."""

import argparse
import json
import sys

MEASURED = ("slack", "electrical", "antenna")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--checks", nargs="+", default=list(MEASURED))
    parser.add_argument("--margin", nargs="*", default=[], metavar="FIGURE=LEAST",
                        help="a report figure that must be at least LEAST")
    parser.add_argument("--leads", help="clock report trace with SRAM lead lines")
    parser.add_argument("--lead", type=float, default=0.2, help="planned SRAM clock lead (ns)")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed lead error (ns)")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ECO ERROR {args.report}: {error}")
        return 2

    misses = []
    for name in args.checks:
        check = checks.get(name)
        if check is None or check.get("status") in (None, "error", "n/a") or not check.get("items"):
            print(f"ECO ERROR {args.report}: check '{name}' did not run")
            return 2
        for item in check["items"]:
            status = item.get("status")
            if status == "pass":
                continue
            if status != "fail":
                print(f"ECO ERROR {args.report}: {name} {item.get('name')} is '{status}'")
                return 2
            misses.append((name, item["name"], item.get("text", "")))

    figures = report.get("figures", {})
    for margin in args.margin:
        name, _, least = margin.partition("=")
        try:
            least = float(least)
            value = float(figures[name])
        except (KeyError, TypeError, ValueError):
            print(f"ECO ERROR {args.report}: no figure for margin '{margin}'")
            return 2
        if value < least:
            misses.append(("margin", name, f"{value:.4f} (at least {least})"))

    leads = []
    if args.leads:
        try:
            leads = read_leads(args.leads)
        except (OSError, ValueError) as error:
            print(f"ECO ERROR {args.leads}: {error}")
            return 2
    off = [(pin, lead) for pin, lead in leads if abs(lead - args.lead) > args.tolerance]

    if not misses and not off:
        kept = ", leads kept" if args.leads else ""
        print(f"ECO CLEAN {args.report}: {', '.join(args.checks)} pass, margins kept{kept}")
        return 0
    for pin, lead in off:
        misses.append(("lead", pin, f"{lead:.3f} ns (planned {args.lead} +/- {args.tolerance})"))
    classes = sorted({f"{name} {item}" if name == "margin" else "lead" if name == "lead" else item.split("/")[0]
                      for name, item, _ in misses})
    print(f"ECO LEFT {args.report}: {len(misses)} items in {', '.join(classes)}")
    for name, item, text in misses:
        print(f"  {name} {item}: {text}")
    return 3 if all(name == "lead" for name, _, _ in misses) else 1


def read_leads(path):
    """SRAM clock pins and their leads from the 'lead' lines of a trace."""
    leads = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "lead":
                if len(fields) != 7:
                    raise ValueError(f"line {number}: {len(fields)} fields, expected 7")
                leads.append((fields[2], float(fields[5])))
    if not ended:
        raise ValueError("the trace has no end line")
    if not leads:
        raise ValueError("the trace has no lead line")
    return leads


if __name__ == "__main__":
    sys.exit(main())
