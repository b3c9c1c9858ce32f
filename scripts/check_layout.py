import re
from collections import defaultdict

import odb

from check_floorplan import Checks, arguments, check_floorplan, finish, load

CLOCK_PORTS = ("clk_fast", "pclk")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
PIN_ACCESS_UM = 0.5            # lower-layer clock wire this close to a pin of its net is pin access,
PIN_ACCESS_LENGTH_UM = 2.0     # if it is no longer than this


def shapes(net):
    """(layer names, box, kind) of every routed shape of a net, its port pins and special wires included."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, rect, "via"
                else:
                    yield {box.getTechLayer().getName()}, rect, "wire"
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                yield {box.getTechLayer().getName()}, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), "pin"
    for special in net.getSWires():
        for box in special.getWires():
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, rect, "via"
            else:
                yield {box.getTechLayer().getName()}, rect, "wire"


def inside(box, band):
    return box.xMax() > band.xMin() and box.xMin() < band.xMax() and box.yMax() > band.yMin() and box.yMin() < band.yMax()


def clock_nets(block):
    """Nets from the clock ports through buffers, inverters and clock gates to the register pins."""
    found = set()
    pending = [block.findBTerm(port).getNet() for port in CLOCK_PORTS if block.findBTerm(port)]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            through = PASS_THROUGH.match(master) or (master.startswith("ICG") and iterm.getMTerm().getName() == "CLK")
            if through:
                pending += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
    return [block.findNet(name) for name in sorted(net.getName() for net in block.getNets() if net.getId() in found)]


def is_leaf(net):
    """A leaf net drives a register or memory clock pin."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            return True
        pass_through = PASS_THROUGH.match(master.getName()) or master.getName().startswith("ICG")
        if iterm.getMTerm().getSigType() == "CLOCK" and not pass_through:
            return True
    return False


def check_routed(plan, settings, db, checks):
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    um = lambda value: value / units

    # M7 BAND
    band_layer = plan["band"]["layer"]
    if settings.get("band_layer") != band_layer:
        checks.expect("band settings", False, f"floorplan settings name {settings.get('band_layer')}, plan {band_layer}")
    band = odb.Rect(*(round(value * units) for value in settings["band"]))
    blockages = [obstruction.getBBox() for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer().getName() == band_layer]
    same = [box for box in blockages if (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            == (band.xMin(), band.yMin(), band.xMax(), band.yMax())]
    checks.expect("band bounds", len(blockages) == 1 and same,
                  f"settings x {um(band.xMin()):.3f} to {um(band.xMax()):.3f} um, {band_layer} blockages "
                  f"{[(um(box.xMin()), um(box.xMax())) for box in blockages]}")
    signals = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    routed = [net for net in signals if net.getWire() is not None]
    wires, vias, straps = [], [], []
    for net in signals:
        for layers, box, kind in shapes(net):
            if band_layer in layers and inside(box, band):
                (vias if kind == "via" else wires).append(f"{net.getName()} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
    for net in supplies:
        for layers, box, kind in shapes(net):
            if band_layer in layers and inside(box, band):
                straps.append(f"{net.getName()} {kind} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
    span = f"x {um(band.xMin()):.2f} to {um(band.xMax()):.2f} um"
    checks.expect("routed nets", routed, f"{len(routed)} of {len(signals)} signal and clock nets have routed wires")
    checks.expect(f"{band_layer} band wires", not wires,
                  f"{len(wires)} {band_layer} wires of signal or clock nets in the band ({span}) {wires[:3]}")
    checks.expect(f"{band_layer} band vias", not vias,
                  f"{len(vias)} vias to {band_layer} of signal or clock nets in the band {vias[:3]}")
    checks.expect(f"{band_layer} band straps", not straps,
                  f"{len(straps)} {band_layer} supply shapes in the band {straps[:3]}")

    # CLOCK LAYERS
    # The nets above the leaves must stay on M5 to M7. Leaf nets take the signal layers and are only
    # measured. Lower-layer shapes next to a pin of the net are the pin access that the router must add.
    lowest = tech.findLayer("M5").getRoutingLevel()
    margin = round(PIN_ACCESS_UM * units)
    lengths = {"upper": defaultdict(float), "leaf": defaultdict(float)}
    stray = []
    nets = clock_nets(block)
    for net in nets:
        level = "leaf" if is_leaf(net) else "upper"
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        pins += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
        pins = [odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
                for box in pins]
        for layers, box, kind in shapes(net):
            if kind != "wire":
                continue
            layer = next(iter(layers))
            length = um(max(box.dx(), box.dy()) - min(box.dx(), box.dy()))
            lengths[level][layer] += length
            if level == "leaf" or tech.findLayer(layer).getRoutingLevel() >= lowest:
                continue
            if length > PIN_ACCESS_LENGTH_UM or not any(inside(box, pin) for pin in pins):
                stray.append((length, f"{net.getName()} {layer} {length:.2f} um at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})"))
    summary = []
    for level, by_layer in lengths.items():
        total = sum(by_layer.values())
        shares = ", ".join(f"{layer} {100 * by_layer[layer] / total:.1f}%" for layer in sorted(by_layer)) if total else "none"
        summary.append(f"{level} {total:.0f} um ({shares})")
    stray.sort(reverse=True)
    checks.expect("clock layers", sum(lengths["upper"].values()) > 0 and not stray,
                  f"{len(nets)} clock nets, {'; '.join(summary)}; "
                  f"{len(stray)} shapes below M5 away from pins above the leaves, {sum(item[0] for item in stray):.1f} um "
                  f"{[item[1] for item in stray[:3]]}")


def main():
    args = arguments()
    plan, settings, db = load(args)
    checks = Checks()
    check_floorplan(args, plan, settings, db, checks)
    check_routed(plan, settings, db, checks)
    finish(checks)


if __name__ == "__main__":
    main()
