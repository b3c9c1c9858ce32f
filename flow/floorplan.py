import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROW_UM = 0.270
SITE_UM = 0.054
MACRO_GRID_UM = 0.048


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# The band along the core edge beside a pin group: the group's span, reaching inward from its side.
def pin_box(groups, pin, reach, core):
    group = next((group for group in groups if pin in group["names"]), None)
    if group is None:
        sys.exit(f"no pin group names {pin}")
    low, high = group["span"]
    width, height = core[2] - core[0], core[3] - core[1]
    if group["side"] in ("west", "east"):
        start, end = core[1] + low * height, core[1] + high * height
        if group["side"] == "east":
            return (snap(core[2] - reach, SITE_UM), start, core[2], end)
        return (core[0], start, snap_up(core[0] + reach, SITE_UM), end)
    start, end = core[0] + low * width, core[0] + high * width
    if group["side"] == "north":
        return (start, core[3] - reach, end, core[3])
    return (start, core[1], end, core[1] + reach)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)

    plan = tomllib.loads(Path(args.plan).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def area_um2(master):
        return master.getWidth() * master.getHeight() / units**2

    # AREA
    outline = plan["outline"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
    sram_area = sum(area_um2(inst.getMaster()) for inst in macros)

    scan_growth = 0.0
    flops = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if name.startswith(outline["scan_from"]):
            twin = db.findMaster(name.replace(outline["scan_from"], outline["scan_to"], 1))
            if twin is None:
                sys.exit(f"no scan twin for {name}")
            scan_growth += area_um2(twin) - area_um2(inst.getMaster())
            flops += 1
    hold_area = outline["hold_cells"] * area_um2(db.findMaster(outline["hold_cell"]))

    logic_area = cell_area + scan_growth + hold_area
    core_area = (logic_area + sram_area) / outline["utilization"]
    width = snap(math.sqrt(core_area / outline["aspect"]), SITE_UM * 10)
    height = snap(width * outline["aspect"], ROW_UM)
    print(f"derived core {width:.2f} x {height:.2f} um")
    if "core_um" in outline:
        width, height = outline["core_um"]
    margin = snap(outline["margin_um"], ROW_UM)
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)

    # MACROS BY QUERY
    placed = {}
    for entry in plan["macro"]:
        pattern = re.compile(entry["match"], re.IGNORECASE)
        found = [inst for inst in macros
                 if inst.getMaster().getName() == entry["master"] and pattern.search(inst.getName())]
        if len(found) != 1:
            names = [inst.getName() for inst in found]
            sys.exit(f"{entry['table']}: '{entry['match']}' matches {len(found)} {entry['master']} macros {names}")
        if found[0].getName() in placed:
            sys.exit(f"{entry['table']}: {found[0].getName()} already taken")
        placed[found[0].getName()] = entry
    if len(placed) != len(macros):
        left = sorted(set(inst.getName() for inst in macros) - set(placed))
        sys.exit(f"macros without a place in the plan: {left}")
    by_name = {inst.getName(): inst for inst in macros}

    # COLUMNS
    columns_plan = plan["columns"]
    column_width = {}
    for name, entry in placed.items():
        master = by_name[name].getMaster()
        column_width[entry["column"]] = max(column_width.get(entry["column"], 0), master.getWidth() / units)
    fixed = columns_plan["west_band_um"] + columns_plan["channel_ab_um"] + sum(column_width.values())
    spare = width - fixed
    if spare < 20:
        sys.exit(f"core width {width:.2f} um leaves {spare:.2f} um for channel CD and the east band")
    channel_cd = snap(spare * columns_plan["cd_share"], SITE_UM)
    left_edge = {"A": snap_up(core[0] + columns_plan["west_band_um"], SITE_UM)}
    left_edge["B"] = snap_up(left_edge["A"] + column_width["A"] + columns_plan["channel_ab_um"], SITE_UM)
    left_edge["C"] = snap_up(left_edge["B"] + column_width["B"], SITE_UM)
    left_edge["D"] = snap_up(left_edge["C"] + column_width["C"] + channel_cd, SITE_UM)
    # Columns A and C face east, B and D face west.
    pins_east = {"A": True, "B": False, "C": True, "D": False}

    # M4 TRACKS AND PIN CENTRES
    tracks = Path(os.environ["FLOW_HOME"], "platforms/asap7/openRoad/make_tracks.tcl").read_text()
    m4 = re.search(r"make_tracks M4 .*-y_offset ([\d.]+) -y_pitch ([\d.]+)", tracks)
    m4_offset, m4_pitch = float(m4.group(1)), float(m4.group(2))
    pin_centre = {}
    for inst in macros:
        master = inst.getMaster()
        for mterm in master.getMTerms():
            if mterm.getSigType() != "SIGNAL":
                continue
            boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()
                     if box.getTechLayer() and box.getTechLayer().getName() == "M4"]
            if boxes:
                pin_centre[master.getName()] = (boxes[0].yMin() + boxes[0].yMax()) / 2 / units
                break
        if master.getName() not in pin_centre:
            sys.exit(f"{master.getName()} has no signal pin on M4")

    lines = []
    records = []
    column_top = {}
    for name, entry in sorted(placed.items(), key=lambda item: (item[1]["column"], item[1]["order"])):
        master = by_name[name].getMaster()
        macro_width = master.getWidth() / units
        macro_height = master.getHeight() / units
        column = entry["column"]
        top = column_top[column] - columns_plan["stack_gap_um"] if column in column_top else core[3]
        # A narrow macro stands against the back of its column, so the spare width opens onto the channel.
        x = left_edge[column]
        if not pins_east[column]:
            x = snap_up(x + column_width[column] - macro_width, SITE_UM)
        y = snap(top - macro_height, MACRO_GRID_UM)
        if y + macro_height > core[3] + 1e-6:
            y -= MACRO_GRID_UM
        # A macro flipped upside down puts its M4 pins half a track off the grid, where the router
        # finds no access, so it is lowered onto the tracks.
        pin_y = y + (macro_height - pin_centre[master.getName()] if entry["orient"] in ("MX", "R180")
                     else pin_centre[master.getName()])
        y -= round((pin_y - m4_offset) % m4_pitch, 3) % m4_pitch
        column_top[column] = y
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {entry['orient']} -exact")
        records.append({"table": entry["table"], "instance": name, "master": master.getName(), "column": column,
                        "orient": entry["orient"], "x": round(x, 3), "y": round(y, 3),
                        "width": macro_width, "height": macro_height, "pins_east": pins_east[column]})

    # EAST BAND REGIONS
    # Port 0 keeps the band beside column D, port 1 the band and the strip under column D. The split
    # gives both the same area, since the two ports hold the same logic.
    halo = columns_plan["halo_um"]
    band_left = snap_up(left_edge["D"] + column_width["D"] + halo, SITE_UM)
    under_left = left_edge["D"]
    d_bottom = min(record["y"] for record in records if record["column"] == "D") - halo
    north_width = core[2] - band_left
    south_width = core[2] - under_left
    split = (north_width * core[3] + south_width * core[1]) / (north_width + south_width)
    split = core[1] + snap(split - core[1], ROW_UM)
    if split > d_bottom:
        sys.exit(f"east band split at {split:.2f} um lies above column D's foot at {d_bottom:.2f} um")
    boxes = {"north": (band_left, split, core[2], core[3]), "south": (under_left, core[1], core[2], split)}
    regions = []
    region_lines = ["set port_regions {"]
    for entry in plan.get("region", []):
        if "pins" in entry:
            box = pin_box(plan["pins"], entry["pins"], entry["reach_um"], core)
        else:
            box = boxes[entry["side"]]
        regions.append({"name": entry["name"], "side": entry.get("side", "pins"), "box": [round(v, 3) for v in box],
                        "area_um2": round((box[2] - box[0]) * (box[3] - box[1]), 1)})
        region_lines.append(f"  {entry['name']} {{cells {{{entry['cells']}}} outputs {{{entry['outputs']}}} "
                            f"inputs {{{entry.get('inputs', '')}}} box {{{' '.join(f'{v:.3f}' for v in box)}}}}}")
    region_lines.append("}")
    (out / "regions.tcl").write_text("\n".join(region_lines) + "\n")

    # M7 BAND
    band_plan = plan["band"]
    layer = db.getTech().findLayer(band_plan["layer"])
    pitch = layer.getPitch() / units
    tracks = math.floor(die[2] / pitch)
    band_width = math.ceil(tracks * band_plan["share"]) * pitch
    band_left = min(left_edge[c] for c in band_plan["over"])
    band_right = max(left_edge[c] + column_width[c] for c in band_plan["over"])
    band_centre = (band_left + band_right) / 2
    band = (snap(band_centre - band_width / 2, pitch), die[1], snap(band_centre + band_width / 2, pitch), die[3])

    lines.append("")
    lines.append("# M7 band for the top level's bus")
    lines.append("set block [ord::get_db_block]")
    lines.append(f"set layer [[ord::get_db_tech] findLayer {band_plan['layer']}]")
    lines.append("odb::dbObstruction_create $block $layer "
                 + " ".join(str(round(v * units)) for v in band))
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # PINS
    ports = [bterm.getName() for bterm in block.getBTerms()]
    pin_lines = []
    taken = set()
    side_names = {"west": "left", "east": "right", "south": "bottom", "north": "top"}
    pin_records = []
    for group in plan["pins"]:
        names = []
        for pattern in group["names"]:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            names += [port for port in ports if regex.match(port) and port not in taken]
        if not names:
            sys.exit(f"pin group {group['names']} matches no port")
        taken.update(names)
        low, high = group["span"]
        if group["side"] in ("west", "east"):
            start, end = core[1] + low * height, core[1] + high * height
        else:
            start, end = core[0] + low * width, core[0] + high * width
        pin_lines.append(f"set_io_pin_constraint -region {side_names[group['side']]}:{start:.3f}-{end:.3f} "
                         f"-pin_names {{{' '.join(names)}}}")
        pin_records.append({"side": group["side"], "start": round(start, 3), "end": round(end, 3), "names": names})
    missing = sorted(set(ports) - taken)
    if missing:
        sys.exit(f"ports without a side: {missing}")
    (out / "pins.tcl").write_text("\n".join(pin_lines) + "\n")

    die_text = " ".join(f"{v:.3f}" for v in die)
    core_text = " ".join(f"{v:.3f}" for v in core)
    (out / "outline.mk").write_text(f"export DIE_AREA = {die_text}\nexport CORE_AREA = {core_text}\n")

    settings = {
        "die": die, "core": core, "utilization": outline["utilization"], "aspect": outline["aspect"],
        "cell_area_um2": round(cell_area, 1), "scan_growth_um2": round(scan_growth, 1), "flops": flops,
        "hold_area_um2": round(hold_area, 1), "logic_area_um2": round(logic_area, 1),
        "sram_area_um2": round(sram_area, 1), "core_area_um2": round(width * height, 1),
        "band": band, "band_layer": band_plan["layer"], "band_tracks": round((band[2] - band[0]) / pitch),
        "tracks": tracks, "halo_um": columns_plan["halo_um"], "channel_cd_um": channel_cd,
        "columns": {c: [left_edge[c], left_edge[c] + column_width[c]] for c in left_edge},
        "macros": records, "pins": pin_records, "regions": regions,
    }
    (out / "floorplan.json").write_text(json.dumps(settings, indent=1) + "\n")

    print(f"cells {len(cells)}, cell area {cell_area:.0f} um2, scan {scan_growth:.0f} um2 ({flops} flops), "
          f"hold {hold_area:.0f} um2, SRAM {sram_area:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, planned utilization "
          f"{(logic_area + sram_area) / (width * height):.3f}")
    print(f"band {band[0]:.3f} to {band[2]:.3f} um, {settings['band_tracks']} of {tracks} M7 tracks")
    for region in regions:
        print(f"region {region['name']} {region['box']}, {region['area_um2']:.0f} um2")


main()
