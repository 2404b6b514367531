#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF (at most 28%)."""
import re
import sys

LIMIT = 0.28
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavours(path):
    counts = {}
    in_components = False
    with open(path) as deck:
        for line in deck:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
            if not flavour or master.startswith(PHYSICAL):
                continue
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    return counts


def main():
    counts = flavours(sys.argv[1])
    total = sum(counts.values())
    if not total:
        print("no standard cells found")
        return 1
    share = counts.get("SL", 0) / total
    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    print(", ".join(f"{names[k]} {v}" for k, v in sorted(counts.items())) + f" of {total} cells")
    print(f"SLVT share {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print("FAIL SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
