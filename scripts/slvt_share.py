#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against the specification's limit of 28 %.

    python3 scripts/slvt_share.py build/flow/detail_place/peterhead_dpd.def

Counts standard cells by threshold from their names (ASAP7 suffix _L, _R or _SL). Taps,
fillers, decaps and macros are not counted. Exits 1 above the limit or when no cell is found.
"""
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 28.0
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        start = text.index("\nCOMPONENTS")
        text = text[start:text.index("END COMPONENTS", start)]
        masters = re.findall(r"^\s*- \S+ (\S+)", text, re.M)
    else:
        masters = re.findall(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(", text, re.M)
    counts = Counter()
    for master in masters:
        match = CELL.fullmatch(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[THRESHOLD[match.group(2)]] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        counts = count(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        return 1
    total = sum(counts.values())
    if not total:
        print(f"FAIL no standard cells in {sys.argv[1]}")
        return 1
    share = 100 * counts["SLVT"] / total
    mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT"))
    verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} SLVT share {share:.1f} % of {total} cells (limit {LIMIT_PERCENT:.0f} %): {mix}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
