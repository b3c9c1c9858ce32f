import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

BUFFERS = re.compile(r"^(BUF|HB|CKINV)")
FILL = ("FILLER", "DECAP")
PHYSICAL = ("TAPCELL",) + FILL


def rectangle(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", default="flow/floorplan.mk")
    return parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)


def load(args):
    plan = tomllib.loads(Path(args.plan).read_text())
    settings = json.loads(Path(args.settings).read_text())
    if not Path(args.odb).is_file():
        sys.exit(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None:
        sys.exit(f"cannot read {args.odb}")
    return plan, settings, db


def finish(checks):
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed or not checks.passed else 0)


def check_floorplan(args, plan, settings, db, checks):
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    um = lambda value: value / units

    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # OUTLINE AND UTILIZATION
    aspect = die.dy() / die.dx()
    checks.expect("outline", abs(aspect - plan["outline"]["aspect"]) < 0.01,
                  f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, height over width {aspect:.3f}")
    core_area = um(core.dx()) * um(core.dy())
    planned = (settings["logic_area_um2"] + settings["sram_area_um2"]) / core_area
    checks.expect("core sizing", abs(planned - plan["outline"]["utilization"]) < 0.01,
                  f"({settings['logic_area_um2']:.0f} + {settings['sram_area_um2']:.0f}) um2 over {core_area:.0f} um2 "
                  f"is {100 * planned:.1f}%")
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not inst.getMaster().getName().startswith(FILL)) / units**2
    utilization = used / core_area
    checks.expect("utilization", utilization <= plan["outline"]["utilization"] + 0.03,
                  f"{100 * utilization:.2f}% of the core (cells with taps and without fill, and macros), at most "
                  f"{100 * (plan['outline']['utilization'] + 0.03):.0f}%")

    logic = [cell for cell in cells if not cell.getMaster().getName().startswith(PHYSICAL)]
    slvt = sum(1 for cell in logic if cell.getMaster().getName().endswith("_SL"))
    checks.expect("SLVT share", slvt <= plan["outline"]["slvt_share"] * len(logic),
                  f"{slvt} of {len(logic)} cells ({100 * slvt / len(logic):.1f}%)")

    # MACROS
    halo = round(plan["columns"]["halo_um"] * units)
    grid = tech.getManufacturingGrid()
    expected = {record["instance"]: record for record in settings["macros"]}
    by_table = {entry["table"]: entry for entry in plan["macro"]}
    checks.expect("macro count", len(macros) == len(plan["macro"]) == len(expected),
                  f"{len(macros)} placed, {len(plan['macro'])} planned")
    for inst in macros:
        box = rectangle(inst.getBBox())
        name = inst.getName()
        record = expected.get(name)
        problems = []
        if record is None:
            problems.append("not in the plan")
        else:
            entry = by_table[record["table"]]
            if inst.getOrient() != entry["orient"]:
                problems.append(f"orientation {inst.getOrient()}, plan {entry['orient']}")
            if abs(um(box.xMin()) - record["x"]) > 0.001 or abs(um(box.yMin()) - record["y"]) > 0.001:
                problems.append(f"at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}), plan ({record['x']}, {record['y']})")
            if entry["order"] == 0 and core.yMax() - box.yMax() > 0.1 * units:
                problems.append("not flush with the north edge")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append("outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        for other in macros:
            if other.getId() != inst.getId() and overlap(box, rectangle(other.getBBox())):
                problems.append(f"overlaps {other.getName()}")
        label = record["table"] if record else name
        checks.expect(f"macro {label}", not problems,
                      "; ".join(problems) or f"{inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")

    # KEEP-OUTS
    intruders = []
    for inst in macros:
        box = inst.getBBox()
        keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for cell in logic:
            if cell.isPlaced() and overlap(keep_out, cell.getBBox()):
                intruders.append(f"{cell.getName()} near {inst.getName()}")
    for blockage in block.getBlockages():
        box = rectangle(blockage.getBBox())
        intruders += [f"{cell.getName()} in a blockage" for cell in logic
                      if cell.isPlaced() and overlap(box, cell.getBBox())]
    checks.expect("macro keep-outs", not intruders,
                  f"{len(intruders)} cells inside the {um(halo)} um halos or a column notch {intruders[:3]}")
    unplaced = [cell.getName() for cell in cells if not cell.isPlaced()]
    checks.expect("cells placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")

    # SUPPLIES
    floating = []
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                want = "VDD" if iterm.getSigType() == "POWER" else "VSS"
                if net is None or net.getName() != want:
                    floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    checks.expect("supply pins", not floating, f"{len(floating)} not on their supply {floating[:3]}")

    # M7 BAND AND GRID
    band_layer = plan["band"]["layer"]
    layer = tech.findLayer(band_layer)
    bands = [rectangle(obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == band_layer]
    tracks = math.floor(die.dx() / layer.getPitch())
    if len(bands) != 1:
        checks.expect("M7 band", False, f"{len(bands)} {band_layer} blockages")
        band = None
    else:
        band = bands[0]
        band_tracks = band.dx() / layer.getPitch()
        columns = [inst.getBBox() for inst in macros
                   if expected.get(inst.getName(), {}).get("column") in plan["band"]["over"]]
        covers = all(band.xMin() <= box.xMin() and box.xMax() <= band.xMax() for box in columns)
        full_height = band.yMin() <= die.yMin() and band.yMax() >= die.yMax()
        share = band_tracks / tracks
        checks.expect("M7 band", abs(share - plan["band"]["share"]) < 0.005 and covers and full_height,
                      f"{band_tracks:.0f} of {tracks} tracks ({100 * share:.1f}%), over columns "
                      f"{'/'.join(plan['band']['over'])}: {covers}, full height: {full_height}")

    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        straps = {}
        inside = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                straps.setdefault(name, []).append(box)
                if band is not None and name == band_layer and box.xMax() > band.xMin() and box.xMin() < band.xMax():
                    inside.append(box)
        layers = sorted(straps)
        top = straps.get(band_layer, [])
        west = [box for box in top if band is not None and box.xMax() <= band.xMin()]
        east = [box for box in top if band is not None and box.xMin() >= band.xMax()]
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                for box in pin.getBoxes()}
        checks.expect(f"{supply} grid", not inside and west and east and band_layer in pins
                      and {"M1", "M2", "M5", "M6"} <= set(layers),
                      f"layers {layers}, {len(west)} {band_layer} straps west and {len(east)} east of the band, "
                      f"{len(inside)} inside, pins on {sorted(pins)}")
        vias = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getBottomLayer().getName() == "M4":
                        vias.append(box)
        uncovered = []
        for inst in macros:
            box = inst.getBBox()
            crossing = [strap for strap in straps.get("M5", []) if strap.xMin() >= box.xMin()
                        and strap.xMax() <= box.xMax() and min(strap.yMax(), box.yMax()) - max(strap.yMin(), box.yMin())
                        >= 0.9 * box.getDY()]
            joined = [via for via in vias if overlap(rectangle(via), box)]
            if not crossing or not joined:
                uncovered.append(f"{inst.getName()} ({len(crossing)} straps, {len(joined)} vias)")
        checks.expect(f"{supply} M5 over memories", not uncovered,
                      f"{len(macros) - len(uncovered)} of {len(macros)} memories crossed by M5 straps with M4 vias "
                      f"{uncovered[:2]}")

    # ROUTING LAYERS
    config = Path(args.config).read_text()
    top_layer = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    top_layer = top_layer.group(1) if top_layer else None
    high = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > tech.findLayer("M7").getRoutingLevel()]
    checks.expect("routing layers", top_layer == "M7" and not high,
                  f"MAX_ROUTING_LAYER {top_layer}, {len(high)} pins above M7")

    # PINS
    sides = {"west": lambda box: box.xMin() <= die.xMin(), "east": lambda box: box.xMax() >= die.xMax(),
             "south": lambda box: box.yMin() <= die.yMin(), "north": lambda box: box.yMax() >= die.yMax()}
    pin_layers = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    claimed = set()
    for group in plan["pins"]:
        regexes = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in group["names"]]
        names = [name for name in ports if name not in claimed and any(regex.match(name) for regex in regexes)]
        claimed.update(names)
        low, high = group["span"]
        vertical = group["side"] in ("west", "east")
        extent = (core.yMin(), core.dy()) if vertical else (core.xMin(), core.dx())
        start, end = extent[0] + low * extent[1], extent[0] + high * extent[1]
        wrong = []
        for name in names:
            boxes = [box for pin in ports[name].getBPins() for box in pin.getBoxes()]
            if not boxes:
                wrong.append(f"{name} unplaced")
                continue
            box = boxes[0]
            centre = (box.yMin() + box.yMax()) / 2 if vertical else (box.xMin() + box.xMax()) / 2
            if not sides[group["side"]](box) or not start - 1 <= centre <= end + 1:
                wrong.append(f"{name} off its span")
            elif box.getTechLayer().getName() != pin_layers[group["side"]]:
                wrong.append(f"{name} on {box.getTechLayer().getName()}")
        checks.expect(f"pins {' '.join(group['names'])}", names and not wrong,
                      f"{len(names)} on the {group['side']} edge {wrong[:3]}")
    checks.expect("pins with a side", set(ports) == claimed, f"{sorted(set(ports) - claimed)[:5]}")

    # EAST BAND REGIONS
    # Detailed placement runs after the regions are released, so a cell may stand a little outside.
    groups = {group.getName(): group for group in block.getGroups()}
    boxes = {region["name"]: region["box"] for region in settings.get("regions", [])}
    slack = 2.0 * units
    for entry in plan.get("region", []):
        name = entry["name"]
        members = list(groups[name].getInsts()) if name in groups else []
        if name not in boxes or not members:
            checks.expect(f"region {name}", False, f"{'no box' if name not in boxes else 'no placement group'}")
            continue
        x0, y0, x1, y1 = (value * units for value in boxes[name])
        outside = []
        for inst in members:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            if not (x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack):
                outside.append(inst.getName())
        checks.expect(f"region {name}", not outside,
                      f"{len(members) - len(outside)} of {len(members)} group cells in {boxes[name]} {outside[:3]}")

    check_scan(block, plan, checks)


def main():
    args = arguments()
    plan, settings, db = load(args)
    checks = Checks()
    check_floorplan(args, plan, settings, db, checks)
    finish(checks)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, pin_name):
    """Loads named pin_name on net and behind any buffers on it, and output ports reached."""
    found, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == pin_name and not BUFFERS.match(master):
                found.append(inst)
            elif BUFFERS.match(master) and not master.startswith("CKINV"):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
    return found, ports


def source_port(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None or not BUFFERS.match(driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def clock_root(net, test_mode):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            if source_port(inst.findITerm("SE").getNet()) == "test_mode":
                return inst.getName()
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_scan(block, plan, checks):
    scan = plan["scan"]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    checks.expect("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")

    scan_enable = block.findBTerm("scan_en").getNet()
    enabled, _ = through_buffers(scan_enable, "SE")
    enabled = {inst.getId() for inst in enabled}
    loose = [inst.getName() for inst in flops if inst.getId() not in enabled]
    checks.expect("scan enable", not loose, f"{len(loose)} scan flops not on scan_en {loose[:3]}")

    test_mode = block.findBTerm("test_mode").getNet()
    stage_pattern = re.compile(r"^(.*)\." + scan["synchroniser"])
    visited = set()
    lengths = []
    for index in range(scan["chains"]):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        ends = []
        while net is not None:
            loads, ends = through_buffers(net, "SI")
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop.getId() in visited:
                chain.append(None)
                break
            visited.add(flop.getId())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        problems = []
        if None in chain or not chain:
            problems.append("broken or looped")
        elif f"scan_out[{index}]" not in ends:
            problems.append(f"does not end at scan_out[{index}]")
        chain = [flop for flop in chain if flop is not None]
        roots = [clock_root(flop.findITerm("CLK").getNet(), test_mode) for flop in chain]
        changes = sum(1 for first, second in zip(roots, roots[1:]) if first != second)
        if changes:
            problems.append(f"{changes} clock tree changes without a lockup latch")
        on_pclk = roots and roots[0] == "pclk"
        if (index >= scan["chains"] - scan["pclk_chains"]) != bool(on_pclk):
            problems.append(f"on {roots[0] if roots else None}")
        names = [flop.getName().replace("\\", "") for flop in chain]
        for position, name in enumerate(names):
            match = stage_pattern.match(name)
            if not match:
                continue
            stage = int(match.group(2))
            owner = match.group(1)
            following = stage_pattern.match(names[position + 1]) if position + 1 < len(names) else None
            has_next = any(stage_pattern.match(other) and stage_pattern.match(other).group(1) == owner
                           and int(stage_pattern.match(other).group(2)) == stage + 1 for other in names)
            if has_next and not (following and following.group(1) == owner and int(following.group(2)) == stage + 1):
                problems.append(f"{name} not followed by its next stage")
            if stage == 0 and position == len(names) - 1:
                problems.append(f"ends on first stage {name}")
        lengths.append(len(chain))
        checks.expect(f"scan chain {index}", not problems,
                      "; ".join(problems) or f"{len(chain)} flops on {roots[0] if roots else None}")
    missing = len(flops) - len(visited)
    checks.expect("scan coverage", missing == 0 and lengths and max(lengths) <= 2 * (sum(lengths) / len(lengths)),
                  f"{missing} scan flops in no chain, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")


if __name__ == "__main__":
    main()
