#!/usr/bin/env python3
"""Splices the routed wiring of the ECO's edited nets into the edited layout.

    python3 scripts/eco_splice.py --edited PATCHED.def --routed ROUTED.def --nets NETS.txt --output OUT.def

PATCHED.def is the layout after the edits, with the edited nets unrouted. ROUTED.def is the
scratch copy in which only those nets were routed. Every other line of PATCHED.def is kept
as it is. Exits 1 when an edited net is missing from either file, has no wiring in
ROUTED.def, or joins other pins there.

The supply pins move to the end of the PINS section. The release 2.0 database created them
after the signal ports, and a database read from this DEF then lists its ports in the same
order, so the abstract LEF that is written from it keeps release 2.0's pin order.
"""
import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.M | re.S)
    if not match:
        sys.exit(f'eco_splice: {path} has no NETS section')
    return match


def entries(body):
    found = {}
    for entry in re.split(r'(?m)^(?=\s*- )', body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        found[name] = entry
    return found


def pins(entry):
    head = entry.split('+')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def supplies_last(text, path):
    match = re.search(r'^PINS (\d+) ;\n(.*?)^END PINS\n', text, re.M | re.S)
    if not match:
        sys.exit(f'eco_splice: {path} has no PINS section')
    pins = [p for p in re.split(r'(?m)^(?=\s*- )', match.group(2)) if p.strip()]
    supplies = [p for p in pins if re.search(r'\+ USE (POWER|GROUND)', p)]
    if len(supplies) != 2:
        sys.exit(f'eco_splice: {path} has {len(supplies)} supply pins, not two')
    ordered = [p for p in pins if p not in supplies] + supplies
    return text[:match.start(2)] + ''.join(ordered) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    edited_text = open(args.edited).read()
    routed_text = open(args.routed).read()
    names = [n for n in open(args.nets).read().split() if n]
    edited_match = nets_section(edited_text, args.edited)
    edited = entries(edited_match.group(2))
    routed = entries(nets_section(routed_text, args.routed).group(2))

    body = edited_match.group(2)
    for name in names:
        key = name if name in edited else None
        if key is None:
            escaped = [n for n in edited if n.replace('\\', '') == name]
            if len(escaped) != 1:
                sys.exit(f'eco_splice: {name} is not a net of {args.edited}')
            key = escaped[0]
        if key not in routed:
            sys.exit(f'eco_splice: {name} is not a net of {args.routed}')
        if pins(edited[key]) != pins(routed[key]):
            sys.exit(f'eco_splice: {name} joins other pins in {args.routed}')
        if '+ ROUTED' not in routed[key]:
            sys.exit(f'eco_splice: {name} has no wiring in {args.routed}')
        if '+ ROUTED' in edited[key]:
            sys.exit(f'eco_splice: {name} is already wired in {args.edited}')
        body = body.replace(edited[key], routed[key], 1)

    text = edited_text[:edited_match.start(2)] + body + edited_text[edited_match.end(2):]
    text = supplies_last(text, args.edited)
    with open(args.output, 'w') as f:
        f.write(text)
    print(f'eco_splice: wiring of {len(names)} nets spliced into {args.output}')


if __name__ == '__main__':
    main()
