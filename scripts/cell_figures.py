# Hold buffer, SLVT and utilization figures


import os
import re
import sys

import odb

HOLD_AREA_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 25.0
LANE_INSTANCES = 4

# Hold repair names each buffer it inserts holdN.
HOLD_BUFFER = re.compile(r"hold\d+$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_SL$")


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def microns_squared(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def polygon_area(points):
    """Shoelace area of a closed polygon, in database units squared."""
    twice = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        twice += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(twice) / 2


def corners(points):
    """The polygon's vertices with repeated points and straight-through points removed."""
    unique = []
    for point in points:
        xy = (point.getX(), point.getY())
        if not unique or unique[-1] != xy:
            unique.append(xy)
    if len(unique) > 1 and unique[0] == unique[-1]:
        unique.pop()
    kept = []
    for index, (x, y) in enumerate(unique):
        before = unique[index - 1]
        after = unique[(index + 1) % len(unique)]
        straight = (before[0] == x == after[0]) or (before[1] == y == after[1])
        if not straight:
            kept.append((x, y))
    return kept


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    print(f"Read {path}")
    return database, chip.getBlock()


def cell_figures(block):
    """Count the standard cells (no macros, taps, fill or decap), their area, hold buffers and SLVT cells."""
    figures = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "slvt": 0,
               "macro_area": 0.0, "macros": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns_squared(block, master.getWidth() * master.getHeight())
        if master.isBlock():
            box = inst.getBBox()
            figures["macro_area"] += microns_squared(block, box.getDX() * box.getDY())
            figures["macros"].append((inst.getName(), master.getName()))
            continue
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        figures["cells"] += 1
        figures["area"] += area
        if HOLD_BUFFER.match(inst.getName()):
            figures["hold_cells"] += 1
            figures["hold_area"] += area
        if SLVT.search(master.getName()):
            figures["slvt"] += 1
    if figures["cells"] == 0:
        raise RuntimeError("no standard cells")
    return figures


def outline_figures(block, figures):
    """Core polygon, its area without macros and partitions, and the utilization of that area."""
    core = corners(block.getCoreAreaPolygon().getPoints())
    die = corners(block.getDieAreaPolygon().getPoints())
    core_area = microns_squared(block, polygon_area(block.getCoreAreaPolygon().getPoints()))
    free_area = core_area - figures["macro_area"]
    if free_area <= 0:
        raise RuntimeError(f"macros cover the core ({figures['macro_area']:.1f} of {core_area:.1f} um2)")
    dbu = block.getDbUnitsPerMicron()
    return {
        "die": [(x / dbu, y / dbu) for x, y in die],
        "core": [(x / dbu, y / dbu) for x, y in core],
        "core_area": core_area,
        "free_area": free_area,
        "utilization": 100.0 * figures["area"] / free_area,
    }


def vertices(points):
    return " ".join(f"({x:.3f}, {y:.3f})" for x, y in points)


def report_level(name, block, faults, lane=None):
    print(f"{name}:")
    figures = cell_figures(block)
    outline = outline_figures(block, figures)
    hold_pct = 100.0 * figures["hold_area"] / figures["area"]
    slvt_pct = 100.0 * figures["slvt"] / figures["cells"]
    print(f"  cells {figures['cells']}, area {figures['area']:.1f} um2")
    print(f"  hold buffers {figures['hold_cells']}, {figures['hold_area']:.1f} um2, "
          f"{hold_pct:.2f}% of cell area (limit {HOLD_AREA_LIMIT_PCT:.0f}%)")
    print(f"  SLVT cells {figures['slvt']}, {slvt_pct:.2f}% of cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    print(f"  die outline {len(outline['die'])} vertices: {vertices(outline['die'])}")
    print(f"  core outline {len(outline['core'])} vertices: {vertices(outline['core'])}")
    print(f"  core {outline['core_area']:.1f} um2, macros and partitions {figures['macro_area']:.1f} um2, "
          f"free {outline['free_area']:.1f} um2")
    print(f"  utilization {outline['utilization']:.1f}% of the core outside macros and partitions, "
          f"{100.0 * (figures['area'] + figures['macro_area']) / outline['core_area']:.1f}% with them counted")

    if hold_pct >= HOLD_AREA_LIMIT_PCT:
        faults.append(f"{name} hold buffers {hold_pct:.2f}% of cell area")
    if slvt_pct > SLVT_LIMIT_PCT:
        faults.append(f"{name} SLVT {slvt_pct:.2f}% of cells")
    if not 0 < outline["utilization"] < 100:
        faults.append(f"{name} utilization {outline['utilization']:.1f}%")

    # Check the top's L and give each partition copy its own figure
    if lane is not None:
        if len(outline["die"]) != 6 or len(outline["core"]) != 6:
            faults.append(f"{name} outline has {len(outline['die'])} die and {len(outline['core'])} core "
                          "vertices, not an L of 6")
        copies = [inst for inst, master in figures["macros"] if master == lane["master"]]
        if len(copies) != LANE_INSTANCES:
            raise RuntimeError(f"expected {LANE_INSTANCES} instances of {lane['master']}, found {len(copies)}")
        for inst in sorted(copies):
            print(f"  {inst} utilization {lane['utilization']:.1f}% "
                  f"({lane['area']:.1f} um2 of cells in {lane['free_area']:.1f} um2)")
    return {"master": block.getName(), "area": figures["area"], "free_area": outline["free_area"],
            "utilization": outline["utilization"]}


def main():
    build = setting("BUILD", "build")
    lane_odb = setting("LANE_ODB", os.path.join(setting("LANE_DIR", os.path.join(build, "frr_lane")), "6_final.odb"))
    top_odb = setting("TOP_ODB", os.path.join(setting("TOP_DIR", os.path.join(build, "imlay_frr")), "6_final.odb"))
    levels = setting("LEVELS", "frr_lane imlay_frr").split()
    faults = []

    # Read the lane first, since the top reports each partition copy by it
    lane_database, lane_block = load(lane_odb)
    lane = report_level("frr_lane", lane_block, faults)
    if "imlay_frr" in levels:
        top_database, top_block = load(top_odb)
        report_level("imlay_frr", top_block, faults, lane)
    else:
        print("imlay_frr: not read (LEVELS has the lane alone)")

    if faults:
        print(f"FAIL cell_figures: {'; '.join(faults)}")
        sys.exit(1)
    print("PASS cell_figures")


try:
    main()
except Exception as error:
    print(f"FAIL cell_figures: {error}")
    sys.exit(1)
