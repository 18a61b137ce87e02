#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_left.py  Misses left in a sign-off timing measurement
# -----------------------------------------------------------------------------
"""Exit 0 when every item of the measured checks passes and every figure
named by --margin keeps its margin, 1 when some miss, 2 when the report
can't be read, a measured check did not run or a named figure is absent."""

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

    if not misses:
        print(f"ECO CLEAN {args.report}: {', '.join(args.checks)} pass, margins kept")
        return 0
    classes = sorted({item.split("/")[0] if name != "margin" else f"margin {item}"
                      for name, item, _ in misses})
    print(f"ECO LEFT {args.report}: {len(misses)} items in {', '.join(classes)}")
    for name, item, text in misses:
        print(f"  {name} {item}: {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
