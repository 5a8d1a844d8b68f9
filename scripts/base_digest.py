#!/usr/bin/env python3
"""Digest of a routed DEF's base content: the die, the rows and every component.

    python3 scripts/base_digest.py DEF                 prints the digest line
    python3 scripts/base_digest.py DEF --check FILE    exits 1 unless DEF has FILE's digest

Each component counts with its name, master, placement status, place and orientation,
fill, decaps, taps, spares and macros alike. Nets and wires are left out, so a metal-only
change keeps the digest.
"""
import argparse
import hashlib
import re
import sys


def section(text, name):
    start = re.search(rf'^{name} \d+ ;$', text, re.M)
    end = re.search(rf'^END {name}$', text, re.M)
    if not start or not end:
        sys.exit(f'base_digest: no {name} section')
    return text[start.end():end.start()]


def base_content(path):
    text = open(path).read()
    die = re.search(r'^DIEAREA .*;$', text, re.M)
    if not die:
        sys.exit('base_digest: no DIEAREA')
    lines = [die.group(0)]
    lines += sorted(re.findall(r'^ROW .*;$', text, re.M))
    components = []
    for entry in section(text, 'COMPONENTS').split(';'):
        entry = ' '.join(entry.split())
        if not entry:
            continue
        match = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not match:
            sys.exit(f'base_digest: cannot read the component {entry[:100]!r}')
        components.append(' '.join(match.groups()))
    components.sort()
    lines += components
    return lines, len(components)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--check')
    args = parser.parse_args()
    lines, count = base_content(args.def_file)
    digest = hashlib.sha256('\n'.join(lines).encode()).hexdigest()
    line = f'{digest} {count} components'
    if not args.check:
        print(line)
        return
    recorded = [l for l in open(args.check).read().splitlines() if l and not l.startswith('#')]
    if len(recorded) != 1:
        sys.exit(f'base_digest: {args.check} holds {len(recorded)} digest lines, not one')
    if recorded[0].split()[0] != digest:
        print(f'base_digest: {args.def_file} has {line}', file=sys.stderr)
        print(f'base_digest: {args.check} records {recorded[0]}', file=sys.stderr)
        sys.exit('base_digest: the base content differs from the released layout, so the metal would not fit its masks')
    print(f'base_digest: {args.def_file} has the recorded base content, {line}')


if __name__ == '__main__':
    main()
