#!/usr/bin/env python3
"""Print the Gray crossing table of make gray-crossings as reStructuredText.

Reads the table that the check writes (build/checks/gray_crossings.csv by
default), prints one row a crossing and corner with its delay, earliest bit,
spread and verdict, and then the worst delay and spread of each corner.
Exits non-zero on an empty or unreadable table or on a row that is not a pass.
"""
import csv
import sys

COLUMNS = ["crossing", "corner", "bits", "worst_ps", "earliest_ps", "spread_ps",
           "delay_limit_ps", "spread_limit_ps", "verdict"]


def main(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"gray_table: unexpected columns {reader.fieldnames} in {path}")
        rows = list(reader)
    if not rows:
        sys.exit(f"gray_table: no crossing in {path}")

    widths = [40, 6, 5, 9, 9, 9, 7]
    heads = ["Crossing", "Corner", "Bits", "Worst ps", "Earliest", "Spread", "Result"]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    failed = 0
    for row in rows:
        source = row["crossing"].split(" -> ")[0]
        verdict = row["verdict"].lower()
        if verdict != "pass":
            failed += 1
        cells = [f"``{source}``", row["corner"], row["bits"], row["worst_ps"],
                 row["earliest_ps"], row["spread_ps"], verdict]
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    print()

    for corner in sorted({row["corner"] for row in rows}, reverse=True):
        mine = [row for row in rows if row["corner"] == corner]
        worst = max(mine, key=lambda row: float(row["worst_ps"]))
        spread = max(mine, key=lambda row: float(row["spread_ps"]))
        print(f"{corner}: {len(mine)} crossings, worst delay {worst['worst_ps']} ps "
              f"(``{worst['crossing'].split(' -> ')[0]}``), worst spread {spread['spread_ps']} ps "
              f"(``{spread['crossing'].split(' -> ')[0]}``), against "
              f"{worst['delay_limit_ps']} and {worst['spread_limit_ps']} ps")
    if failed:
        sys.exit(f"gray_table: {failed} rows are not a pass")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/checks/gray_crossings.csv")
