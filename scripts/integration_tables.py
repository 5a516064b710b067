#!/usr/bin/env python3
# Integration tables of a Simeulue-CSE database, in reStructuredText

import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETUP = os.path.join(ROOT, "flow", "simeulue_cse", "setup.tcl")
EDGES = ("west", "east", "north", "south")
SUPPLY = ("POWER", "GROUND")
GRID_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
STAGES = {"2_floorplan": "floorplan", "3_place_gp": "global placement", "3_scan": "scan insertion",
          "3_place": "detailed placement", "4_cts": "clock tree", "5_1_grt": "global route",
          "5_2_route": "detailed route", "5_3_eco": "ECO", "6_final": "final"}


def fail(message):
    print(f"integration_tables: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


class Settings(dict):
    def __missing__(self, key):
        fail(f"{SETUP} gives no {key.replace('.', '(', 1)})")


def read_settings():
    command = ["tclsh", os.path.join(ROOT, "flow", "lib", "settings.tcl"), SETUP, "floorplan", "pdn", "scan", "layout"]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        output = subprocess.run(command, check=True, capture_output=True, text=True, env=environment).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read {SETUP}: {error}")
    settings = Settings()
    for number, line in enumerate(output.splitlines(), 1):
        match = re.fullmatch(r"(\w+)\((\w+)\) ?(.*)", line)
        if not match:
            fail(f"settings line {number} of {SETUP} reads '{line}'")
        settings[f"{match.group(1)}.{match.group(2)}"] = match.group(3).strip()
    return settings


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(f"   {'*' if column == 0 else ' '} - {text}")
    return lines


def literal(name):
    return f"``{name}``"


def shown(path):
    # A path inside the repository is named from its root.
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Tables:
    def __init__(self, database_path):
        import odb

        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, database_path)
        chip = self.database.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{database_path} holds no design")
        self.block = chip.getBlock()
        self.unit = self.database.getTech().getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.unit

    def text(self, value):
        return f"{self.um(value):.3f}"

    # outline
    def outline(self):
        rows = []
        for label, box in (("die", self.die), ("core", self.core)):
            rows.append([label, self.text(box.xMin()), self.text(box.yMin()), self.text(box.xMax()),
                         self.text(box.yMax()), f"{self.um(box.dx()):.2f} x {self.um(box.dy()):.2f}"])
        margins = {"west": self.core.xMin() - self.die.xMin(), "east": self.die.xMax() - self.core.xMax(),
                   "south": self.core.yMin() - self.die.yMin(), "north": self.die.yMax() - self.core.yMax()}
        rows.append(["core inside the die", "", "", "", "",
                     ", ".join(f"{self.text(value)} {side}" for side, value in margins.items())])
        return list_table("Outline (um)", ["box", "x min", "y min", "x max", "y max", "size"], rows)

    # pins
    def edge(self, box):
        if box.xMin() <= self.die.xMin():
            return "west"
        if box.xMax() >= self.die.xMax():
            return "east"
        if box.yMax() >= self.die.yMax():
            return "north"
        if box.yMin() <= self.die.yMin():
            return "south"
        return "inside"

    def pins(self):
        groups = collections.defaultdict(list)
        signal_pins = 0
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            name = bterm.getName()
            bpins = bterm.getBPins()
            if not bpins:
                fail(f"port {name} has no pin")
            for bpin in bpins:
                signal_pins += 1
                boxes = bpin.getBoxes()
                box = bpin.getBBox()
                edge = self.edge(box)
                layer = boxes[0].getTechLayer().getName()
                along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
                match = re.fullmatch(r"(.+)\[(\d+)\]", name)
                base, index = (match.group(1), int(match.group(2))) if match else (name, None)
                groups[(base, edge, layer)].append((index, along, bterm.getIoType()))

        rows = []
        covered = 0
        for (base, edge, layer), members in groups.items():
            covered += len(members)
            directions = "/".join(sorted({direction.lower() for _, _, direction in members}))
            positions = sorted(along for _, along, _ in members)
            if members[0][0] is None:
                name = literal(base)
                span = self.text(positions[0])
                pitch = ""
            else:
                by_index = sorted((index, along) for index, along, _ in members)
                indices = [index for index, _ in by_index]
                name = literal(f"{base}[{indices[-1]}:{indices[0]}]") if len(indices) > 1 else literal(f"{base}[{indices[0]}]")
                low, high = min(by_index, key=lambda item: item[1]), max(by_index, key=lambda item: item[1])
                if len(by_index) > 1:
                    span = f"{self.text(low[1])} (bit {low[0]}) to {self.text(high[1])} (bit {high[0]})"
                else:
                    span = self.text(positions[0])
                alongs = [along for _, along in by_index]
                ordered = alongs == sorted(alongs) or alongs == sorted(alongs, reverse=True)
                steps = {round(b - a) for a, b in zip(positions, positions[1:])}
                if not steps:
                    pitch = ""
                elif not ordered:
                    pitch = "not in bit order"
                elif len(steps) == 1:
                    pitch = self.text(steps.pop())
                else:
                    pitch = f"{self.text(min(steps))} to {self.text(max(steps))}"
            rows.append((EDGES.index(edge) if edge in EDGES else len(EDGES), positions[0], [
                name, directions, len(members), edge, layer, span, pitch]))
        if covered != signal_pins:
            fail(f"the pin table covers {covered} of {signal_pins} signal pins")
        rows = [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]
        counts = collections.Counter(row[3] for row in rows for _ in range(row[2]))
        summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if counts[edge])
        lines = [f"The block has {signal_pins} signal pins ({summary}). A position is the pin's centre along its edge,",
                 "y on the west and east edges and x on the north and south edges, and the pitch is the step between",
                 "neighbouring pins of the bus.", ""]
        return lines + list_table("Signal pins (um)", ["port", "dir", "pins", "edge", "layer", "position", "pitch"], rows)

    def pin_list(self):
        rows = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                edge = self.edge(box)
                layer = bpin.getBoxes()[0].getTechLayer().getName()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                along = y if edge in ("west", "east") else x
                rows.append((EDGES.index(edge) if edge in EDGES else len(EDGES), along, natural_key(bterm.getName()),
                             [bterm.getName(), bterm.getIoType().lower(), edge, layer, self.text(x), self.text(y)]))
        rows.sort(key=lambda row: row[:3])
        lines = [".. csv-table:: Every signal pin (pin centre in um)", "   :header: port, dir, edge, layer, x, y", ""]
        lines += ["   " + ", ".join(row[3]) for row in rows]
        return lines

    # macros
    def macros(self):
        rows = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            x, y = inst.getLocation()
            rows.append([literal(inst.getName().replace("\\", "")), master.getName(), self.text(x), self.text(y),
                         inst.getOrient(), inst.getPlacementStatus().lower()])
        if not rows:
            fail("the database has no macro")
        rows.sort(key=lambda row: (row[1], natural_key(row[0])))
        return list_table("Macro placement (origin in um)", ["instance", "master", "x", "y", "orientation", "status"], rows)

    # keep-outs
    def row_clearance(self, box):
        # The smallest gap between the macro and a row that lies beside it,
        # the rows being cut around the macros rather than halos set.
        reach = 10 * self.unit
        gaps = []
        for row in self.block.getRows():
            other = row.getBBox()
            if other.xMax() < box.xMin() - reach or other.xMin() > box.xMax() + reach:
                continue
            if other.yMax() < box.yMin() - reach or other.yMin() > box.yMax() + reach:
                continue
            dx = max(box.xMin() - other.xMax(), other.xMin() - box.xMax(), 0)
            dy = max(box.yMin() - other.yMax(), other.yMin() - box.yMax(), 0)
            gaps.append(max(dx, dy))
        return min(gaps) if gaps else None

    def keep_outs(self, settings):
        halos = collections.defaultdict(set)
        clearances = collections.defaultdict(list)
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            master = inst.getMaster().getName()
            halo = inst.getHalo()
            if halo is not None:
                halos[master].add((halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()))
            gap = self.row_clearance(inst.getBBox())
            if gap is not None:
                clearances[master].append(gap)
        rows = []
        for master in sorted(clearances):
            if halos[master]:
                halo = "halo " + ", ".join("/".join(self.text(side) for side in sides) for sides in sorted(halos[master]))
            else:
                halo = "rows cut back around every instance"
            rows.append([f"macro keep-out, {master}", halo,
                         f"nearest row {self.text(min(clearances[master]))} from a macro edge, "
                         f"setting {settings['floorplan.macro_halo']}"])
        for blockage in self.block.getBlockages():
            box = blockage.getBBox()
            kind = "soft placement blockage" if blockage.isSoft() else "placement blockage"
            if blockage.getMaxDensity() > 0:
                kind += f", at most {blockage.getMaxDensity():.0f}%"
            rows.append([kind, f"{self.text(box.xMin())}, {self.text(box.yMin())} to {self.text(box.xMax())}, {self.text(box.yMax())}",
                         "global placement only" if blockage.isSoft() else ""])
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer().getName() if box.getTechLayer() else "?"
            rows.append([f"routing obstruction on {layer}",
                         f"{self.text(box.xMin())}, {self.text(box.yMin())} to {self.text(box.xMax())}, {self.text(box.yMax())}", ""])
        for region in sorted(self.block.getRegions(), key=lambda region: natural_key(region.getName())):
            members = sum(len(group.getInsts()) for group in region.getGroups())
            boxes = sorted(region.getBoundaries(), key=lambda box: (box.xMin(), box.yMin()))
            rows.append([f"region {region.getName()}, {str(region.getRegionType()).lower()}",
                         "; ".join(f"{self.text(box.xMin())}, {self.text(box.yMin())} to "
                                   f"{self.text(box.xMax())}, {self.text(box.yMax())}" for box in boxes),
                         f"{members} cells held in it"])
        return list_table("Keep-outs and regions (um)", ["kind", "box (x, y to x, y)", "note"], rows)

    # power grid
    def power_grid(self, settings):
        straps = collections.defaultdict(collections.Counter)
        directions = collections.defaultdict(set)
        for name in ("VDD", "VSS"):
            net = self.block.findNet(name)
            if net is None:
                fail(f"the database has no {name} net")
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getWireShapeType() not in ("STRIPE", "FOLLOWPIN"):
                        continue
                    layer = box.getTechLayer().getName()
                    straps[layer][name] += 1
                    directions[layer].add("horizontal" if box.getDX() > box.getDY() else "vertical")
        rows = []
        for layer in GRID_LAYERS:
            key = layer.lower()
            if layer in ("M1", "M2"):
                width, spacing, pitch, offset = settings["pdn.rail_width"], "", settings["pdn.rail_pitch"], "0"
                kind = "rails"
            else:
                width, spacing = settings[f"pdn.{key}_width"], settings[f"pdn.{key}_spacing"]
                pitch, offset = settings[f"pdn.{key}_pitch"], settings[f"pdn.{key}_offset"]
                kind = "straps"
            if not straps[layer]:
                fail(f"the database has no supply shapes on {layer}")
            direction = " and ".join(sorted(directions[layer]))
            count = f"{straps[layer]['VDD']} VDD, {straps[layer]['VSS']} VSS"
            rows.append([layer, f"{kind}, {direction}", width, spacing, pitch, offset, count])
        lines = list_table("Power grid (um, shapes counted in the database)",
                           ["layer", "kind", "width", "spacing", "pitch", "offset", "shapes"], rows)

        rows = []
        for name in ("VDD", "VSS"):
            bterm = self.block.findBTerm(name)
            if bterm is None:
                fail(f"the database has no {name} pin")
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                fail(f"{name} has no pin shapes")
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            centres = sorted((box.xMin() + box.xMax()) / 2 for box in boxes)
            steps = {round(b - a) for a, b in zip(centres, centres[1:])}
            pitch = self.text(steps.pop()) if len(steps) == 1 else ", ".join(self.text(step) for step in sorted(steps))
            widths = sorted({box.getDX() for box in boxes})
            spans = sorted({(box.yMin(), box.yMax()) for box in boxes})
            rows.append([literal(name), " ".join(layers), len(boxes), ", ".join(self.text(width) for width in widths),
                         f"{self.text(centres[0])} to {self.text(centres[-1])}", pitch,
                         "; ".join(f"{self.text(low)} to {self.text(high)}" for low, high in spans)])
        lines += [""] + list_table("Supply pins (um)", ["net", "layer", "pins", "width", "x centres", "pitch", "y span"], rows)
        return lines


    # scan chains
    def chain_successor(self, net, chain, settings):
        # The next flop, lockup latch or scan output behind a net, through
        # the hold cells, buffers and port gate on the link.
        gate_master, gate_input = settings["layout.port_gate"].split()[:2]
        scan_out = f"{settings['scan.out']}[{chain}]"
        found = []
        nets, seen = [net], set()
        while nets:
            current = nets.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            found += [("output", bterm) for bterm in current.getBTerms() if bterm.getName() == scan_out]
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst, master = iterm.getInst(), iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif master == settings["scan.lockup"] and pin == "D":
                    found.append(("lockup", inst))
                elif (master.startswith(("BUF", "HB")) and pin == "A") or (master == gate_master and pin == gate_input):
                    nets += [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
        if len(found) != 1:
            fail(f"chain {chain}: net {net.getName()} leads to {len(found)} chain elements, not one")
        return found[0]

    def scan_chains(self, listing, settings):
        if not os.path.isfile(listing):
            fail(f"no scan chain listing at {listing}")
        listed = collections.defaultdict(collections.Counter)
        with open(listing) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("flop", "lockup"):
                    fail(f"{listing} line {number} reads '{line.strip()}'")
                listed[int(fields[0])][fields[1]] += 1

        rows, lengths = [], []
        for chain in range(int(settings["scan.chains"])):
            scan_in = f"{settings['scan.in']}[{chain}]"
            bterm = self.block.findBTerm(scan_in)
            if bterm is None or bterm.getNet() is None:
                fail(f"the database has no connected port {scan_in}")
            counts = collections.Counter()
            net = bterm.getNet()
            while True:
                kind, element = self.chain_successor(net, chain, settings)
                if kind == "output":
                    break
                counts[kind] += 1
                outputs = [iterm.getNet() for iterm in element.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
                if len(outputs) != 1 or counts[kind] > 100000:
                    fail(f"chain {chain} cannot be followed past {element.getName()}")
                net = outputs[0]
            if counts != listed[chain]:
                fail(f"chain {chain} holds {counts['flop']} flops and {counts['lockup']} lockup latches in the database, "
                     f"{listed[chain]['flop']} and {listed[chain]['lockup']} in {listing}")
            rows.append([chain, literal(scan_in), literal(f"{settings['scan.out']}[{chain}]"), counts["flop"], counts["lockup"]])
            lengths.append(counts["flop"])
        if sorted(listed) != list(range(len(rows))):
            fail(f"{listing} lists chains {sorted(listed)}, the flow stitches {len(rows)}")
        lines = list_table("Scan chains, traced in the database", ["chain", "input", "output", "flops", "lockup latches"], rows)
        lines += ["", f"The chains hold {sum(lengths):,} flops, {min(lengths):,} to {max(lengths):,} each."]
        return lines


def clock_table(path):
    # The read-back's insertion delay table, without its first line.
    if not os.path.isfile(path):
        fail(f"no clock insertion table at {path}")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith(".. Generated by scripts/read_views.tcl from the views of "):
        fail(f"{path} line 1 reads '{lines[0] if lines else ''}', not the read-back's header")
    if not any(line.startswith(".. list-table:: Clock insertion delay") for line in lines):
        fail(f"{path} holds no clock insertion table")
    return lines[1:]


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) > 3 or not arguments[0].endswith(".odb"):
        print("usage: integration_tables.py DATABASE.odb [OUTPUT.rst [CLOCK_TABLE.rst]]", file=sys.stderr)
        return 2
    database = arguments[0]
    if not os.path.isfile(database):
        fail(f"no database at {database}")
    try:
        import odb  # noqa: F401
    except ImportError:
        script = os.path.abspath(__file__)
        command = ["openroad", "-python", "-exit", "-no_splash", script] + [os.path.abspath(argument) for argument in arguments]
        return subprocess.run(command).returncode

    settings = read_settings()
    name = os.path.basename(database)
    stage = STAGES.get(name[:-len(".odb")])
    if stage is None:
        fail(f"{name} is not the database of a flow stage")
    tables = Tables(database)
    chain_listing = os.environ.get("SCAN_CHAINS", os.path.join(os.path.dirname(os.path.abspath(database)), "scan_chains.txt"))

    source = [f"The layout tables below were generated from ``{name}``, the database of the {stage} stage,",
              "and the scan chains were traced in it."]
    if stage != "final":
        source += ["This is not the routed database of the release, so every figure in them can still change."]
    if len(arguments) == 3:
        clocks = clock_table(arguments[2])
    else:
        clocks = ["The clock insertion delay is not yet measured. It comes from the read-back of the views of a",
                  "routed database, and no such read-back has been made."]

    sections = [
        ("source", source),
        ("outline", tables.outline()),
        ("pins", tables.pins()),
        ("pin list", tables.pin_list()),
        ("macros", tables.macros()),
        ("keep-outs", tables.keep_outs(settings)),
        ("power grid", tables.power_grid(settings)),
        ("scan chains", tables.scan_chains(chain_listing, settings)),
        ("clocks", clocks),
    ]
    inputs = [shown(database)] + [shown(argument) for argument in arguments[2:]]
    lines = [f".. Generated by scripts/integration_tables.py from {inputs[0]} ({stage} stage)"
             + "".join(f" and {path}" for path in inputs[1:]) + "; do not edit.", ""]
    for title, body in sections:
        lines += [f".. begin {title}", ""] + body + ["", f".. end {title}", ""]
    text = "\n".join(lines)
    if len(arguments) >= 2:
        with open(arguments[1], "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
