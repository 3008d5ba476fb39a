# Spare cell pool check

import argparse
import math
import re
import sys
import time
import traceback
from pathlib import Path

LVT_SUFFIX = "_ASAP7_75t_L"
TIE_MASTER = "TIELOx1" + LVT_SUFFIX
TIE_PIN = "L"
SPARE_NAME = re.compile(r"^spare_(.+)_([A-Za-z0-9]+)_([0-9]+)$")
BAND_ANCHOR = re.compile(r"^(south|north):([0-9]+)$")
ANCHOR_ITEM = re.compile(r"^(cells|pins):(.*)$")
FIELD_ANCHOR = re.compile(r"^field:([0-9]+(?:\.[0-9]+)?)$")
ANCHOR_PIN = re.compile(r"^(.*)/([^/]*)$")
DRIVE = re.compile(r"x[0-9]+[a-z]*$")
BAND_REGISTER = re.compile(r"^SDFH")
PLAN_CELL = re.compile(r"^([A-Za-z0-9]+):([0-9]+)$")
TCL_SET = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE_CELL = re.compile(r"^TIE(LO|HI)x1_")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_BUFFER = re.compile(r"^BUF")
CHAIN_STAGE = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_PINS = ("CLK", "SE", "SI")
ROTATED = ("E", "W", "FE", "FW")
REQUIRED_SECTIONS = ("UNITS", "ROW", "COMPONENTS", "PINS", "NETS", "END DESIGN")
DISTANCE_MARGIN = 10.0
CHAIN_SPREAD = 4
BAND_REGISTERS_LEAST = 20
SHOWN_PER_REASON = 20


class Stop(Exception):
    def __init__(self, reason, detail):
        super().__init__(detail)
        self.reason = reason
        self.detail = detail


class Report:
    def __init__(self, log_path):
        self.log = None
        self.failures = {}
        if log_path:
            Path(log_path).parent.mkdir(parents=True, exist_ok=True)
            self.log = open(log_path, "w")

    def say(self, text):
        line = f"spare_check: {text}"
        print(line, flush=True)
        if self.log:
            self.log.write(line + "\n")
            self.log.flush()

    def fail(self, reason, detail):
        count = self.failures.get(reason, 0)
        self.failures[reason] = count + 1
        if count < SHOWN_PER_REASON:
            self.say(f"fail  {detail}")
        elif count == SHOWN_PER_REASON:
            self.say(f"fail  further failures of the kind '{reason}' not shown")

    def verdict(self):
        if not self.failures:
            self.say("PASS")
            return 0
        reasons = "; ".join(f"{reason} ({count})" for reason, count in self.failures.items())
        self.say(f"FAIL, {reasons}")
        return 1


def require_file(path):
    if not Path(path).is_file():
        raise Stop("missing file", f"no file {path}")


# A register copy that repair made: the register's cell name, then a number
REPAIR_COPY = re.compile(r"\$_[A-Z0-9_]*[A-Z0-9]__\d+$")

# Round halves away from zero as Tcl does, so that the band anchors match the flow's to the unit
def tcl_round(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Read the settings

def read_tcl_settings(path):
    require_file(path)
    settings = {}
    with open(path) as source:
        for line in source:
            match = TCL_SET.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"").split()
    return settings


def setting_number(settings, path, name):
    if name not in settings or len(settings[name]) != 1:
        raise Stop("missing setting", f"no setting {name} in {path}")
    try:
        return float(settings[name][0])
    except ValueError:
        raise Stop("missing setting", f"setting {name} in {path} is not a number: {settings[name][0]}")


class ScanSettings:
    def __init__(self, path):
        settings = read_tcl_settings(path)
        self.chains = int(setting_number(settings, path, "scan_chains"))
        clocks = settings.get("scan_clocks", [])
        self.ring_chain = None
        self.ring_clock = None
        if "ring_chain" in settings:
            self.ring_chain = int(setting_number(settings, path, "ring_chain"))
            self.ring_clock = settings.get("ring_clock", [None])[0]
            if self.ring_clock is None:
                raise Stop("missing setting", f"{path} sets ring_chain but no ring_clock")
        others = [clock for clock in clocks if clock != self.ring_clock]
        if len(others) != 1:
            raise Stop("missing setting", f"{path} names {len(others)} clocks for the chains other than the ring chain, not 1")
        self.main_clock = others[0]

    def clock_of(self, chain):
        return self.ring_clock if chain == self.ring_chain else self.main_clock


# Read the plan

class Cluster:
    def __init__(self, name, anchor, clock, counts, band=None, group=0, groups=0):
        self.name = name
        self.anchor = anchor
        self.clock = clock
        self.counts = counts
        self.band = band
        self.group = group
        self.groups = groups
        self.items = []
        self.center = None
        self.anchor_points = 0
        # a field's groups: the template's pitch, and each group's box of the field
        self.field = None
        self.field_of = None
        self.box = None


def anchor_item(item):
    match = ANCHOR_ITEM.match(item)
    if not match:
        raise ValueError(f"'{item}' is neither cells:NAME nor pins:NAME/PIN")
    if match.group(1) == "cells":
        return ("cells", item, re.compile(match.group(2)), None)
    pin = ANCHOR_PIN.match(match.group(2))
    if not pin:
        raise ValueError(f"'{item}' names no pin")
    return ("pins", item, re.compile(pin.group(1)), re.compile(pin.group(2)))


def read_plan(path, report):
    require_file(path)
    clusters = []
    errors = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text.strip():
                continue
            fields = text.split("\t")
            if len(fields) != 5:
                report.fail("unparsed plan line", f"{path}:{number} has {len(fields)} tab-separated fields, not 5")
                errors += 1
                continue
            name, anchor, _region, clock, cells = fields
            counts = {}
            for item in cells.split():
                match = PLAN_CELL.match(item)
                if not match or match.group(1) in counts:
                    report.fail("unparsed plan line", f"{path}:{number} cannot read cell count '{item}' of cluster {name}")
                    errors += 1
                    continue
                counts[match.group(1)] = int(match.group(2))
            if not counts or not re.fullmatch(r"[A-Za-z0-9_]+", name) or not clock:
                report.fail("unparsed plan line", f"{path}:{number} has no cluster name, clock or cells")
                errors += 1
                continue
            band = BAND_ANCHOR.match(anchor)
            if band:
                groups = int(band.group(2))
                for group in range(1, groups + 1):
                    clusters.append(Cluster(f"{name}_{group}", anchor, clock, counts, band.group(1), group, groups))
                continue
            cluster = Cluster(name, anchor, clock, counts)
            items = anchor.split(" ")
            field = FIELD_ANCHOR.match(items[0])
            if field:
                cluster.field = float(field.group(1))
                items = items[1:]
            try:
                if not items:
                    raise ValueError("no cells or pins")
                cluster.items = [anchor_item(item) for item in items]
            except (ValueError, re.error) as error:
                report.fail("unparsed plan line", f"{path}:{number} cannot read the anchor of cluster {name}: {error}")
                errors += 1
                continue
            clusters.append(cluster)
    names = [cluster.name for cluster in clusters]
    for name in sorted(set(name for name in names if names.count(name) > 1)):
        report.fail("unparsed plan line", f"{path} names cluster {name} more than once")
        errors += 1
    if errors:
        raise Stop(None, f"{errors} plan entries of {path} not read, so the check stops")
    if not clusters:
        raise Stop("unparsed plan line", f"{path} plans no cluster")
    return clusters


# Read the cell library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.shapes = {}
        self.polygons = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths, report):
    masters = {}
    sites = {}
    for path in paths:
        require_file(path)
        macro = None
        site = None
        pin = None
        direction = None
        use = None
        definitions = False
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # Skip property definitions, whose lines also begin with MACRO
                if definitions or key == "PROPERTYDEFINITIONS":
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = Master(words[1])
                    elif key == "SITE" and len(words) == 2:
                        site = [words[1], None]
                    continue
                if site is not None:
                    if key == "SIZE" and len(words) >= 4:
                        site[1] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site[0]]:
                        if site[1]:
                            sites[site[0]] = site[1]
                        site = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        direction = words[1]
                    elif key == "USE":
                        use = words[1]
                    elif key == "RECT":
                        numbers = [float(word) for word in words[-5:-1]]
                        macro.shapes.setdefault(pin, []).append(numbers)
                    elif key == "POLYGON":
                        macro.polygons.add(pin)
                    elif key == "END" and words[1:2] == [pin]:
                        if use not in ("POWER", "GROUND"):
                            macro.pins[pin] = direction
                        pin = None
                    continue
                if key == "CLASS":
                    macro.kind = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "ORIGIN" and len(words) >= 3:
                    macro.origin = (float(words[1]), float(words[2]))
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    direction = None
                    use = "SIGNAL"
                elif key == "END" and words[1:2] == [macro.name]:
                    masters[macro.name] = macro
                    macro = None
        if macro is not None or site is not None:
            raise Stop("unreadable cell library", f"{path} ends inside a MACRO or SITE")
    report.say(f"read {len(masters)} cells and {len(sites)} sites from {len(paths)} library files")
    return masters, sites


# Read the layout

class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.groups = {}
        self.pin_nets = {}
        self.declared = {}
        self.sections = set()
        self.driver_cache = {}
        self.masters = {}

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def net_of(self, inst, pin):
        return self.pin_nets.get(inst, {}).get(pin)

    def drivers(self, net):
        if net not in self.driver_cache:
            found = []
            for inst, pin in self.nets.get(net, ()):
                if inst == "PIN":
                    if self.pins.get(pin, (None, None))[1] == "INPUT":
                        found.append((inst, pin))
                elif self.master(inst).pins.get(pin) == "OUTPUT":
                    found.append((inst, pin))
            self.driver_cache[net] = found
        return self.driver_cache[net]

    def loads(self, net, source):
        return [connection for connection in self.nets.get(net, ()) if connection != source]


def parse_component(text, design, path):
    words = text.split()
    if len(words) < 3:
        raise Stop("unreadable DEF", f"{path}: cannot read component '{text[:120]}'")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            break
    design.components[name] = (master, place)


def parse_group(text, design, path):
    words = text.rstrip(";").split()
    members = []
    for word in words[2:]:
        if word == "+":
            break
        if "*" in word or "%" in word:
            raise Stop("unreadable DEF", f"{path}: group {words[1]} names its members by a pattern, {word}")
        members.append(word)
    design.groups[words[1]] = members


def parse_pin(text, design):
    words = text.split()
    net = None
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "NET":
            net = words[index + 1]
        elif word == "DIRECTION":
            direction = words[index + 1]
    design.pins[words[1]] = (net, direction)


def read_def(path, report):
    require_file(path)
    size = Path(path).stat().st_size / 1e6
    report.say(f"reading {path} ({size:.1f} MB)")
    start = time.time()
    design = Design()
    section = None
    pending = []
    net = None
    connections = None
    collecting = False
    with open(path) as source:
        for line in source:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS" and len(words) >= 4:
                    design.dbu = int(words[3])
                    design.sections.add("UNITS")
                elif key == "ROW" and len(words) >= 12:
                    design.rows.append((words[2], int(words[3]), int(words[4]), words[5],
                                        int(words[7]), int(words[9]), int(words[11])))
                    design.sections.add("ROW")
                elif key in ("COMPONENTS", "PINS", "NETS", "GROUPS"):
                    section = key
                    design.declared[key] = int(words[1])
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    design.sections.add("END DESIGN")
                continue

            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if section == "NETS" and net is not None:
                    design.nets[net] = connections
                design.sections.add(section)
                section = None
                continue

            # Keep a net's connections, which end where its first option begins. The routing
            # that follows may run over thousands of lines and is skipped.
            if section == "NETS":
                if stripped.startswith("- "):
                    if net is not None:
                        design.nets[net] = connections
                    parts = stripped.split(None, 2)
                    net = parts[1]
                    connections = []
                    collecting = True
                    stripped = parts[2] if len(parts) > 2 else ""
                elif not collecting:
                    continue
                plus = stripped.find("+")
                if plus >= 0:
                    stripped = stripped[:plus]
                    collecting = False
                if ";" in stripped:
                    stripped = stripped[:stripped.index(";")]
                    collecting = False
                connections.extend(CONNECTION.findall(stripped))
                continue

            # Join the lines of each component and pin up to its semicolon
            if stripped.startswith("- ") and pending:
                raise Stop("unreadable DEF", f"{path}: a {section} statement does not end: {' '.join(pending)[:120]}")
            pending.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(pending)
                pending = []
                if section == "COMPONENTS":
                    parse_component(text, design, path)
                elif section == "PINS":
                    parse_pin(text, design)
                else:
                    parse_group(text, design, path)

    # Check the sections and their counts
    for name in REQUIRED_SECTIONS:
        if name not in design.sections:
            raise Stop("DEF section missing", f"{path} has no {name} section, or it does not end")
    counted = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "NETS": len(design.nets),
               "GROUPS": len(design.groups)}
    for name, count in counted.items():
        if name in design.declared and count != design.declared[name]:
            raise Stop("unreadable DEF", f"{path} declares {design.declared[name]} {name} and holds {count}")

    # Index the pins of each cell
    for name, connections in design.nets.items():
        for inst, pin in connections:
            if inst not in ("PIN", "*"):
                if inst not in design.components:
                    raise Stop("unreadable DEF", f"net {name} connects {inst}, which is no component")
                design.pin_nets.setdefault(inst, {})[pin] = name
    report.say(f"read {len(design.components)} components, {len(design.pins)} pins and {len(design.nets)} nets "
               f"in {time.time() - start:.1f} s")
    return design


def attach_library(design, masters, sites):
    design.masters = masters
    unknown = sorted({master for master, _place in design.components.values() if master not in masters})
    if unknown:
        raise Stop("cell not in the library", f"{len(unknown)} cells of the layout are in no library file: "
                   f"{', '.join(unknown[:5])}")
    for site, *_rest in design.rows:
        if site not in sites:
            raise Stop("cell not in the library", f"row site {site} is in no library file")


# Find the anchors

def core_area(design, sites):
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x in design.rows:
        width, height = (tcl_round(value * design.dbu) for value in sites[site])
        if orient in ROTATED:
            width, height = height, width
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        boxes.append((x, y, x + span_x, y + height * max(1, count_y)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macro_boxes(design):
    boxes = []
    for name, (master_name, place) in design.components.items():
        master = design.masters[master_name]
        if master.kind != "BLOCK":
            continue
        if place is None:
            raise Stop("macro not placed", f"macro {name} has no place")
        x, y, orient = place
        width = tcl_round(master.width * design.dbu)
        height = tcl_round(master.height * design.dbu)
        if orient in ROTATED:
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def place_point(x, y, orient, width, height, px, py):
    turns = {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px), "E": (x + py, y + width - px),
        "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
    }
    return turns[orient]


# Average the centers of a pin's shapes, truncated as the database does
def pin_place(design, inst, pin):
    master = design.master(inst)
    x, y, orient = design.components[inst][1]
    if pin in master.polygons or master.origin != (0.0, 0.0):
        raise Stop("unreadable cell library", f"pin {pin} of {master.name} has a polygon or the cell an origin, "
                   "which the anchor cannot place")
    dbu = design.dbu
    width = tcl_round(master.width * dbu)
    height = tcl_round(master.height * dbu)
    total_x = 0
    total_y = 0
    count = 0
    for shape in master.shapes.get(pin, []):
        corners = [place_point(x, y, orient, width, height, tcl_round(shape[i] * dbu), tcl_round(shape[i + 1] * dbu))
                   for i in (0, 2)]
        total_x += corners[0][0] + corners[1][0]
        total_y += corners[0][1] + corners[1][1]
        count += 2
    if not count:
        return None
    return int(total_x / count), int(total_y / count)


# Take the band's registers outside groups whose clock runs free from the cluster's clock
# port. The flow took those on the port net itself, before the tree, and a trace through
# the tree's buffers finds the same registers after it.
def band_registers(design, band, clock, row_low, row_high):
    grouped = {member for members in design.groups.values() for member in members}
    roots = {}
    xs = []
    for name, (master, place) in design.components.items():
        if place is None or name in grouped or name.startswith("spare_") or not BAND_REGISTER.match(master):
            continue
        if not ((band == "south" and place[1] < row_low) or (band == "north" and place[1] > row_high)):
            continue
        net = design.net_of(name, "CLK")
        if net not in roots:
            port, _cells, problem = trace_to_port(design, net)
            roots[net] = None if problem else port
        if roots[net] == clock:
            xs.append(place[0])
    return sorted(xs)


def find_anchors(design, sites, clusters, spare_settings, report):
    core = core_area(design, sites)
    dbu = design.dbu
    report.say(f"core area ({core[0] / dbu:.2f} {core[1] / dbu:.2f}) ({core[2] / dbu:.2f} {core[3] / dbu:.2f}) um")

    # Space the band groups over the band's registers, outside groups
    banded = [cluster for cluster in clusters if cluster.band]
    if banded:
        if "GROUPS" not in design.sections:
            raise Stop("DEF section missing", "the plan has band clusters and the layout no GROUPS section")
        macros = macro_boxes(design)
        if not macros:
            raise Stop("no macro row", "the plan has band clusters and the layout has no macro")
        row_low = min(box[1] for box in macros)
        row_high = max(box[3] for box in macros)
        keepout = tcl_round(spare_settings["spare_macro_keepout"] * dbu)
        share = spare_settings["spare_band_share"]
        report.say(f"macro row from {row_low / dbu:.2f} to {row_high / dbu:.2f} um over {len(macros)} macros")
        spans = {}
        for band, clock in sorted({(cluster.band, cluster.clock) for cluster in banded}):
            xs = band_registers(design, band, clock, row_low, row_high)
            if len(xs) < BAND_REGISTERS_LEAST:
                report.fail("cluster without anchor registers", f"the {band} band has {len(xs)} registers "
                            f"of {clock}, fewer than {BAND_REGISTERS_LEAST}")
                continue
            spans[band, clock] = (xs[tcl_round(len(xs) * share)], xs[tcl_round(len(xs) * (1.0 - share)) - 1], len(xs))
            report.say(f"{band} band: {len(xs)} registers of {clock}, groups from "
                       f"{spans[band, clock][0] / dbu:.2f} to {spans[band, clock][1] / dbu:.2f} um")
        for cluster in banded:
            if (cluster.band, cluster.clock) not in spans:
                continue
            x0, x1, cluster.anchor_points = spans[cluster.band, cluster.clock]
            if cluster.band == "south":
                y = (core[1] + row_low - keepout) // 2
            else:
                y = (row_high + keepout + core[3]) // 2
            x = x0 + (x1 - x0) * (cluster.group - 1) // max(1, cluster.groups - 1)
            cluster.center = (x, y)

    # Take the median place of the anchor cells and pins, the upper one of an even count as
    # the flow does. Spares and the copies of registers that repair makes (a number after
    # the cell kind, as in f_status_q[3]$_DFF_P__8163) are left out, since the flow placed
    # the pool before they existed.
    placed = [(name, name.replace("\\", ""), place) for name, (_master, place) in design.components.items()
              if place is not None and not name.startswith("spare_") and not REPAIR_COPY.search(name)]
    for cluster in clusters:
        if cluster.band:
            continue
        xs = []
        ys = []
        complete = True
        for kind, item, cell_pattern, pin_pattern in cluster.items:
            matched = 0
            for name, plain, place in placed:
                if not cell_pattern.search(plain):
                    continue
                if kind == "cells":
                    xs.append(place[0])
                    ys.append(place[1])
                    matched += 1
                    continue
                for pin in design.master(name).shapes:
                    if pin_pattern.search(pin):
                        point = pin_place(design, name, pin)
                        if point:
                            xs.append(point[0])
                            ys.append(point[1])
                            matched += 1
            if not matched:
                report.fail("cluster without anchor registers",
                            f"cluster {cluster.name}: anchor item {item} matches nothing")
                complete = False
        cluster.anchor_points = len(xs)
        if complete and cluster.field_of:
            xs.sort()
            ys.sort()
            share = spare_settings["spare_field_share"]
            low = tcl_round((len(xs) - 1) * share)
            high = tcl_round((len(xs) - 1) * (1.0 - share))
            cluster.box = (xs[low], ys[low], xs[high], ys[high])
            cluster.center = ((xs[low] + xs[high]) // 2, (ys[low] + ys[high]) // 2)
        elif complete:
            cluster.center = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])


# Count the spares

# Take a spare flop of another drive as its kind, since repair may size it for its scan hop
def another_drive(design, kind, master):
    if not master.endswith(LVT_SUFFIX) or "SI" not in design.masters[master].pins:
        return False
    return DRIVE.sub("", master[:-len(LVT_SUFFIX)]) == DRIVE.sub("", kind)


def collect_spares(design, clusters, report):
    # Sort the pool's cells by name
    by_name = {cluster.name: cluster for cluster in clusters}
    spares = {}
    ties = {}
    resized = {}
    for name, (master, place) in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        cluster = by_name.get(match.group(1)) if match else None
        if cluster is None:
            report.fail("extra spare", f"{name} ({master}) belongs to no planned cluster")
            continue
        kind, number = match.group(2), int(match.group(3))
        if place is None:
            report.fail("spare not placed", f"{name} has no place")
        if kind == "tie":
            ties[name] = cluster
            if master != TIE_MASTER:
                report.fail("spare tie cell not as planned", f"{name} is a {master}, not {TIE_MASTER}")
            elif design.net_of(name, TIE_PIN) != f"{name}_low":
                report.fail("spare tie cell not as planned",
                            f"{name} pin {TIE_PIN} is on net {design.net_of(name, TIE_PIN)}, not {name}_low")
            continue
        if number < 1 or number > cluster.counts.get(kind, 0):
            report.fail("extra spare", f"{name} ({master}) is beyond the plan's {cluster.counts.get(kind, 0)} "
                        f"{kind} of cluster {cluster.name}")
            continue
        if master != kind + LVT_SUFFIX:
            if another_drive(design, kind, master):
                resized[master] = resized.get(master, 0) + 1
            else:
                report.fail("spare of the wrong cell", f"{name} is a {master}, not {kind}{LVT_SUFFIX}")
        spares[name] = (cluster, kind)
    for master, count in sorted(resized.items()):
        report.say(f"{count} spare flops resized to {master}, counted as their kind")

    # Look for each planned spare
    for cluster in clusters:
        for kind, count in cluster.counts.items():
            if kind + LVT_SUFFIX not in design.masters:
                report.fail("planned cell not in the library", f"cluster {cluster.name} plans {kind}, "
                            f"and the library has no {kind}{LVT_SUFFIX}")
            for number in range(1, count + 1):
                name = f"spare_{cluster.name}_{kind}_{number}"
                if name not in spares:
                    report.fail("spare missing", f"{name} is planned and not in the layout")
    return spares, ties


def check_places(design, clusters, spares, ties, radius, report):
    limit = radius + DISTANCE_MARGIN
    members = {}
    for name, (cluster, _kind) in spares.items():
        members.setdefault(cluster.name, []).append(name)
    for name, cluster in ties.items():
        members.setdefault(cluster.name, []).append(name)
    dbu = design.dbu
    report.say(f"distance of each cluster's cells from its anchor, limit {limit:.1f} um")
    report.say(f"  {'cluster':<18} {'anchor x':>9} {'anchor y':>9} {'anchors':>9} {'cells':>6} {'farthest':>9}  cell")
    for cluster in clusters:
        names = [name for name in members.get(cluster.name, []) if design.components[name][1] is not None]
        if cluster.center is None:
            report.say(f"  {cluster.name:<18} {'-':>9} {'-':>9} {cluster.anchor_points:>9} {len(names):>6} {'-':>9}")
            continue
        cx, cy = cluster.center
        farthest = (0.0, "-")
        for name in names:
            x, y, _orient = design.components[name][1]
            if cluster.box:
                # a field's group counts from the nearest point of the field's box
                bx = min(max(x, cluster.box[0]), cluster.box[2])
                by = min(max(y, cluster.box[1]), cluster.box[3])
                distance = math.hypot(x - bx, y - by) / dbu
            else:
                distance = math.hypot(x - cx, y - cy) / dbu
            farthest = max(farthest, (distance, name))
            if distance > limit:
                report.fail("spare too far from its anchor",
                            f"{name} at ({x / dbu:.2f} {y / dbu:.2f}) is {distance:.1f} um from the anchor of "
                            f"cluster {cluster.name}, more than {limit:.1f} um")
        report.say(f"  {cluster.name:<18} {cx / dbu:>9.2f} {cy / dbu:>9.2f} {cluster.anchor_points:>9} {len(names):>6} "
                   f"{farthest[0]:>9.1f}  {farthest[1]}")


# Trace clocks and chains

def trace_to_port(design, net):
    cells = []
    seen = set()
    while True:
        if net is None:
            return None, cells, "an unconnected pin"
        if net in seen:
            return None, cells, f"a loop at net {net}"
        seen.add(net)
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return None, cells, f"net {net} with {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, cells, None
        master = design.master(inst)
        if CLOCK_GATE.match(master.name):
            return None, cells, f"clock gate {inst} ({master.name})"
        inputs = master.inputs()
        if len(inputs) != 1:
            return None, cells, f"{inst} ({master.name}), a cell of {len(inputs)} inputs"
        cells.append(inst)
        net = design.net_of(inst, inputs[0])


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.flops = []
        self.stages = []
        self.start = None
        self.problem = None


def trace_chain(design, index, clock):
    chain = Chain(index, clock)
    output = f"scan_out[{index}]"
    if design.pins.get(output, (None, None))[1] != "OUTPUT":
        chain.problem = f"no output port {output}"
        return chain
    net = design.pins[output][0]
    drivers = design.drivers(net) if net else []
    if len(drivers) != 1 or drivers[0][0] == "PIN" or not OUTPUT_BUFFER.match(design.master(drivers[0][0]).name):
        chain.problem = f"{output} is not driven by a buffer alone"
        return chain
    buffer = drivers[0][0]
    chain.stages.append(buffer)
    net = design.net_of(buffer, design.master(buffer).inputs()[0])
    # Walk back to the scan input. Once hold repair has run, buffers and inverters sit
    # between a flop and the next scan input, so the walk passes them as the scan shift check does.
    seen = set()
    while True:
        if net is None:
            chain.problem = "an unconnected scan input"
            break
        if net in seen:
            chain.problem = f"a loop at net {net}"
            break
        seen.add(net)
        drivers = design.drivers(net)
        if len(drivers) != 1:
            chain.problem = f"net {net} with {len(drivers)} drivers"
            break
        inst, pin = drivers[0]
        if inst == "PIN":
            chain.start = pin
            break
        master = design.master(inst)
        if "SI" in master.pins:
            chain.flops.append(inst)
            net = design.net_of(inst, "SI")
        elif CHAIN_STAGE.match(master.name) and len(master.inputs()) == 1:
            chain.stages.append(inst)
            net = design.net_of(inst, master.inputs()[0])
        else:
            chain.problem = f"{inst} ({master.name}), neither a flop nor a buffer"
            break
    if chain.problem is None and chain.start != f"scan_in[{index}]":
        chain.problem = f"port {chain.start} instead of scan_in[{index}]"
    chain.flops.reverse()
    return chain


def trace_chains(design, scan, report):
    report.say(f"tracing {scan.chains} scan chains back from their scan outputs")
    chains = [trace_chain(design, index, scan.clock_of(index)) for index in range(scan.chains)]
    for chain in chains:
        if chain.problem:
            report.fail("chain does not reach its ports",
                        f"chain {chain.index} runs from scan_out[{chain.index}] back to {chain.problem}, "
                        f"after {len(chain.flops)} flops")
        elif chain.flops and chain.flops[-1].startswith("spare_"):
            report.fail("chain ends on a spare flop", f"chain {chain.index} ends on {chain.flops[-1]}")
    return chains


def report_chains(chains, scan, report):
    report.say(f"  {'chain':>5} {'clock':<10} {'flops':>6} {'spares':>6} {'buffers':>7}  from")
    for chain in chains:
        spares = sum(1 for flop in chain.flops if flop.startswith("spare_"))
        start = chain.start if chain.problem is None else f"broken: {chain.problem}"
        report.say(f"  {chain.index:>5} {chain.clock:<10} {len(chain.flops):>6} {spares:>6} {len(chain.stages):>7}  {start}")
    main = [chain for chain in chains if chain.clock == scan.main_clock]
    if main:
        lengths = [len(chain.flops) for chain in main]
        spread = max(lengths) - min(lengths)
        report.say(f"chains of {scan.main_clock} hold {min(lengths)} to {max(lengths)} flops")
        if spread > CHAIN_SPREAD:
            report.fail("chain lengths apart", f"chains of {scan.main_clock} differ by {spread} flops, "
                        f"more than {CHAIN_SPREAD}")


# Check the spare pins

def tied(design, net):
    drivers = design.drivers(net)
    return len(drivers) == 1 and drivers[0][0] != "PIN" and TIE_CELL.match(design.master(drivers[0][0]).name)


def check_spare(design, name, chain_stages, revision, report):
    master = design.master(name)
    uses = []
    loose = []

    # Sort the data inputs into tied and used
    for pin in master.inputs():
        if pin in SCAN_PINS:
            continue
        net = design.net_of(name, pin)
        if net is None:
            loose.append(f"input {pin} is unconnected")
        elif not tied(design, net):
            drivers = design.drivers(net)
            source = " ".join(f"{inst}/{pin_name}" for inst, pin_name in drivers) or "nothing"
            uses.append(f"input {pin} is on net {net}, driven by {source}")

    # Look for output loads beside the chain
    for pin in master.outputs():
        net = design.net_of(name, pin)
        if net is None:
            continue
        loads = design.loads(net, (name, pin))
        others = [f"{inst}/{load}" for inst, load in loads if not (load == "SI" or inst in chain_stages)]
        if others:
            uses.append(f"output {pin} on net {net} drives {', '.join(others[:3])}")
        elif "SI" not in master.pins:
            loose.append(f"output {pin} is on net {net}")

    # Judge the spare by its revision
    if uses:
        if revision == "base":
            report.fail("spare used in the base revision", f"{name}: {'; '.join(uses)}")
        else:
            report.say(f"used  {name}: {'; '.join(uses)}")
        return True
    for problem in loose:
        reason = "free spare output not open" if problem.startswith("output") else "free spare input not tied"
        report.fail(reason, f"{name}: {problem}")
    return False


def check_flop(design, name, cluster, membership, scan, report):
    # Trace the clock and scan enable to their ports
    clock_port, cells, problem = trace_to_port(design, design.net_of(name, "CLK"))
    if problem and problem.startswith("clock gate"):
        report.fail("spare flop clock gated", f"{name} pin CLK reaches {problem}")
    elif problem or clock_port != cluster.clock:
        report.fail("spare flop clock not from its port",
                    f"{name} pin CLK reaches {problem or 'port ' + clock_port}, not port {cluster.clock}")

    enable_port, _cells, problem = trace_to_port(design, design.net_of(name, "SE"))
    if problem or enable_port != "scan_en":
        report.fail("spare flop scan enable not from scan_en",
                    f"{name} pin SE reaches {problem or 'port ' + enable_port}, not port scan_en")

    # Find the flop on one chain of its clock
    chains = membership.get(name, [])
    if not chains:
        report.fail("spare flop off its chain", f"{name} is on no chain from a scan input to a scan output")
    elif len(chains) > 1:
        report.fail("spare flop on several chains", f"{name} is on chains {', '.join(map(str, chains))}")
    elif scan.clock_of(chains[0]) != cluster.clock:
        report.fail("spare flop on the chain of another clock",
                    f"{name} of clock {cluster.clock} is on chain {chains[0]} of {scan.clock_of(chains[0])}")
    return len(cells)


def check_connections(design, spares, chains, scan, revision, report):
    # Mark the members of each chain
    membership = {}
    chain_stages = set()
    for chain in chains:
        chain_stages.update(chain.stages)
        for flop in chain.flops:
            membership.setdefault(flop, []).append(chain.index)

    report.say(f"checking the inputs, outputs, clocks and scan pins of {len(spares)} spares, revision {revision}")
    used = {}
    depths = []
    for name, (cluster, kind) in sorted(spares.items()):
        if check_spare(design, name, chain_stages, revision, report):
            used[(cluster.name, kind)] = used.get((cluster.name, kind), 0) + 1
        if "SI" in design.master(name).pins:
            depths.append(check_flop(design, name, cluster, membership, scan, report))
    if depths:
        report.say(f"{len(depths)} spare flops, {min(depths)} to {max(depths)} buffers or inverters "
                   f"between each and its clock port")
    return used


def print_census(clusters, spares, used, report):
    found = {}
    for cluster, kind in spares.values():
        found[(cluster.name, kind)] = found.get((cluster.name, kind), 0) + 1
    report.say(f"  {'cluster':<18} {'kind':<10} {'planned':>7} {'found':>6} {'used':>5} {'free':>5}")
    totals = [0, 0, 0, 0]
    for cluster in clusters:
        for kind, planned in cluster.counts.items():
            count = found.get((cluster.name, kind), 0)
            taken = used.get((cluster.name, kind), 0)
            row = [planned, count, taken, count - taken]
            totals = [total + value for total, value in zip(totals, row)]
            report.say(f"  {cluster.name:<18} {kind:<10} {row[0]:>7} {row[1]:>6} {row[2]:>5} {row[3]:>5}")
    report.say(f"  {'all':<18} {'':<10} {totals[0]:>7} {totals[1]:>6} {totals[2]:>5} {totals[3]:>5}")


def run(args, report):
    report.say(f"checking the spare cell pool of {args.layout}, revision {args.revision}")

    # Read the plan and settings
    clusters = read_plan(args.plan, report)
    spare_settings = {}
    raw = read_tcl_settings(args.settings)
    names = ["spare_radius", "spare_macro_keepout"]
    if any(cluster.band for cluster in clusters):
        names.append("spare_band_share")
    if any(cluster.field is not None for cluster in clusters):
        names.append("spare_field_share")
    for name in names:
        spare_settings[name] = setting_number(raw, args.settings, name)
    scan = ScanSettings(args.scan_settings)
    planned = sum(sum(cluster.counts.values()) for cluster in clusters)
    fields = " (a field counted as one group)" if any(cluster.field is not None for cluster in clusters) else ""
    report.say(f"plan {args.plan}: {len(clusters)} clusters, {planned} spares{fields}, "
               f"radius {spare_settings['spare_radius']:.1f} um")

    # Read the library and layout
    masters, sites = read_lefs(args.lef, report)
    design = read_def(args.layout, report)
    attach_library(design, masters, sites)
    for cluster in clusters:
        if design.pins.get(cluster.clock, (None, None))[1] != "INPUT":
            report.fail("planned clock not a port", f"cluster {cluster.name} plans clock {cluster.clock}, "
                        "which is no input port")

    # A field plans a group at each point of a grid over its anchors' box, outside the macros.
    # The groups are taken as the layout numbers them, 1 to the highest, and each must hold
    # the field's cells within the radius of that box; the grid itself is not drawn again.
    expanded = []
    for cluster in clusters:
        if cluster.field is None:
            expanded.append(cluster)
            continue
        group_name = re.compile(rf"^{re.escape(cluster.name)}_([0-9]+)$")
        numbers = set()
        for name in design.components:
            match = SPARE_NAME.match(name)
            group = group_name.match(match.group(1)) if match else None
            if group:
                numbers.add(int(group.group(1)))
        if not numbers:
            report.fail("spare missing", f"field {cluster.name} has no group in the layout")
            continue
        report.say(f"field {cluster.name}: groups 1 to {max(numbers)} in the layout")
        for number in range(1, max(numbers) + 1):
            group = Cluster(f"{cluster.name}_{number}", cluster.anchor, cluster.clock, cluster.counts)
            group.items = cluster.items
            group.field_of = cluster.name
            expanded.append(group)
    clusters[:] = expanded
    if any(cluster.field_of for cluster in clusters):
        planned = sum(sum(cluster.counts.values()) for cluster in clusters)
        report.say(f"with the fields' groups: {len(clusters)} clusters, {planned} spares")

    # Count and place the spares
    report.say("finding each cluster's anchor")
    find_anchors(design, sites, clusters, spare_settings, report)
    report.say("counting spares by cluster and kind")
    spares, ties = collect_spares(design, clusters, report)
    report.say(f"found {len(spares)} spares and {len(ties)} tie cells of the pool")
    check_places(design, clusters, spares, ties, spare_settings["spare_radius"], report)

    # Check connections and chains
    chains = trace_chains(design, scan, report)
    used = check_connections(design, spares, chains, scan, args.revision, report)
    report.say("spares by cluster and kind")
    print_census(clusters, spares, used, report)
    report.say("scan chains")
    report_chains(chains, scan, report)


def main():
    parser = argparse.ArgumentParser(description="Spare cell pool check of a final layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan-settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", choices=("base", "eco"), required=True)
    parser.add_argument("--log")
    args = parser.parse_args()

    report = Report(args.log)
    start = time.time()
    try:
        run(args, report)
    except Stop as stop:
        if stop.reason:
            report.fail(stop.reason, stop.detail)
        else:
            report.say(stop.detail)
    except Exception as error:
        traceback.print_exc()
        report.fail("check error", f"{type(error).__name__}: {error}")
    report.say(f"done in {time.time() - start:.1f} s")
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
