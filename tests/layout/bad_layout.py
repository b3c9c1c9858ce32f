import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

import odb


def add_path(net, layer, points, via=None):
    """Routed path on layer through points, ending in via when one is given."""
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if wire is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    if via is not None:
        encoder.addTechVia(via)
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fault", required=True,
                        choices=["band-bounds", "band-wire", "band-via", "band-strap", "utilization", "slvt",
                                 "clock-layer", "legal"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)

    plan = tomllib.loads(Path(args.plan).read_text())
    settings = json.loads(Path(args.settings).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    band = [round(value * units) for value in settings["band"]]
    middle_x = (band[0] + band[2]) // 2
    middle_y = (band[1] + band[3]) // 2
    signal = block.findBTerm("req0_data[0]").getNet()

    # The M7 blockage one track narrower on its east side than the settings.
    if args.fault == "band-bounds":
        layer = tech.findLayer("M7")
        for obstruction in list(block.getObstructions()):
            box = obstruction.getBBox()
            if box.getTechLayer().getName() == "M7":
                bounds = (box.xMin(), box.yMin(), box.xMax() - layer.getPitch(), box.yMax())
                odb.dbObstruction_destroy(obstruction)
                odb.dbObstruction_create(block, layer, *bounds)

    # One M7 segment of a request bit, 20 um long, in the middle of the band.
    elif args.fault == "band-wire":
        add_path(signal, tech.findLayer("M7"), [(middle_x, middle_y), (middle_x, middle_y + 20 * units)])

    # An M6 stub with a via up to M7 in the band, and no M7 wire.
    elif args.fault == "band-via":
        add_path(signal, tech.findLayer("M6"), [(middle_x - units, middle_y), (middle_x, middle_y)],
                 tech.findVia("VIA67"))

    # A 2 um wide M7 VDD strap across the band's full height.
    elif args.fault == "band-strap":
        power = block.findNet("VDD")
        odb.dbSBox_create(power.getSWires()[0], tech.findLayer("M7"), middle_x - units, band[1],
                          middle_x + units, band[3], "STRIPE")

    # Enough large cells, placed in the core's south-west corner, to pass the utilization bar.
    elif args.fault == "utilization":
        master = db.findMaster("DFFASRHQNx1_ASAP7_75t_L")
        area = master.getWidth() * master.getHeight()
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                   if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
        limit = (plan["outline"]["utilization"] + 0.03) * core.dx() * core.dy()
        for index in range(max(1, math.ceil((limit - used) / area) + 10)):
            inst = odb.dbInst_create(block, master, f"utilization_probe_{index}")
            inst.setLocation(core.xMin(), core.yMin())
            inst.setPlacementStatus("PLACED")

    # Logic cells moved to their SLVT twins until the share passes the bar.
    elif args.fault == "slvt":
        logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
        slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
        for inst in logic:
            if slvt > (plan["outline"]["slvt_share"] + 0.01) * len(logic):
                break
            name = inst.getMaster().getName()
            if name.endswith("_SL"):
                continue
            twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
                slvt += 1

    # Shapes that must pass: an M7 request wire one track east of the band, and on a clock net above the
    # leaves an M5 run with a 1 um M2 stub on an upper buffer's input.
    elif args.fault == "legal":
        layer = tech.findLayer("M7")
        east = band[2] + layer.getPitch()
        add_path(signal, layer, [(east, middle_y), (east, middle_y + 20 * units)])
        upper = next(inst for inst in block.getInsts() if inst.getName().startswith("clock_upper_"))
        pin = upper.findITerm("A")
        box = pin.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        add_path(pin.getNet(), tech.findLayer("M5"), [(x, y), (x, y + 10 * units)])
        add_path(pin.getNet(), tech.findLayer("M2"), [(x, y), (x + units, y)])

    # A clock net gets a legal M5 run and a 20 um M2 run in the middle of the core, away from its pins.
    else:
        clock = block.findBTerm("clk_fast").getNet()
        x = (core.xMin() + core.xMax()) // 2
        y = (core.yMin() + core.yMax()) // 2
        add_path(clock, tech.findLayer("M5"), [(x, y - 20 * units), (x, y - 10 * units)])
        add_path(clock, tech.findLayer("M2"), [(x, y), (x + 20 * units, y)])

    odb.write_db(db, args.out)
    print(f"{args.fault}: written {args.out}")


main()
