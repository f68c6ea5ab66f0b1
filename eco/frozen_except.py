#!/usr/bin/env python3
"""Write the [frozen] exceptions of signoff/gpc_stall.toml from an ECO build's reports.

The exceptions are the release 2.0 cells that the ECO stage removed (removed_cells.txt: the old cones left without a
load, and the register that the variant merged) and the registers that it renamed (renamed_cells.txt, under their
release 2.0 names). A bracketed index is written with wildcards, as signoff matches names. The list replaces the one
between the except line and the reason line of the [frozen] table; the rest of the file stays as it is.

    python3 eco/frozen_except.py build/gpc_stall/eco/reports signoff/gpc_stall.toml
"""

import re
import sys


def names(path, column):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows:
        raise SystemExit(f"{path} lists no cell")
    return [re.sub(r"\\\[(\d+)\\\]", r"*\1*", row[column]) for row in rows]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reports, config = sys.argv[1:]
    removed = names(f"{reports}/removed_cells.txt", 0)
    renamed = names(f"{reports}/renamed_cells.txt", 0)
    listed = removed + renamed
    if len(set(listed)) != len(listed):
        raise SystemExit("a cell is listed twice")
    for name in listed:
        if '"' in name or "\\" in name:
            raise SystemExit(f"cell name {name!r} cannot be written as it is")

    with open(config) as handle:
        text = handle.read()
    table = text.index("\n[frozen]\n")
    start = text.index("\nexcept = [", table) + 1
    end = text.index("\nreason = ", start) + 1
    lines = []
    line = "except = ["
    for index, name in enumerate(listed):
        item = f'"{name}"' + ("," if index < len(listed) - 1 else "]")
        if len(line) + len(item) + 1 > 118:
            lines.append(line.rstrip())
            line = "          "
        line += item + " "
    lines.append(line.rstrip())
    comment = (f"# {len(removed)} removed and {len(renamed)} renamed cells, written by eco/frozen_except.py from the "
               "ECO build's reports\n")
    before = text[:start]
    if before.endswith(comment):
        before = before[:-len(comment)]
    with open(config, "w") as handle:
        handle.write(before + comment + "\n".join(lines) + "\n" + text[end:])
    print(f"{config}: {len(removed)} removed and {len(renamed)} renamed cells")


main()
