#!/usr/bin/env python3
"""Standard-cell power of the top and eight partition copies against its limit"""

import argparse
import json
import re
import sys

COPIES = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-breakdown", required=True, help="the top's breakdown from the flow's power report")
    parser.add_argument("--port-report", required=True,
                        help="the partition's sign-off report.json, or a text file with a power_mw line")
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the top's own standard cells
    top = None
    with open(arguments.top_breakdown) as breakdown:
        for line in breakdown:
            found = re.match(r"standard cells ([0-9.]+) mW", line)
            if found:
                top = float(found.group(1))
    if top is None:
        raise SystemExit(f"no standard-cell line in {arguments.top_breakdown}")

    # Read the partition's power from its own run
    with open(arguments.port_report) as source:
        text = source.read()
    if arguments.port_report.endswith(".json"):
        port = json.loads(text).get("figures", {}).get("power_mw")
    else:
        found = re.search(r"^power_mw\s+([0-9.]+)", text, re.M)
        port = float(found.group(1)) if found else None
    if port is None:
        raise SystemExit(f"no power_mw in {arguments.port_report}")

    total = top + COPIES * port
    verdict = "PASS" if total <= arguments.limit_mw else "FAIL"
    line = (f"{verdict}  standard cells {total:.3f} mW against {arguments.limit_mw:.1f} mW "
            f"(top {top:.3f} mW, {COPIES} x partition {port:.4f} mW)")
    with open(arguments.report, "w") as report:
        report.write(line + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
