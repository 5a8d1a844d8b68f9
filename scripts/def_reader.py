"""Read the parts of a DEF and of LEF macros that the layout checks need."""
import re
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


class Component:
    def __init__(self, name, master, status, x, y, orient, halo):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo
        self.width = 0
        self.height = 0

    def box(self):
        if self.orient in ("R90", "R270", "MX90", "MY90"):
            return (self.x, self.y, self.x + self.height, self.y + self.width)
        return (self.x, self.y, self.x + self.width, self.y + self.height)


class Pin:
    def __init__(self, name, net, direction, use, layer, x, y):
        self.name = name
        self.use = use
        self.net = net
        self.direction = direction
        self.layer = layer
        self.x = x
        self.y = y


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) for v in die.groups())
        self.rows = [(site, int(x), int(y), int(count) * int(step))
                     for site, x, y, count, step in re.findall(
                         r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    def _read_components(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            name = plain(match.group(1))
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orient = "UNPLACED", 0, 0, "N"
            self.components[name] = Component(
                name, match.group(2), status, x, y, ORIENTATIONS.get(orient, orient),
                tuple(int(v) for v in halo.groups()) if halo else None)

    def _read_pins(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
            if not match:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            name = plain(match.group(1))
            self.pins[name] = Pin(name, plain(match.group(2)),
                                  direction.group(1) if direction else "",
                                  use.group(1) if use else "SIGNAL",
                                  layer.group(1) if layer else None,
                                  int(place.group(1)) if place else None,
                                  int(place.group(2)) if place else None)

    def _read_nets(self, section):
        for statement in re.split(r";\s*\n", section):
            match = re.match(r"\s*- (\S+)", statement)
            if not match:
                continue
            name = plain(match.group(1))
            head = statement.split("+", 1)[0]
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    def core(self, sizes):
        """Bounding box of the rows."""
        if not self.rows:
            raise ValueError(f"{self.path}: no rows")
        height = round(sizes[self.rows[0][0]][1] * self.dbu)
        return (min(r[1] for r in self.rows), min(r[2] for r in self.rows),
                max(r[1] + r[3] for r in self.rows), max(r[2] for r in self.rows) + height)

    def um(self, value):
        return value / self.dbu


def read_lef_sizes(paths):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def attach_sizes(design, sizes):
    missing = set()
    for component in design.components.values():
        if component.master not in sizes:
            missing.add(component.master)
            continue
        width, height = sizes[component.master]
        component.width = round(width * design.dbu)
        component.height = round(height * design.dbu)
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
