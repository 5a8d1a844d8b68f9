"""Read a scan DEF (the SCANCHAINS section of DEF 5.8) and write it back, for the scan view check."""
import re
from pathlib import Path


class ViewError(Exception):
    pass


class Chain:
    def __init__(self, name, partition, start, stop, flops):
        self.name = name
        self.partition = partition
        self.start = start
        self.stop = stop
        self.flops = flops

    def index(self):
        match = re.fullmatch(r"scan_in\[(\d+)\]", self.start)
        return int(match.group(1))


class View:
    def __init__(self, design, chains):
        self.design = design
        self.chains = chains


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                raise ViewError(f"{path}:{number}: comment lines are not read")
            self.items.extend((word, number) for word in line.split())
        self.place = 0

    def next(self, what):
        if self.place >= len(self.items):
            raise ViewError(f"{self.path}: file ends where {what} is expected")
        word, _ = self.items[self.place]
        self.place += 1
        return word

    def peek(self):
        return self.items[self.place][0] if self.place < len(self.items) else None

    def expect(self, *words):
        for word in words:
            found = self.next(repr(word))
            if found != word:
                raise ViewError(f"{self.path}:{self.line()}: {word!r} expected, {found!r} found")

    def line(self):
        return self.items[self.place - 1][1] if self.place else 1


def unescape(name):
    """A DEF name with its escapes taken out, as the netlist spells it."""
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    """The chains of a scan DEF. Anything outside the statements that the view writer uses fails."""
    tokens = Tokens(path)
    tokens.expect("VERSION", "5.8", ";")
    tokens.expect("DIVIDERCHAR", '"/"', ";")
    tokens.expect("BUSBITCHARS", '"[]"', ";")
    tokens.expect("DESIGN")
    design = tokens.next("the design name")
    tokens.expect(";", "SCANCHAINS")
    count = tokens.next("the chain count")
    if not count.isdigit():
        raise ViewError(f"{path}:{tokens.line()}: chain count {count!r}")
    tokens.expect(";")
    chains = []
    while tokens.peek() == "-":
        tokens.next("-")
        name = tokens.next("a chain name")
        tokens.expect("+", "PARTITION")
        partition = tokens.next("a partition name")
        tokens.expect("+", "START", "PIN")
        start = tokens.next("the start pin")
        tokens.expect("+", "ORDERED")
        flops = []
        while tokens.peek() != "+":
            instance = tokens.next("a flop")
            tokens.expect("(", "IN")
            scan_in = tokens.next("the scan input pin")
            tokens.expect(")", "(", "OUT")
            scan_out = tokens.next("the scan output pin")
            tokens.expect(")")
            flops.append((instance, scan_in, scan_out))
        tokens.expect("+", "STOP", "PIN")
        stop = tokens.next("the stop pin")
        tokens.expect(";")
        chains.append(Chain(name, partition, start, stop, flops))
    tokens.expect("END", "SCANCHAINS", "END", "DESIGN")
    if tokens.peek() is not None:
        raise ViewError(f"{path}:{tokens.items[tokens.place][1]}: text after END DESIGN")
    if int(count) != len(chains):
        raise ViewError(f"{path}: SCANCHAINS {count} with {len(chains)} chains")

    # ports and pins of each chain
    seen = set()
    for chain in chains:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain.start)
        if not match or chain.stop != f"scan_out[{match.group(1)}]":
            raise ViewError(f"{path}: chain {chain.name} runs from {chain.start} to {chain.stop}")
        if chain.index() in seen:
            raise ViewError(f"{path}: two chains start at {chain.start}")
        seen.add(chain.index())
        if len(chain.flops) < 2:
            raise ViewError(f"{path}: chain {chain.name} orders {len(chain.flops)} flops")
        for instance, scan_in, scan_out in chain.flops:
            if (scan_in, scan_out) != ("SI", "QN"):
                raise ViewError(f"{path}: {instance} in chain {chain.name} has pins {scan_in} and {scan_out}")
    if seen != set(range(len(chains))):
        raise ViewError(f"{path}: chains start at scan_in {sorted(seen)}")
    chains.sort(key=Chain.index)
    return View(design, chains)


def write(view, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {view.design} ;", "",
             f"SCANCHAINS {len(view.chains)} ;"]
    for chain in view.chains:
        lines += [f"  - {chain.name}", f"    + PARTITION {chain.partition}", f"    + START PIN {chain.start}",
                  "    + ORDERED"]
        lines += [f"      {instance} ( IN {scan_in} ) ( OUT {scan_out} )" for instance, scan_in, scan_out in chain.flops]
        lines.append(f"    + STOP PIN {chain.stop} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")
