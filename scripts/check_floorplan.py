#!/usr/bin/env python3
# Holds a placed Simeulue-CSE database (.odb or .def) and the flow settings to the floorplan targets.

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETUP = os.environ.get("CHECK_SETUP", os.path.join(ROOT, "flow", "simeulue_cse", "setup.tcl"))

ASPECT = 2.0
# Outline fixed at RTL freeze (53% utilisation then): die and core in um
DIE = (257.31, 514.62)
CORE_WIDTH = 255.15
OUTLINE_TOLERANCE = 0.005
UTILISATION = 0.53
UTILISATION_TOLERANCE = 0.01
CHANNEL_WIDTH = (15.0, 25.0)
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
BANK_ORIENTATION = {(0, 0): "MY", (0, 1): "R0", (1, 0): "R180", (1, 1): "MX"}
TEMPLATE_ORIENTATION = {0: "MY", 1: "R0"}
PIN_SIDES = [
    ("west", "left", ["req_", "sts_", "clk", "rst_n"]),
    ("east", "right", ["cpl_", "evt_"]),
    ("north", "top", ["apb_", "pclk", "presetn"]),
    ("south", "bottom", ["scan_", "test_mode"]),
]

failures = []


def report(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}: {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings():
    command = ["tclsh", os.path.join(ROOT, "flow", "lib", "settings.tcl"), SETUP,
               "design", "libraries", "floorplan", "routing", "scan"]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(command, check=True, capture_output=True, text=True, env=environment).stdout
    settings = {}
    for line in output.splitlines():
        match = re.match(r"(\w+)\((\w+)\) ?(.*)$", line)
        if match:
            settings[f"{match.group(1)}.{match.group(2)}"] = match.group(3).strip()
    return settings


def open_database(path, settings):
    import odb

    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = settings["design.platform"]
        odb.read_lef(db, settings["libraries.tech_lef"])
        for flavour in settings["libraries.all_flavours"].split():
            tag = flavour.replace("VT", "")
            odb.read_lef(db, f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
        for macro in settings["design.macros"].split():
            odb.read_lef(db, f"{platform}/lef/{macro}.lef")
        odb.read_def(db.getTech(), path)
    return db


def layer_range(text):
    low, _, high = text.partition("-")
    names = SIGNAL_LAYERS + POWER_LAYERS
    return names[names.index(low):names.index(high or low) + 1]


def macro_index(name, pattern):
    match = re.search(pattern, name.replace("\\", ""))
    return tuple(int(number) for number in match.groups()) if match else None


def check(path):
    settings = read_settings()
    db = open_database(path, settings)
    block = db.getChip().getBlock()
    unit = db.getTech().getDbUnitsPerMicron()
    um = lambda value: value / unit
    die = block.getDieArea()
    core = block.getCoreArea()

    # outline
    for label, box in (("die", die), ("core", core)):
        aspect = box.dy() / box.dx()
        report(f"{label} aspect", abs(aspect - ASPECT) < 0.002,
               f"{um(box.dx()):.2f} x {um(box.dy()):.2f} um, height {aspect:.4f} times the width")
    report("aspect setting", float(settings["floorplan.aspect"]) == ASPECT, f"floorplan(aspect) {settings['floorplan.aspect']}")

    # scan targets
    chains = int(settings.get("scan.chains", "0"))
    report("scan chains setting", chains == SCAN_CHAINS, f"scan(chains) {chains}, target {SCAN_CHAINS}")
    ports = {term.getName() for term in block.getBTerms()}
    missing = [f"{settings.get(key, '?')}[{index}]" for key in ("scan.in", "scan.out") for index in range(SCAN_CHAINS)
               if f"{settings.get(key, '?')}[{index}]" not in ports]
    report("scan ports", not missing, f"{2 * SCAN_CHAINS - len(missing)} of {2 * SCAN_CHAINS} chain ends on the block"
           + (f", missing {' '.join(missing)}" if missing else ""))

    # outline and utilisation
    report("outline", all(abs(um(size) - target) <= OUTLINE_TOLERANCE for size, target in zip((die.dx(), die.dy()), DIE)),
           f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, fixed at {DIE[0]:.2f} x {DIE[1]:.2f} um")
    report("core width setting", abs(float(settings.get("floorplan.core_width", "0")) - CORE_WIDTH) <= OUTLINE_TOLERANCE,
           f"floorplan(core_width) {settings.get('floorplan.core_width', 'unset')}, fixed at {CORE_WIDTH:.2f} um")
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        area += master.getWidth() * master.getHeight()
    utilisation = area / (core.dx() * core.dy())
    report("utilisation", abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
           f"cells and macros cover {100 * utilisation:.2f}% of the core, target {100 * UTILISATION:.0f}%")

    # state banks
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram7_2048x39":
            continue
        numbers = macro_index(inst.getName(), settings["floorplan.bank_pattern"])
        if numbers is None:
            report("bank names", False, f"{inst.getName()} does not match {settings['floorplan.bank_pattern']}")
            continue
        banks[4 * numbers[0] + numbers[1]] = inst
    report("bank count", sorted(banks) == list(range(16)), f"bank indices {sorted(banks)}")
    track = db.getTech().findLayer("M4").getPitch()
    channels = {}
    for index, inst in sorted(banks.items()):
        channel, tier, side = index >> 2, (index >> 1) & 1, index & 1
        box = inst.getBBox()
        expected = BANK_ORIENTATION[(tier, side)]
        report(f"bank {index} orientation", inst.getOrient() == expected,
               f"{inst.getOrient()}, expected {expected} (channel {channel}, {'north' if tier else 'south'} tier, {'east' if side else 'west'} side)")
        if tier:
            flush = 0 <= core.yMax() - box.yMax() < track
        else:
            flush = box.yMin() == core.yMin()
        report(f"bank {index} tier", flush,
               f"spans y {um(box.yMin()):.3f} to {um(box.yMax()):.3f}, core {um(core.yMin()):.3f} to {um(core.yMax()):.3f}")
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        if all(abs(pin.xMin() - box.xMin()) <= 1 for pin in pins):
            pin_side = "west"
        elif all(abs(pin.xMax() - box.xMax()) <= 1 for pin in pins):
            pin_side = "east"
        else:
            pin_side = "no single"
        address = inst.findITerm("addr_in[0]").getBBox()
        near_hub = (address.yMin() - box.yMin() > box.getDY() / 2) != bool(tier)
        facing = "west" if side else "east"
        report(f"bank {index} pins", pin_side == facing and near_hub,
               f"pins on the {pin_side} edge (channel on the {facing}), address {'near' if near_hub else 'away from'} the hub band")
        channels.setdefault((channel, tier), {})[side] = box
    spans = {}
    for (channel, tier), pair in sorted(channels.items()):
        if len(pair) != 2:
            continue
        left, right = pair[0].xMax(), pair[1].xMin()
        spans[(channel, tier)] = (left, right)
        report(f"channel {channel} {'north' if tier else 'south'}", CHANNEL_WIDTH[0] <= um(right - left) <= CHANNEL_WIDTH[1],
               f"{um(right - left):.2f} um from x {um(left):.3f}")
    for channel in range(4):
        if (channel, 0) in spans and (channel, 1) in spans:
            report(f"channel {channel} line-up", spans[(channel, 0)] == spans[(channel, 1)],
                   f"south {[um(x) for x in spans[(channel, 0)]]}, north {[um(x) for x in spans[(channel, 1)]]}")
    centres = [sum(spans[(channel, 0)]) for channel in range(4) if (channel, 0) in spans]
    report("channel order", centres == sorted(centres) and len(centres) == 4, "channels 0 to 3 run west to east")
    outer = [(0, "xMin"), (2, "xMin"), (13, "xMax"), (15, "xMax")]
    flush = all(index in banks and getattr(banks[index].getBBox(), edge)() == getattr(core, edge)() for index, edge in outer)
    report("outer banks", flush, "banks 0 and 2 flush with the core's west edge, 13 and 15 with its east edge")

    # template macros
    hub = (core.yMin() + max((banks[i].getBBox().getDY() for i in banks), default=0),
           core.yMax() - max((banks[i].getBBox().getDY() for i in banks), default=0))
    templates = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x128":
            continue
        numbers = macro_index(inst.getName(), settings["floorplan.template_pattern"])
        if numbers is None:
            report("template names", False, f"{inst.getName()} does not match {settings['floorplan.template_pattern']}")
            continue
        templates[numbers[0]] = inst
    report("template count", sorted(templates) == [0, 1, 2, 3], f"template indices {sorted(templates)}")
    for index, inst in sorted(templates.items()):
        box = inst.getBBox()
        inside = hub[0] <= box.yMin() and box.yMax() <= hub[1]
        clear = all(box.xMax() <= left or box.xMin() >= right for left, right in spans.values())
        expected = TEMPLATE_ORIENTATION[index & 1]
        report(f"template {index}", inside and clear and inst.getOrient() == expected,
               f"{inst.getOrient()} (expected {expected}), {'inside' if inside else 'outside'} the hub band, "
               f"{'clear of' if clear else 'over'} the channels")
    for pair in (0, 1):
        if pair * 2 in templates and pair * 2 + 1 in templates:
            west, east = templates[pair * 2].getBBox(), templates[pair * 2 + 1].getBBox()
            gap = um(east.xMin() - west.xMax())
            report(f"template pair {pair}", 0 < gap <= 2 * float(settings["floorplan.template_gap"]) and west.yMin() == east.yMin(),
                   f"PF {2 * pair} and PF {2 * pair + 1} face each other across {gap:.2f} um")

    # keep-outs
    halo = round(float(settings["floorplan.macro_halo"]) * unit)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    crowded = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo - 1 and macro.xMin() - halo + 1 < box.xMax()
                    and box.yMin() < macro.yMax() + halo - 1 and macro.yMin() - halo + 1 < box.yMax()):
                crowded += 1
    report("macro keep-outs", crowded == 0, f"{crowded} rows within {um(halo)} um of a macro")
    mouths = 0
    for (channel, tier), (left, right) in spans.items():
        edge = hub[1] if tier else hub[0]
        if any(blockage.isSoft() and blockage.getBBox().xMin() <= left and blockage.getBBox().xMax() >= right
               and blockage.getBBox().yMin() < edge < blockage.getBBox().yMax() for blockage in block.getBlockages()):
            mouths += 1
    report("channel mouths", mouths == 8, f"{mouths} of 8 channel mouths under a soft blockage")

    # bank regions
    # Global placement may leave a cell a few nanometres over a region's edge,
    # so a cell counts as outside only beyond one placement site.
    site = block.getRows()[0].getSite().getWidth()
    for (channel, tier), (left, right) in sorted(spans.items()):
        name = f"channel{channel}_{'north' if tier else 'south'}"
        region = next((region for region in block.getRegions() if region.getName() == name), None)
        if region is None:
            report(f"region {name}", False, "missing")
            continue
        box = region.getBoundaries()[0]
        fits = left <= box.xMin() and box.xMax() <= right and (
            box.yMin() >= hub[1] if tier else box.yMax() <= hub[0])
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        outside = [inst for inst in members if inst.isPlaced() and not (
            box.xMin() - site <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax() + site
            and box.yMin() - site <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box.yMax() + site)]
        report(f"region {name}", fits and members and not outside,
               f"{len(members)} cells of its banks, {len(outside)} of them outside, "
               f"{'inside' if fits else 'beyond'} the channel")

    # pin sides
    for side, edge, prefixes in PIN_SIDES:
        misplaced = []
        found = 0
        for bterm in block.getBTerms():
            name = bterm.getName()
            if not any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes):
                continue
            found += 1
            if not bterm.getBPins():
                misplaced.append(f"{name} (unplaced)")
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                layer = bpin.getBoxes()[0].getTechLayer().getName()
                on_edge = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                           "top": box.yMax() == die.yMax(), "bottom": box.yMin() == die.yMin()}[edge]
                if edge in ("left", "right"):
                    in_span = hub[0] <= box.yMin() and box.yMax() <= hub[1]
                else:
                    in_span = any(left <= box.xMin() and box.xMax() <= right for left, right in spans.values())
                if not on_edge or not in_span or layer not in SIGNAL_LAYERS:
                    misplaced.append(f"{name} ({layer})")
        where = "the hub band" if edge in ("left", "right") else "a channel"
        report(f"{side} pins", found > 0 and not misplaced, f"{' '.join(prefixes)} on the {edge} edge of {where}, {found} pins"
               + (f"; misplaced {' '.join(misplaced[:8])}" if misplaced else ""))

    # routing layers
    signal = layer_range(settings["routing.signal_layers"]) + layer_range(settings["routing.clock_layers"])
    report("signal layer setting", all(layer in SIGNAL_LAYERS for layer in signal),
           f"routing(signal_layers) {settings['routing.signal_layers']}, routing(clock_layers) {settings['routing.clock_layers']}")
    report("power layer setting", settings["routing.power_layers"].split() == POWER_LAYERS,
           f"routing(power_layers) {settings['routing.power_layers']}")
    top = block.getMaxRoutingLayer()
    if top > 0:
        top_name = db.getTech().findRoutingLayer(top).getName()
        report("routing layers in database", top_name in SIGNAL_LAYERS, f"top signal routing layer {top_name}")
    else:
        print("note: routing layers in database: a DEF does not record them, so only the settings were held")
    upper = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            upper.update(box.getTechLayer().getName() for box in swire.getWires() if not box.isVia())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                upper.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    upper &= set(POWER_LAYERS)
    report("signal nets below M8", not upper, f"signal shapes on {sorted(upper) if upper else 'no power layer'}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        pin_layers = set()
        if net is not None:
            for swire in net.getSWires():
                layers.update(box.getTechLayer().getName() for box in swire.getWires() if not box.isVia())
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    pin_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        report(f"{name} grid", set(POWER_LAYERS) <= layers and pin_layers == {"M9"},
               f"straps on {' '.join(sorted(layers))}, block pins on {' '.join(sorted(pin_layers)) or 'nothing'}")


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py DATABASE.odb|LAYOUT.def")
        return 2
    if not os.path.isfile(sys.argv[1]):
        print(f"FAIL: database: no file at {sys.argv[1]}")
        print("check_floorplan: 1 failed")
        return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        script = os.path.abspath(__file__)
        return subprocess.run(["openroad", "-python", "-exit", script, os.path.abspath(sys.argv[1])]).returncode
    check(sys.argv[1])
    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
