#!/usr/bin/env python3
"""Write faulty copies of a scan view, each of which the scan view check must fail.

    python3 tests/scan/scan_view_faults.py VIEW OUTPUT_FOLDER
"""
import argparse
import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_view  # noqa: E402


def swap(flops, first, second):
    flops[first], flops[second] = flops[second], flops[first]


def adjacent(view):
    chain = view.chains[5]
    middle = len(chain.flops) // 2
    swap(chain.flops, middle, middle + 1)
    return f"chain 5, positions {middle} and {middle + 1} swapped"


def two_apart(view):
    chain = view.chains[9]
    middle = len(chain.flops) // 2
    swap(chain.flops, middle, middle + 2)
    return f"chain 9, positions {middle} and {middle + 2} swapped"


def missing(view):
    chain = view.chains[12]
    middle = len(chain.flops) // 2
    instance = chain.flops.pop(middle)[0]
    return f"chain 12, position {middle} ({instance}) left out"


# two chains of the same clock, so that the view still keeps each chain within one clock
def exchanged(view):
    first, second = view.chains[3], view.chains[11]
    position = min(len(first.flops), len(second.flops)) // 2
    first.flops[position], second.flops[position] = second.flops[position], first.flops[position]
    return f"chains 3 and 11, position {position} exchanged"


FAULTS = {"adjacent": adjacent, "two_apart": two_apart, "missing": missing, "exchanged": exchanged}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    arguments = parser.parse_args()
    original = scan_view.read(arguments.view)
    if len(original.chains) < 13 or original.chains[3].partition != original.chains[11].partition:
        sys.exit(f"scan_view_faults: {arguments.view} lacks the chains that the faults change")
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for name, fault in FAULTS.items():
        view = copy.deepcopy(original)
        change = fault(view)
        scan_view.write(view, output / f"{name}.def")
        print(f"scan_view_faults: {output / name}.def, {change}")


if __name__ == "__main__":
    main()
