#!/usr/bin/env python3
"""Write the scan view testbench for a netlist: the chains of the view, its flops and their codes.

    python3 tests/scan/scan_view_bench.py [--def ROUTED_DEF] VIEW NETLIST OUTPUT_FOLDER
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_view  # noqa: E402

TEMPLATE = Path(__file__).resolve().parent / "scan_view_tb.sv"
INCLUDE = '`include "scan_view_chains.svh"'

# Each flop's code is chain * POSITIONS + position, so POSITIONS must exceed every chain length.
POSITIONS = 512

FLOP = re.compile(r"(ASYNC_)?S?DF[FHL]")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", re.S)


def fail(message):
    print(f"scan_view: FAIL, {message}")
    sys.exit(1)


def read_netlist(path, top):
    """Input ports and flops of the top module: name to (cell, connected pins)."""
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {top} in {path}")
    inputs = set()
    flops = {}
    for statement in body.group(0).split(";"):
        declaration = re.match(r"\s*input\s+(\[[^]]*\]\s*)?(\S+)\s*$", statement)
        if declaration:
            inputs.add(declaration.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, connections = match.groups()
        if FLOP.match(cell):
            pins = set(re.findall(r"\.(\w+)\s*\(", connections))
            flops[name.lstrip("\\")] = (cell, pins)
    if not flops:
        fail(f"no flops in module {top} of {path}")
    return inputs, flops


def read_components(path):
    """Component names of a DEF, spelled as the DEF writes them."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    return set(re.findall(r"^\s*- (\S+) ", section.group(1), re.M))


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", help="routed DEF whose component names the view must spell alike")
    parser.add_argument("view")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        view = scan_view.read(arguments.view)
        inputs, netlist = read_netlist(arguments.netlist, view.design)
        components = read_components(arguments.layout) if arguments.layout else None
    except (scan_view.ViewError, OSError) as error:
        fail(str(error))

    # flops of the view against the netlist
    differences = []
    placed = {}
    for chain in view.chains:
        partition = re.fullmatch(r"(\w+)_(rising|falling)", chain.partition)
        if not partition or partition.group(1) not in inputs:
            differences.append(f"chain {chain.index()}: partition {chain.partition} names no clock port and edge")
        for position, (instance, scan_in, scan_out) in enumerate(chain.flops):
            name = scan_view.unescape(instance)
            if name in placed:
                differences.append(f"{name}: in chain {placed[name][0]} and chain {chain.index()}")
            placed[name] = (chain.index(), position)
            if components is not None and instance not in components:
                differences.append(f"{instance}: not a component of {arguments.layout} by that spelling")
            if name not in netlist:
                differences.append(f"{name}: chain {chain.index()} position {position}, no flop of the netlist")
            elif not {scan_in, scan_out} <= netlist[name][1]:
                differences.append(f"{name}: {netlist[name][0]} has no {scan_in} and {scan_out}")
    left_out = []
    for name, (cell, pins) in sorted(netlist.items()):
        if name in placed:
            continue
        if "SI" in pins:
            differences.append(f"{name}: scan flop ({cell}) of the netlist in no chain")
        else:
            left_out.append(f"{name} ({cell}, no scan input)")
    longest = max(len(chain.flops) for chain in view.chains)
    if longest > POSITIONS:
        fail(f"a chain of {longest} flops, codes have {POSITIONS} positions a chain")
    code_bits = (len(view.chains) * POSITIONS - 1).bit_length()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    report = [f"view {arguments.view}: {len(view.chains)} chains, {len(placed)} flops",
              f"netlist {arguments.netlist}: {len(netlist)} flops, {len(left_out)} left out of the chains"]
    report += [f"left out: {entry}" for entry in left_out]
    report += [f"difference: {entry}" for entry in differences]
    (output / "netlist.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # chains for the testbench, chain by chain in shift order
    flops = [(chain.index(), position, instance, scan_out)
             for chain in view.chains for position, (instance, _, scan_out) in enumerate(chain.flops)]
    lines = [f"localparam int CHAINS = {len(view.chains)};",
             f"localparam int FLOPS = {len(flops)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int POSITIONS = {POSITIONS};",
             f"localparam int CODE_BITS = {code_bits};",
             f"localparam int NETLIST_DIFFERENCES = {len(differences)};",
             f"localparam int LEFT_OUT = {len(left_out)};",
             "localparam int length [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in view.chains) + "};",
             "localparam int first [CHAINS] = '{"
             + ", ".join(str(sum(len(chain.flops) for chain in view.chains[:index])) for index in range(len(view.chains)))
             + "};",
             "string flop_name [FLOPS] = '{"]
    lines += [f'  "{scan_view.unescape(instance)}"' + ("," if number < len(flops) - 1 else "")
              for number, (_, _, instance, _) in enumerate(flops)]
    lines += ["};", "", "task automatic read_flops(output logic state [FLOPS]);"]
    lines += [f"  state[{number}] = dut.{verilog_name(scan_view.unescape(instance))}.{scan_out};"
              for number, (_, _, instance, scan_out) in enumerate(flops)]
    lines.append("endtask")

    template = TEMPLATE.read_text().splitlines()
    places = [number for number, line in enumerate(template) if line.strip() == INCLUDE]
    if len(places) != 1:
        fail(f"{TEMPLATE} holds {len(places)} lines {INCLUDE}")
    template[places[0]:places[0] + 1] = ["  " + line if line else line for line in lines]
    (output / "scan_view_tb.sv").write_text("\n".join(template) + "\n")
    print(f"scan_view: bench for {len(flops)} flops, {code_bits}-bit codes, in {output / 'scan_view_tb.sv'}")


if __name__ == "__main__":
    main()
