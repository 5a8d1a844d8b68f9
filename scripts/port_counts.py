#!/usr/bin/env python3
"""Compare a port cycle-count trace with the release 2.1 trace, line by line."""

import argparse
import sys

SHOWN = 8


def read_lines(path, skip_comments):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        sys.exit(f"port_counts: cannot read {path}: {error.strerror}")
    if skip_comments:
        lines = [line for line in lines if not line.startswith("#")]
    return lines


def kind(line):
    words = line.split()
    return words[1] if len(words) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="trace of release 2.1")
    parser.add_argument("trace", help="trace of the design under test")
    arguments = parser.parse_args()

    expected = read_lines(arguments.expected, True)
    trace = read_lines(arguments.trace, False)
    if not expected:
        sys.exit(f"port_counts: {arguments.expected} holds no trace")

    differences = 0
    passes = set()
    for number, line in enumerate(expected, start=1):
        got = trace[number - 1] if number <= len(trace) else None
        if got == line:
            continue
        differences += 1
        passes.add(line.split()[0])
        if differences <= SHOWN:
            print(f"line {number}: expected {line}")
            print(f"line {number}: got      {got if got is not None else '(end of trace)'}")
    if len(trace) > len(expected):
        differences += len(trace) - len(expected)
    if len(trace) != len(expected):
        print(f"port_counts: the trace has {len(trace)} lines, {len(expected)} expected")
    if differences > SHOWN:
        print(f"port_counts: {differences - SHOWN} more differences not shown")
    if passes:
        print(f"port_counts: differences in {len(passes)} passes: {' '.join(sorted(passes)[:12])}")

    counts = {name: sum(1 for line in expected if kind(line) == name) for name in ("read", "write", "latency")}
    print(f"port_counts: {counts['read']} reads, {counts['write']} writes and {counts['latency']} latencies "
          f"compared, {differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
