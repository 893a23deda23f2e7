import os
import re
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
KIT_TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
KIT_CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
KIT_SRAM_LEF = KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
KIT_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


class InputError(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input file {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # pin name to direction


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}  # site name to (width, height)
        self.routing_layers = []  # bottom to top

    def read(self, path):
        tokens = []
        for line in require(path).read_text().splitlines():
            line = line.split("#", 1)[0]
            tokens.extend(line.split())
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "LAYER" and position + 2 < len(tokens) and tokens[position + 2] == "TYPE":
                name = tokens[position + 1]
                end = self._find_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                    if name not in self.routing_layers:
                        self.routing_layers.append(name)
                position = end + 2
            elif word == "SITE" and position + 2 < len(tokens) and tokens[position + 2] != ";":
                name = tokens[position + 1]
                end = self._find_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if "SIZE" in body:
                    at = body.index("SIZE")
                    self.sites[name] = (float(body[at + 1]), float(body[at + 3]))
                position = end + 2
            elif word == "PROPERTYDEFINITIONS":
                position = self._find_end(tokens, position + 1, word) + 2
            elif word == "MACRO":
                position = self._read_macro(tokens, position + 1)
            else:
                position += 1

    @staticmethod
    def _find_end(tokens, start, name):
        for index in range(start, len(tokens) - 1):
            if tokens[index] == "END" and tokens[index + 1] == name:
                return index
        raise InputError(f"LEF object {name} has no END")

    def _read_macro(self, tokens, position):
        macro = Macro(tokens[position])
        end = self._find_end(tokens, position + 1, macro.name)
        index = position + 1
        while index < end:
            word = tokens[index]
            if word == "CLASS":
                words = []
                index += 1
                while tokens[index] != ";":
                    words.append(tokens[index])
                    index += 1
                macro.kind = " ".join(words)
            elif word == "SIZE":
                macro.width = float(tokens[index + 1])
                macro.height = float(tokens[index + 3])
                index += 4
            elif word == "PIN":
                pin = tokens[index + 1]
                pin_end = self._find_end(tokens, index + 2, pin)
                body = tokens[index + 2:pin_end]
                direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else "INPUT"
                use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
                if use not in ("POWER", "GROUND"):
                    macro.pins[unescape(pin)] = direction
                index = pin_end + 2
            elif word == "OBS":
                while tokens[index] != "END":
                    index += 1
                index += 1
            else:
                index += 1
        self.macros[macro.name] = macro
        return end + 2

    def direction(self, master, pin):
        macro = self.macros.get(master)
        if macro is None:
            raise InputError(f"no LEF macro for cell {master}")
        if pin not in macro.pins:
            raise InputError(f"LEF macro {master} has no pin {pin}")
        return macro.pins[pin]


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# LIBERTY

def liberty_registers(path):
    """Return (flops, scan flops, latches) by cell name."""
    text = require(path).read_text()
    flops, scan_flops, latches = set(), set(), set()
    for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = part.split(")", 1)[0].strip().strip('"')
        if re.search(r"\n\s*ff\s*\(", part):
            flops.add(name)
            if re.search(r"pin\s*\(\s*\"?SCD\"?\s*\)", part):
                scan_flops.add(name)
        elif re.search(r"\n\s*latch\s*\(", part):
            latches.add(name)
    return flops, scan_flops, latches


# DESIGN

class Design:
    """Instances, ports and nets of one flat level, from a DEF or a netlist."""

    def __init__(self):
        self.units = 1000.0
        self.die = None  # (x0, y0, x1, y1) in um
        self.rows = []  # (site, x, y, count_x, count_y, step_x, step_y)
        self.instances = {}  # name to dict(master, x, y, orient, status)
        self.ports = {}  # name to dict(net, direction, layer, x, y)
        self.nets = {}  # name to list of (instance or None, pin or port)
        self.wire_layers = set()

    def pin_net(self):
        found = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                found[(instance, pin)] = net
        return found


def _statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def read_def(path):
    design = Design()
    text = require(path).read_text()
    tokens = text.split()
    position = 0
    section = None
    section_tokens = []
    while position < len(tokens):
        word = tokens[position]
        if section is None:
            if word == "UNITS" and tokens[position + 1] == "DISTANCE":
                design.units = float(tokens[position + 3])
                position += 4
                continue
            if word == "DIEAREA":
                end = tokens.index(";", position)
                numbers = [float(t) for t in tokens[position + 1:end] if t not in "()"]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
                position = end + 1
                continue
            if word == "ROW":
                end = tokens.index(";", position)
                row = tokens[position:end]
                count_x = count_y = 1
                step_x = step_y = 0.0
                if "DO" in row:
                    at = row.index("DO")
                    count_x, count_y = int(row[at + 1]), int(row[at + 3])
                    if "STEP" in row:
                        step_x, step_y = float(row[at + 5]), float(row[at + 6])
                design.rows.append((row[2], float(row[3]), float(row[4]), count_x, count_y, step_x, step_y))
                position = end + 1
                continue
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[position + 2] == ";":
                section = word
                section_tokens = []
                position += 3
                continue
            position += 1
            continue
        if word == "END" and tokens[position + 1] == section:
            _read_section(design, section, section_tokens)
            section = None
            position += 2
            continue
        section_tokens.append(word)
        position += 1
    if design.die is None:
        raise InputError(f"{path} has no DIEAREA")
    scale = design.units
    design.die = tuple(value / scale for value in design.die)
    for instance in design.instances.values():
        if instance["x"] is not None:
            instance["x"] /= scale
            instance["y"] /= scale
    for port in design.ports.values():
        if port["x"] is not None:
            port["x"] /= scale
            port["y"] /= scale
    return design


def _read_section(design, section, tokens):
    if section == "SPECIALNETS":
        return
    for statement in _statements(tokens):
        if statement[0] != "-":
            continue
        name = unescape(statement[1])
        if section == "COMPONENTS":
            entry = {"master": statement[2], "x": None, "y": None, "orient": None, "status": "UNPLACED"}
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    entry.update(status=status, x=float(statement[at + 2]), y=float(statement[at + 3]),
                                 orient=statement[at + 5])
            design.instances[name] = entry
        elif section == "PINS":
            entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
            for index, token in enumerate(statement):
                if token == "NET":
                    entry["net"] = unescape(statement[index + 1])
                elif token == "DIRECTION":
                    entry["direction"] = statement[index + 1]
                elif token == "USE":
                    entry["use"] = statement[index + 1]
                elif token == "LAYER" and entry["layer"] is None:
                    entry["layer"] = statement[index + 1]
                elif token in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                    entry["x"] = float(statement[index + 2])
                    entry["y"] = float(statement[index + 3])
            design.ports[name] = entry
        elif section == "NETS":
            members = []
            index = 2
            while index < len(statement) and statement[index] != "+" and statement[index] != ";":
                if statement[index] == "(":
                    owner, pin = statement[index + 1], unescape(statement[index + 2])
                    members.append((None if owner == "PIN" else unescape(owner), pin))
                    index += 4
                else:
                    index += 1
            design.nets[name] = members
            for index, token in enumerate(statement):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(statement):
                    design.wire_layers.add(statement[index + 1])


# NETLIST

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def _netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    tokens = []
    for match in _TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise InputError(f"netlist syntax not understood near '{skipped.strip()[:40]}'")
        tokens.append(match.group(0))
        position = match.end()
    return tokens


def read_netlist(path):
    """A flat structural netlist of library cells, as synthesis writes it."""
    tokens = _netlist_tokens(require(path).read_text())
    design = Design()
    ranges = {}
    members = {}
    aliases = []
    modules = 0
    position = 0

    def name_at(index):
        token = tokens[index]
        return (token[1:] if token.startswith("\\") else token), index + 1

    def bits(index):
        """Parse one expression; return (list of bit names or constants, next index)."""
        token = tokens[index]
        if token == "{":
            found = []
            index += 1
            while tokens[index] != "}":
                part, index = bits(index)
                found.extend(part)
                if tokens[index] == ",":
                    index += 1
            return found, index + 1
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return ["constant"] * width, index + 1
        name, index = name_at(index)
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
                step = 1 if low >= high else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{name}[{high}]"], index + 3
        if name in ranges:
            high, low = ranges[name]
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path} holds more than one module; give a flat netlist")
            position = tokens.index(";", position) + 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            bus = None
            if declaration and declaration[0] == "[":
                bus = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for token in declaration:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                if bus:
                    ranges[name] = bus
                if word != "wire":
                    step = 1 if bus and bus[1] >= bus[0] else -1
                    names = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)] if bus else [name]
                    for bit in names:
                        design.ports[bit] = {"net": bit, "direction": word.upper(), "use": "SIGNAL", "layer": None,
                                             "x": None, "y": None}
                        members.setdefault(bit, []).append((None, bit))
            position = end + 1
        elif word == "assign":
            left, index = bits(position + 1)
            if tokens[index] != "=":
                raise InputError("assign without '=' in netlist")
            right, index = bits(index + 1)
            if len(left) != len(right):
                raise InputError(f"assign of {len(right)} bits to {len(left)} bits in netlist")
            aliases.extend(zip(left, right))
            position = index + 1
        elif word == "endmodule":
            position += 1
        else:
            master = word
            instance, index = name_at(position + 1)
            if tokens[index] != "(":
                raise InputError(f"instance {instance} of {master} not understood")
            index += 1
            design.instances[instance] = {"master": master, "x": None, "y": None, "orient": None, "status": "NETLIST"}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise InputError(f"instance {instance} uses ordered connections")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                connected, index = bits(index)
                # A bus pin of a macro takes its bits from the highest index down to 0.
                names = [pin] if len(connected) == 1 else [f"{pin}[{bit}]" for bit in range(len(connected) - 1, -1, -1)]
                for name, net in zip(names, connected):
                    if net != "constant":
                        members.setdefault(net, []).append((instance, name))
                index += 1
            position = tokens.index(";", index) + 1

    # Nets joined by assign statements become one net.
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        if "constant" in (left, right):
            continue
        parent[root(left)] = root(right)
    for net, pins in members.items():
        design.nets.setdefault(root(net), []).extend(pins)
    return design
