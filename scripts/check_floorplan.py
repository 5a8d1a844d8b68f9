#!/usr/bin/env python3
"""Hold the layout to the floorplan, spare and scan targets of the specification.

    python3 scripts/check_floorplan.py --spares build/flow/spares/peterhead_dpd.def \\
        --placed build/flow/detail_place/peterhead_dpd.def

The DEF written by the spare stage gives the utilization. The placed or routed DEF, with
its scan chains stitched, is checked for everything else, and the flow's scripts for their
routing layers. Exits 1 on any failure, and on an input that cannot be read.
"""
import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dac_order  # noqa: E402
from def_reader import Design, attach_sizes, plain, read_lef_sizes  # noqa: E402
from spare_list import CELLS, MASTER, SPARE, read_used, spare_cells, unknown_spares  # noqa: E402

# The outline is release 1.0's, set at 48% for its netlist. The saturation flags and spares of
# release 2.0 took the spare stage's DEF to 48.61%, and the netlist of the 1.47456 GHz grade
# adds 284 um2 of cells (faster carry networks, the result enables and the residual copies).
TARGET_UTILIZATION = 49.6
UTILIZATION_TOLERANCE = 0.25
SPARE_REACH_UM = 15.0
TIE_LOAD_LIMIT = 16
GRID_PITCH_UM = 17.0
KEEP_OUT_UM = 2.0
CHAIN_COUNT = 16
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
WEST_PORTS = re.compile(r"^(obs_|mute$|s_axi_|clk$|aclk$|rst_n$|aresetn$|scan_)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_PORTS = ("clk", "aclk")


class Report:
    def __init__(self):
        self.failed = False

    def check(self, title, problems, summary=""):
        if problems:
            self.failed = True
            print(f"FAIL {title}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            print(f"pass {title}{': ' + summary if summary else ''}")

    def figure(self, title, summary):
        print(f"figure {title}: {summary}")

    def listing(self, lines):
        for line in lines:
            print(f"     {line}")


def macros(design):
    return {name: c for name, c in design.components.items() if c.master.startswith("fakeram_")}


def lane_of(name):
    match = re.search(r"u_lane(\d+)\.", name)
    return int(match.group(1)) if match else None


def check_outline(design):
    lx, ly, ux, uy = design.die
    width, height = ux - lx, uy - ly
    problems = [] if width == 2 * height else [
        f"die {design.um(width):.3f} x {design.um(height):.3f} um is not twice as wide as tall"]
    return problems, f"die {design.um(width):.2f} x {design.um(height):.2f} um"


def check_utilization(design, sizes):
    core = design.core(sizes)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    cells = 0.0
    for component in design.components.values():
        if PHYSICAL.match(component.master):
            continue
        if component.master.startswith("DFFHQN"):
            return [f"{component.name} is a {component.master}: the DEF is from before the scan flops"], ""
        cells += design.um(component.width) * design.um(component.height)
    if not spare_cells(design):
        return [f"no spare cells in {design.path}: the DEF is from before the spare stage"], ""
    utilization = 100 * cells / core_area
    summary = (f"{utilization:.2f} % ({cells:.1f} um2 of cells and macros in a core of "
               f"{design.um(core[2] - core[0]):.2f} x {design.um(core[3] - core[1]):.2f} um)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"utilization {summary}, outside {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE} %"], summary
    return [], summary


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keep_outs(design):
    problems = []
    rams = macros(design)
    if len(rams) != 10:
        problems.append(f"{len(rams)} macros, expected 10")
    keep_out = round(KEEP_OUT_UM * design.dbu)
    names = sorted(rams)
    for i, first in enumerate(names):
        ram = rams[first]
        if ram.status not in ("FIXED", "FIRM"):
            problems.append(f"{first} is {ram.status}, not fixed")
        if not ram.halo or min(ram.halo) < keep_out:
            problems.append(f"{first} has keep-out {ram.halo}, less than {KEEP_OUT_UM} um")
        for second in names[i + 1:]:
            if overlap(ram.box(), rams[second].box()):
                problems.append(f"{first} overlaps {second}")
    zones = [(name, (b[0] - keep_out, b[1] - keep_out, b[2] + keep_out, b[3] + keep_out))
             for name, b in ((n, r.box()) for n, r in rams.items())]
    for component in design.components.values():
        if component.name in rams or component.status == "UNPLACED":
            continue
        for name, zone in zones:
            if overlap(component.box(), zone):
                problems.append(f"{component.name} lies within {KEEP_OUT_UM} um of {name}")
    return problems, f"{len(rams)} macros, keep-outs of {KEEP_OUT_UM} um or more, no overlap"


def m4_track(design_text):
    match = re.search(r"TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M4 ;", design_text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def lef_pin_centre(lef, macro, pin):
    text = Path(lef).read_text()
    block = text[text.index(f"MACRO {macro}"):]
    block = block[block.index(f"PIN {pin}"):]
    rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block)
    x1, y1, x2, y2 = (float(v) for v in rect.groups())
    return (x1 + x2) / 2, (y1 + y2) / 2


def check_macros(design, sizes, lef_dir):
    problems = []
    rams = macros(design)
    core = design.core(sizes)
    text = Path(design.path).read_text()
    track = m4_track(text)
    if track is None:
        problems.append("no M4 tracks in the DEF")
    tables = {}
    captures = {}
    for name, ram in rams.items():
        box = ram.box()
        if not (design.die[0] <= box[0] and box[2] <= design.die[2] and design.die[1] <= box[1] and box[3] <= design.die[3]):
            problems.append(f"{name} lies outside the die")
        if core[3] - box[3] >= round(0.048 * design.dbu) or box[3] > core[3]:
            problems.append(f"{name} top at {design.um(box[3]):.3f} um is not flush with the core top "
                            f"{design.um(core[3]):.3f} um")
        if track:
            _, pin_y = lef_pin_centre(Path(lef_dir) / f"{ram.master}.lef", ram.master, "rd_out[0]")
            if (box[1] + round(pin_y * design.dbu) - track[0]) % track[1]:
                problems.append(f"{name} pins are off the M4 tracks")
        lane = lane_of(name)
        if ram.master == "fakeram_256x64" and lane is not None:
            tables[lane] = ram
        elif ram.master == "fakeram_256x128":
            captures["index" if "u_index_ram" in name else "residual"] = ram
    if sorted(tables) != list(range(8)) or sorted(captures) != ["index", "residual"]:
        return problems + [f"table lanes {sorted(tables)}, capture memories {sorted(captures)}"], ""

    # pins face the channel: MY on the west of a pair, R0 on the east
    for lane, ram in tables.items():
        wanted = "MY" if lane % 2 == 0 else "R0"
        if ram.orient != wanted:
            problems.append(f"lane {lane} table is {ram.orient}, expected {wanted}")
    for name, wanted in (("residual", "MY"), ("index", "R0")):
        if captures[name].orient != wanted:
            problems.append(f"{name} capture memory is {captures[name].orient}, expected {wanted}")
    for pair in range(4):
        west, east = tables[2 * pair].box(), tables[2 * pair + 1].box()
        if not west[2] < east[0]:
            problems.append(f"pair {pair}: lane {2 * pair} is not west of lane {2 * pair + 1} with a channel")
        if pair < 3:
            following = tables[2 * pair + 2].box()
            if following[0] != east[2]:
                problems.append(f"pairs {pair} and {pair + 1} are not back to back "
                                f"({design.um(following[0] - east[2]):.3f} um apart)")
    residual, index = captures["residual"].box(), captures["index"].box()
    if residual[0] != core[0]:
        problems.append("the residual memory is not against the west edge of the core")
    if not residual[2] < index[0] <= tables[0].box()[0]:
        problems.append("the capture memories are not a facing pair west of the table SRAMs")
    column = design.um(index[2] - core[0])
    channels = [design.um(tables[2 * p + 1].box()[0] - tables[2 * p].box()[2]) for p in range(4)]
    summary = (f"west column {column:.2f} um, lane channels {min(channels):.2f} um, "
               f"tables MY|R0 facing, capture MY|R0 facing, all flush north")
    return problems, summary


def side(design, pin):
    lx, ly, ux, uy = design.die
    gaps = {"west": pin.x - lx, "east": ux - pin.x, "south": pin.y - ly, "north": uy - pin.y}
    return min(gaps, key=gaps.get)


def signal_pins(design):
    return [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]


def check_pins(design, spec):
    problems = []
    unplaced = [p.name for p in signal_pins(design) if p.x is None]
    if unplaced:
        return [f"{len(unplaced)} pins without a place, such as {unplaced[:3]}"], ""
    for pin in signal_pins(design):
        if pin.name.startswith("dac_cell"):
            wanted = "south"
        elif pin.name.startswith("duc_"):
            wanted = "north"
        elif WEST_PORTS.match(pin.name):
            wanted = "west"
        else:
            problems.append(f"{pin.name} has no side in the specification")
            continue
        if side(design, pin) != wanted:
            problems.append(f"{pin.name} is on the {side(design, pin)} edge, expected {wanted}")
    middle = (design.die[1] + design.die[3]) / 2
    if "clk" in design.pins and abs(design.pins["clk"].y - middle) > design.dbu:
        problems.append(f"clk at y {design.um(design.pins['clk'].y):.2f} um is not at mid-height")

    # dac cells west to east in the table's position order, evenly spaced
    dac_order.spec = spec
    order = dac_order.read_order()
    expected = [f"dac_cell[{8 * position + phase}]" for position in range(len(order)) for phase in range(8)]
    found = sorted((p for p in design.pins.values() if p.name.startswith("dac_cell")), key=lambda p: p.x)
    if [p.name for p in found] != expected:
        first = next((i for i, (a, b) in enumerate(zip([p.name for p in found], expected)) if a != b), len(found))
        problems.append(f"dac_cell order differs from the table at place {first}: "
                        f"{found[first].name if first < len(found) else 'none'} where {expected[first] if first < len(expected) else 'none'} belongs")
    steps = [b.x - a.x for a, b in zip(found, found[1:])]
    if steps and max(steps) - min(steps) > round(0.1 * design.dbu):
        problems.append(f"dac_cell pins are not evenly spaced (steps {design.um(min(steps)):.3f} "
                        f"to {design.um(max(steps)):.3f} um)")

    # each lane's samples above its own channel, lanes west to east
    tables = {lane_of(n): r for n, r in macros(design).items() if lane_of(n) is not None}
    centres = []
    for lane in range(8):
        if lane not in tables or lane ^ 1 not in tables:
            problems.append(f"no table SRAM for lane {lane} or its partner")
            continue
        pair = sorted((tables[lane].box(), tables[lane ^ 1].box()))
        low, high = pair[0][2], pair[1][0]
        xs = [design.pins[f"duc_data[{16 * lane + bit}]"].x for bit in range(16)]
        outside = [x for x in xs if not low <= x <= high]
        if outside:
            problems.append(f"{len(outside)} duc_data pins of lane {lane} are not above its channel")
        centres.append(sum(xs) / len(xs))
    if centres != sorted(centres):
        problems.append("duc_data lanes are not in order west to east")
    return problems, f"{len(signal_pins(design))} pins on their sides, {len(found)} dac_cell pins in table order"


def check_layers(design, flow_dir):
    problems = []
    for pin in signal_pins(design):
        if pin.layer not in SIGNAL_LAYERS:
            problems.append(f"pin {pin.name} on {pin.layer}")
    for net, layers in design.net_layers.items():
        if layers - SIGNAL_LAYERS:
            problems.append(f"net {net} routed on {sorted(layers - SIGNAL_LAYERS)}")
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+M(\d+)-M(\d+)", script.read_text()):
            settings.append((script.name, int(match.group(1)), int(match.group(2))))
    if not settings:
        problems.append(f"no set_routing_layers -signal in {flow_dir}/*.tcl")
    for script, low, high in settings:
        if low < 1 or high > 7:
            problems.append(f"{script} routes signals on M{low} to M{high}")
    return problems, f"pins and signal nets on M1 to M7, {len(settings)} settings of the flow"


def check_scan(design):
    problems = []
    loads = {}
    driver = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    for name, pin in design.pins.items():
        pin_net[("PIN", name)] = pin.net
    outputs = {"QN", "Q", "Y", "GCLK", "CON", "SN"}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst != "PIN" and pin in outputs:
                driver[net] = (inst, pin)
    master = {name: c.master for name, c in design.components.items()}

    def upstream(net, stop_at_gates):
        """Port reached backwards from a net through buffers, inverters and clock gates."""
        for _ in range(64):
            ports = [pin for inst, pin in design.nets.get(net, []) if inst == "PIN"
                     and design.pins[pin].direction == "INPUT"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            inst, _ = driver[net]
            cell = master[inst]
            if cell.startswith("ICG") and stop_at_gates is False:
                net = pin_net.get((inst, "CLK"))
            elif PASS_THROUGH.match(cell):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    flops = {name for name, cell in master.items() if cell.startswith("SDFH")}
    if not flops:
        return ["no scan flops"], ""
    clock_of = {flop: upstream(pin_net.get((flop, "CLK")), False) for flop in flops}
    for flop in sorted(flops):
        if upstream(pin_net.get((flop, "SE")), True) != "scan_en":
            problems.append(f"{flop} SE does not come from scan_en")
            break

    def next_stops(net):
        """Scan inputs and output ports reached forwards from a net through buffers, inverters and output gates."""
        stops = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((inst, pin))
                elif PASS_THROUGH.match(master.get(inst, "")) and pin == "A":
                    pending.append(pin_net.get((inst, "Y")))
                elif inst.startswith("scan_out_gate_") and pin == "A":
                    # output gate, open while scan_en is high
                    pending.append(pin_net.get((inst, "Y")))
        return stops

    chained = Counter()
    lengths = []
    for index in range(CHAIN_COUNT):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] is missing")
            continue
        chain = []
        net = start
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"chain {index} after {len(chain)} flops reaches {len(stops)} scan inputs or outputs")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if inst in chain:
                problems.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        if not chain:
            problems.append(f"chain {index} holds no flops")
            continue
        clocks = {clock_of[flop] for flop in chain}
        if len(clocks) != 1 or not clocks <= set(CLOCK_PORTS):
            problems.append(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}")
        if re.search(r"_sync\.first_stage", chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        chained.update(chain)
        lengths.append((index, clocks.pop() if len(clocks) == 1 else "?", len(chain)))
    twice = [flop for flop, count in chained.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} flops in more than one chain, such as {twice[0]}")
    left = flops - set(chained)
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    summary = f"{len(lengths)} chains, " + ", ".join(
        f"{clock} {min(n for _, c, n in lengths if c == clock)}-{max(n for _, c, n in lengths if c == clock)} flops"
        for clock in CLOCK_PORTS if any(c == clock for _, c, _ in lengths))
    return problems, summary


def read_lef_directions(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[:1] == ["PIN"] and macro and len(words) > 1:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
    return directions


class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pin in design.pins and design.pins[pin].direction == "INPUT":
                        self.driver[net] = (inst, pin)
                elif inst in design.components:
                    if directions.get(design.components[inst].master, {}).get(pin) == "OUTPUT":
                        self.driver[net] = (inst, pin)

    def loads(self, inst, pin):
        net = self.net_of.get((inst, pin))
        return [term for term in self.design.nets.get(net, []) if term != (inst, pin)]

    def source(self, net):
        """Input port behind a net through buffers and inverters, the inversions, and the cell that ends the search."""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return None, inversions, "no driver"
            inst, _ = self.driver[net]
            if inst == "PIN":
                return self.driver[net][1], inversions, None
            master = self.design.components[inst].master
            if not PASS_THROUGH.match(master):
                return None, inversions, f"{inst} ({master})"
            inversions += master.startswith("INV")
            net = self.net_of.get((inst, "A"))
        return None, inversions, "a loop"


def complete_groups(design, used=()):
    """Bounding box of every group that holds all its cells with the planned masters, none of them used."""
    boxes = {}
    for group, cells in spare_cells(design).items():
        if set(cells) != set(CELLS) or any(c.name in used for c in cells.values()):
            continue
        if any(not MASTER.match(c.master) or MASTER.match(c.master).group(1) != CELLS[cell] for cell, c in cells.items()):
            continue
        corners = [c.box() for c in cells.values()]
        boxes[group] = (min(b[0] for b in corners), min(b[1] for b in corners),
                        max(b[2] for b in corners), max(b[3] for b in corners))
    return boxes


def group_kinds(design, boxes):
    """Lane channel, south strip or grid, from where each group stands."""
    tables = {lane_of(n): r.box() for n, r in macros(design).items() if lane_of(n) is not None}
    channels = [(tables[2 * p][2], tables[2 * p + 1][0]) for p in range(4) if 2 * p in tables and 2 * p + 1 in tables]
    band_bottom = min((t[1] for t in tables.values()), default=design.die[3]) - round(KEEP_OUT_UM * design.dbu)
    kinds = {}
    for group, box in boxes.items():
        centre = (box[0] + box[2]) / 2
        if box[1] >= band_bottom and any(low <= centre <= high for low, high in channels):
            kinds[group] = "lane channel"

    # the strip is the lowest row of groups, and the grid starts a pitch above it
    others = [group for group in boxes if group not in kinds]
    if others:
        lowest = min(boxes[group][1] for group in others)
        for group in others:
            near = boxes[group][1] < lowest + GRID_PITCH_UM * design.dbu / 2
            kinds[group] = "south strip" if near else "grid"
    return kinds


def check_spare_groups(design, used=()):
    groups = spare_cells(design)
    if not groups:
        return ["no spare cells"], ""
    problems = []
    for name in design.components:
        match = SPARE.match(name)
        if name.startswith("spare_") and not (match and match.group(4) in CELLS):
            problems.append(f"{name} does not follow spare_x<X>y<Y>_<cell>")
    thresholds = Counter(MASTER.match(c.master).group(2) for c in design.components.values()
                         if MASTER.match(c.master) and not c.name.startswith("spare_") and not PHYSICAL.match(c.master))
    common = thresholds.most_common(1)[0][0] if thresholds else "?"
    area = 0.0
    count = 0
    for group, cells in sorted(groups.items()):
        missing = sorted(set(CELLS) - set(cells))
        if missing:
            problems.append(f"group {group} lacks {' '.join(missing)}")
        group_thresholds = set()
        for cell, component in cells.items():
            match = MASTER.match(component.master)
            if cell in CELLS and (not match or match.group(1) != CELLS[cell]):
                problems.append(f"{component.name} is a {component.master}, expected {CELLS[cell]}")
            group_thresholds.add(match.group(2) if match else "?")
            area += design.um(component.width) * design.um(component.height)
            count += 1
        if group_thresholds != {common}:
            problems.append(f"group {group} has thresholds {sorted(group_thresholds)}, expected {common} alone")
        corner = (min(c.x for c in cells.values()) // design.dbu, min(c.y for c in cells.values()) // design.dbu)
        if f"x{corner[0]}y{corner[1]}" != group:
            problems.append(f"group {group} has its lower-left corner at x{corner[0]}y{corner[1]}")
    kinds = Counter(group_kinds(design, complete_groups(design)).values())
    spread = ", ".join(f"{kinds[kind]} {kind}" for kind in ("lane channel", "south strip", "grid"))
    if used:
        complete = len(complete_groups(design, used))
        state = f"every cell in place, {complete} groups complete and {len(groups) - complete} holding used spares"
    else:
        state = "all complete"
    summary = (f"{len(groups)} groups ({spread}), {count} cells, {area:.1f} um2, "
               f"{state}, threshold {common} as most cells")
    return problems, summary


def check_spare_ties(design, netlist, used=()):
    groups = spare_cells(design)
    if not groups:
        return ["no spare cells"], ""
    problems = []
    tied = 0
    most = 0
    for group, cells in sorted(groups.items()):
        ties = {cells[tie].name for tie in ("tie0", "tie1") if tie in cells}
        for cell, component in sorted(cells.items()):
            if component.name in used:
                continue
            if component.master not in netlist.directions:
                problems.append(f"{component.name}: no LEF pins for {component.master}")
                continue
            if cell.startswith("tie"):
                loads = netlist.loads(component.name, "L")
                most = max(most, len(loads))
                if len(loads) > TIE_LOAD_LIMIT:
                    problems.append(f"{component.name} drives {len(loads)} pins, over {TIE_LOAD_LIMIT}")
                strangers = [f"{inst} {pin}" for inst, pin in loads if not inst.startswith(f"spare_{group}_")]
                if strangers:
                    problems.append(f"{component.name} drives {strangers[0]} outside its group")
                continue
            for pin, direction in sorted(netlist.directions[component.master].items()):
                if direction != "INPUT" or pin in ("SE", "SI", "CLK"):
                    continue
                net = netlist.net_of.get((component.name, pin))
                inst, output = netlist.driver.get(net, (None, None))
                if inst not in ties or output != "L":
                    where = f"on {net}, driven by {inst} {output}" if net else "open"
                    problems.append(f"{component.name} {pin} is {where}, not on a tie of its group")
                else:
                    tied += 1
    kind = "pins of unused spares" if used else "pins"
    return problems, f"{tied} {kind} on ties of their own group, at most {most} pins a tie"


def check_spare_flops(design, netlist):
    flops = [c for cells in spare_cells(design).values() for cell, c in cells.items() if cell.startswith("flop")]
    if not flops:
        return ["no spare flops"], ""
    problems = []
    clocks = Counter()
    for flop in sorted(flops, key=lambda c: c.name):
        port, inversions, stop = netlist.source(netlist.net_of.get((flop.name, "SE")))
        if port != "scan_en" or inversions % 2:
            problems.append(f"{flop.name} SE is not on scan_en or its buffer tree (stops at {stop or port})")
        if netlist.net_of.get((flop.name, "SI")) not in netlist.driver:
            problems.append(f"{flop.name} SI is not connected")
        port, inversions, stop = netlist.source(netlist.net_of.get((flop.name, "CLK")))
        if port not in CLOCK_PORTS or inversions % 2:
            problems.append(f"{flop.name} CLK is not on the ungated clk or aclk (stops at {stop or port})")
        clocks[port] += 1
    return problems, (f"{len(flops)} flops, SE on scan_en, SI connected, CLK from "
                      + " and ".join(f"{port} ({clocks[port]})" for port in CLOCK_PORTS if clocks[port]))


def scan_hop(design, inst, pin):
    if inst == "PIN":
        return pin.startswith("scan_out")
    if pin == "SI":
        return True
    return pin == "A" and (inst.startswith("scan_out_gate_") or PASS_THROUGH.match(design.components[inst].master))


def check_spare_outputs(design, netlist, used=()):
    spares = [(cell, c) for cells in spare_cells(design).values() for cell, c in cells.items() if c.name not in used]
    if not spares:
        return ["no spare cells"], ""
    problems = []
    hops = 0
    for cell, component in sorted(spares, key=lambda item: item[1].name):
        for pin, direction in sorted(netlist.directions.get(component.master, {}).items()):
            if direction != "OUTPUT" or cell.startswith("tie"):
                continue
            loads = netlist.loads(component.name, pin)
            if pin == "QN":
                hops += bool(loads)
                loads = [(inst, name) for inst, name in loads if not scan_hop(design, inst, name)]
            if loads:
                problems.append(f"{component.name} {pin} drives {len(loads)} pins, such as {' '.join(loads[0])}")
    kind = "outputs of unused spares" if used else "outputs"
    return problems, f"{kind} open apart from {hops} scan hops from QN"


def check_spare_status(design):
    spares = [c for cells in spare_cells(design).values() for c in cells.values()]
    if not spares:
        return ["no spare cells"], ""
    routed = any(design.net_layers.values())
    allowed = ("FIXED", "PLACED") if routed else ("FIXED",)
    problems = [f"{c.name} is {c.status}" for c in sorted(spares, key=lambda c: c.name) if c.status not in allowed]
    statuses = Counter(c.status for c in spares)
    summary = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    return problems, summary + (" in a routed DEF" if routed else "")


def check_used_spares(design, used, path):
    problems = unknown_spares(design, used)
    for name, (master, _) in sorted(used.items()):
        if SPARE.match(name) and name in design.components and master != design.components[name].master:
            problems.append(f"{name} is listed as {master or 'no master'}, the DEF has {design.components[name].master}")
    listing = [f"{name} {master} {role}" for name, (master, role) in used.items()]
    return problems, f"{len(used)} spares in {path}", listing


def used_spares(design, used):
    spares = [(cell, c) for cells in spare_cells(design).values() for cell, c in cells.items() if c.name in used]
    return sorted(spares, key=lambda item: item[1].name)


def check_used_groups(design, used):
    listing = []
    left = 0
    for group, cells in sorted(spare_cells(design).items()):
        taken = [cell for cell in CELLS if cell in cells and cells[cell].name in used]
        if not taken:
            continue
        rest = [cell for cell in CELLS if cell in cells and cells[cell].name not in used]
        left += len(rest)
        listing.append(f"{group}: used {' '.join(taken)}, left {' '.join(rest) or 'nothing'}")
    return [], f"{len(listing)} groups, {left} cells left in them", listing


def check_used_inputs(design, netlist, used):
    problems = []
    driven = 0
    spares = used_spares(design, used)
    for _, component in spares:
        for pin, direction in sorted(netlist.directions.get(component.master, {}).items()):
            if direction != "INPUT":
                continue
            net = netlist.net_of.get((component.name, pin))
            inst, _ = netlist.driver.get(net, (None, None))
            if net is None:
                problems.append(f"{component.name} {pin} is open")
            elif inst is None:
                problems.append(f"{component.name} {pin} is on {net}, which has no driver")
            elif inst != "PIN" and design.components[inst].master.startswith("TIE"):
                problems.append(f"{component.name} {pin} is still on the tie net {net}")
            else:
                driven += 1
    return problems, f"{driven} input pins of {len(spares)} used spares driven, none on a tie"


def check_used_places(base, design, used):
    problems = []
    spares = used_spares(design, used)
    for _, component in spares:
        before = base.components.get(component.name)
        if before is None:
            problems.append(f"{component.name} is not in {base.path}")
            continue
        now = (component.master, component.x, component.y, component.orient, component.status)
        then = (before.master, before.x, before.y, before.orient, before.status)
        if now != then:
            problems.append(f"{component.name} is {now[0]} at ({design.um(now[1]):.3f}, {design.um(now[2]):.3f}) "
                            f"{now[3]} {now[4]}, was {then[0]} at ({base.um(then[1]):.3f}, {base.um(then[2]):.3f}) "
                            f"{then[3]} {then[4]}")
        elif component.status not in ("FIXED", "FIRM"):
            problems.append(f"{component.name} is {component.status}, not fixed")
    statuses = Counter(c.status for _, c in spares)
    summary = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    return problems, f"masters, places and orientation of {base.path}, {summary}"


def check_used_flops(base, base_netlist, design, netlist, used):
    flops = [c for cell, c in used_spares(design, used) if cell.startswith("flop")]
    if not flops:
        return [], "no flops used"
    problems = []
    for flop in flops:
        for pin in ("CLK", "SE"):
            then = base_netlist.net_of.get((flop.name, pin))
            now = netlist.net_of.get((flop.name, pin))
            if now != then:
                problems.append(f"{flop.name} {pin} is on {now}, was on {then}")
        port, inversions, stop = netlist.source(netlist.net_of.get((flop.name, "CLK")))
        if port != "clk" or inversions % 2:
            problems.append(f"{flop.name} CLK is not on the ungated clk (stops at {stop or port})")

        # the hop to the next element of the chain, as the release stitched it
        hops = [term for term in base_netlist.loads(flop.name, "QN") if scan_hop(base, *term)]
        if not hops:
            problems.append(f"{flop.name} QN drives no scan hop in {base.path}")
        loads = netlist.loads(flop.name, "QN")
        for inst, pin in hops:
            if (inst, pin) not in loads:
                problems.append(f"{flop.name} QN no longer drives {inst} {pin}")
    return problems, (f"{len(flops)} flops on the CLK and SE nets of {base.path}, clocked from the ungated clk, "
                      f"QN driving the next element of the chain")


def check_spare_reach(design, used=()):
    boxes = complete_groups(design, used)
    if not boxes:
        return ["no complete spare group"], ""
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2, group) for group, b in boxes.items()]
    worst = None
    beyond = 0
    limit = (SPARE_REACH_UM * design.dbu) ** 2
    for component in design.components.values():
        master = component.master
        if (component.name.startswith("spare_") or PHYSICAL.match(master) or master.startswith("fakeram_")
                or component.status == "UNPLACED"):
            continue
        box = component.box()
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, group = min(((x - cx) ** 2 + (y - cy) ** 2, group) for cx, cy, group in centres)
        beyond += distance > limit
        if worst is None or distance > worst[0]:
            worst = (distance, component.name, x, y, group)
    if worst is None:
        return ["no placed standard cells"], ""
    distance, name, x, y, group = worst
    distance = design.um(math.sqrt(distance))
    summary = (f"worst {distance:.2f} um, from {name} at ({design.um(x):.2f}, {design.um(y):.2f}) um "
               f"to group {group}")
    if beyond:
        cells = "1 cell" if beyond == 1 else f"{beyond} cells"
        return [f"{cells} farther than {SPARE_REACH_UM} um from a complete group, {summary}"], summary
    return [], summary


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spares", required=True, help="DEF written by the spare stage")
    parser.add_argument("--placed", required=True, help="placed or routed DEF with the chains stitched")
    parser.add_argument("--flow", default=str(root / "flow"))
    parser.add_argument("--spec", default=str(root / "doc" / "specification.rst"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--used", help="change list of a metal-only ECO, naming the spares that it used")
    parser.add_argument("--base", help="routed DEF that the ECO started from, by default the route stage's "
                                       "DEF beside the spare stage's")
    args = parser.parse_args()

    try:
        lefs = sorted(Path(args.lef_dir).glob("*.lef"))
        sizes = read_lef_sizes(lefs)
        directions = read_lef_directions(lefs)
        floorplan = Design(args.spares)
        placed = Design(args.placed)
        attach_sizes(floorplan, sizes)
        attach_sizes(placed, sizes)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1
    if not Path(args.spec).is_file():
        print(f"FAIL cannot read {args.spec}")
        return 1
    netlist = Netlist(placed, directions)

    # The used spares are held to the routed release that the ECO started from, because the
    # spare stage's DEF has neither the clock tree nor the scan hops.
    used = {}
    if args.used:
        base_path = args.base or str(Path(args.spares).parent.parent / "route" / Path(args.spares).name)
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            print(f"FAIL cannot read the used spares: {error}")
            return 1
        try:
            base = Design(base_path)
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL cannot read the layout that the ECO started from: {error}")
            return 1
        base_netlist = Netlist(base, directions)

    report = Report()
    report.check("outline", *check_outline(placed))
    report.check("utilization after the spare stage", *check_utilization(floorplan, sizes))
    report.check("macro keep-outs", *check_keep_outs(placed))
    report.check("macro places and orientation", *check_macros(placed, sizes, args.lef_dir))
    report.check("pin sides and order", *check_pins(placed, Path(args.spec)))
    report.check("routing layers", *check_layers(placed, args.flow))
    report.check("scan chains", *check_scan(placed))
    if not used:
        report.check("spare groups", *check_spare_groups(placed))
        report.check("spare ties", *check_spare_ties(placed, netlist))
        report.check("spare flops", *check_spare_flops(placed, netlist))
        report.check("spare outputs", *check_spare_outputs(placed, netlist))
        report.check("spare placement status", *check_spare_status(placed))
        report.check("distance to a complete spare group", *check_spare_reach(placed))
        return 1 if report.failed else 0

    problems, summary, listing = check_used_spares(placed, used, args.used)
    report.check("used spares", problems, summary)
    report.listing(listing)
    report.check("spare groups", *check_spare_groups(placed, used))
    problems, summary, listing = check_used_groups(placed, used)
    report.check("groups holding used spares", problems, summary)
    report.listing(listing)
    report.check("spare ties", *check_spare_ties(placed, netlist, used))
    report.check("used spare inputs", *check_used_inputs(placed, netlist, used))
    report.check("spare flops", *check_spare_flops(placed, netlist))
    report.check("used spare flops", *check_used_flops(base, base_netlist, placed, netlist, used))
    report.check("spare outputs", *check_spare_outputs(placed, netlist, used))
    report.check("spare placement status", *check_spare_status(placed))
    report.check("used spare places", *check_used_places(base, placed, used))

    # Every group that lends a cell to the ECO stops counting as complete, so the 15 um reach
    # is reported here and not held as a rule.
    problems, summary = check_spare_reach(placed, used)
    report.figure("distance to a complete spare group", problems[0] if problems else summary)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
