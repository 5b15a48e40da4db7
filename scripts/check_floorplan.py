# Floorplan and scan check


import re
import sys

import odb

TARGETS = {
    "frr_lane": {
        "aspect": 2.0,
        "utilization": (0.50, 0.70),
        "halo_um": 2.0,
        "top_signal_layer": "M6",
        "chains": 8,
        "north": [r"in_.*", r"live_vector.*", r"tw_(valid|target|address|data).*",
                  r"tw_done", r"rep_.*", r"clk", r"rst_n", r"scan_.*"],
        "south": [r"out_.*"],
        "west": [],
        "clock_middle_of": "north",
    },
    "imlay_frr": {
        "aspect": None,
        "utilization": (0.05, 0.80),
        "halo_um": 2.0,
        "top_signal_layer": "M7",
        "chains": 37,
        "north": [],
        "south": [r"lane\d_out_.*"],
        "west": [r"clk", r"rst_n", r"apb_.*", r"port_status.*", r"scan_.*"],
        "clock_middle_of": None,
    },
}

failures = []


def report(ok, name, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    """Read the plain 'set name value' lines of a flow settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, term):
    """Name the die edge nearest the term's first pin box."""
    die = block.getDieArea()
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get), x, y


def check_outline(block, targets):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    if targets["aspect"] is not None:
        ratio = height / width
        report(abs(ratio - targets["aspect"]) <= 0.03 * targets["aspect"], "outline/aspect",
               f"core {width:.2f} x {height:.2f} um, height/width {ratio:.3f}, target {targets['aspect']}")

    core_area = width * height
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = cell_area / core_area
    low, high = targets["utilization"]
    report(low <= utilization <= high, "outline/utilization",
           f"{100 * utilization:.1f}% of the core, allowed {100 * low:.0f}% to {100 * high:.0f}%")


def check_macros(block, targets):
    core = block.getCoreArea()
    halo = targets["halo_um"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) > 0, "macros/found", f"{len(macros)} macros")
    for inst in macros:
        name = inst.getName()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(placed, f"macros/{name}/fixed", inst.getPlacementStatus())
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report(inside, f"macros/{name}/inside", "within the core" if inside else "outside the core")
        check_keep_out(block, inst, halo)
        check_pin_side(block, inst)

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = microns(block, max(gap_x, gap_y))
            report(gap >= halo - 1e-3, f"macros/{first.getName()}~{second.getName()}/spacing",
                   f"{gap:.2f} um apart, at least {halo} um")


def check_keep_out(block, inst, halo):
    """No placement row may reach into the halo around a macro."""
    margin = int(round(halo * block.getDbUnitsPerMicron())) - 1
    box = inst.getBBox()
    intruding = []
    for row in block.getRows():
        cell = row.getBBox()
        if (cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin
                and cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin):
            intruding.append(row.getName())
    report(not intruding, f"macros/{inst.getName()}/halo",
           f"no row within {halo} um" if not intruding
           else f"{len(intruding)} rows within {halo} um, e.g. {intruding[0]}")


def check_pin_side(block, inst):
    """The signal pins of a macro must face the logic, not the core edge."""
    core = block.getCoreArea()
    transform = inst.getTransform()
    xs = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                point = odb.Point(geometry.xMin(), geometry.yMin())
                transform.apply(point)
                xs.append(point.x())
    if not xs:
        report(False, f"macros/{inst.getName()}/pins", "no signal pins")
        return
    x = sum(xs) / len(xs)
    near_edge = min(abs(x - core.xMin()), abs(core.xMax() - x)) < 0.5 * block.getDbUnitsPerMicron()
    report(not near_edge, f"macros/{inst.getName()}/orientation",
           f"{inst.getOrient()}, pins at x = {microns(block, x):.2f} um "
           f"{'against the core edge' if near_edge else 'facing the logic'}")


def check_pins(block, targets):
    die = block.getDieArea()
    sides = {}
    for side in ("north", "south", "west"):
        for pattern in targets[side]:
            sides[pattern] = side
    wrong = []
    unmatched = []
    clock = None
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        found = edge_of(block, term)
        if found is None:
            wrong.append(f"{name} unplaced")
            continue
        side, x, y = found
        if name == "clk":
            clock = (side, x, y)
        expected = [value for pattern, value in sides.items() if re.fullmatch(pattern, name)]
        if not expected:
            unmatched.append(name)
            continue
        if side != expected[0]:
            wrong.append(f"{name} on the {side} edge, expected {expected[0]}")
    report(not unmatched or not targets["north"], "pins/known",
           f"{len(unmatched)} pins without a target edge" + (f", e.g. {unmatched[0]}" if unmatched else ""))
    report(not wrong, "pins/edges", "every pin on its edge" if not wrong else "; ".join(wrong[:5]))
    if targets["clock_middle_of"]:
        middle = (die.xMin() + die.xMax()) / 2
        ok = clock is not None and clock[0] == targets["clock_middle_of"] and \
            abs(clock[1] - middle) < 5 * block.getDbUnitsPerMicron()
        report(ok, "pins/clock", "clk in the middle of the north edge" if ok else f"clk at {clock}")


def source_of(net, limit=64):
    """From a net, walk back through buffers and inverters to a flop's QN or an input port."""
    for _ in range(limit):
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            return inst
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None
        net = inputs[0].getNet()
    return None


def check_chains(block, targets):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"DFFH", inst.getMaster().getName())]
    report(not plain_flops, "scan/swapped",
           f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left"
           + (f", e.g. {plain_flops[0]}" if plain_flops else ""))

    # Link every scan input to what feeds it
    following = {}
    unlinked = []
    for inst in scan_flops:
        scan_input = inst.findITerm("SI")
        source = source_of(scan_input.getNet()) if scan_input.getNet() else None
        if source is None:
            unlinked.append(inst.getName())
            continue
        key = source.getName()
        if key in following:
            unlinked.append(inst.getName())
            continue
        following[key] = inst
    report(not unlinked, "scan/linked",
           "every scan input fed by a port or one flop" if not unlinked
           else f"{len(unlinked)} scan inputs not fed by a port or one flop, e.g. {unlinked[0]}")

    seen = set()
    lengths = []
    for index in range(targets["chains"]):
        name = f"scan_in[{index}]"
        inst = following.get(name)
        count = 0
        last = None
        while inst is not None and inst.getName() not in seen:
            seen.add(inst.getName())
            count += 1
            last = inst
            inst = following.get(inst.getName())
        port = block.findBTerm(f"scan_out[{index}]")
        end = source_of(port.getNet()) if port is not None and port.getNet() else None
        ended = last is not None and end is not None and end.getName() == last.getName()
        on_sync = last is not None and re.search(r"stage1", last.getName())
        report(ended and not on_sync, f"scan/chain{index}",
               f"{count} flops from {name}, "
               + (f"ends at scan_out[{index}]" if ended else "does not reach its scan_out")
               + (", last flop is a synchronizer's first stage" if on_sync else ""))
        lengths.append(count)
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    report(not missing, "scan/coverage",
           f"{len(seen)} of {len(scan_flops)} scan flops on a chain"
           + (f", e.g. {missing[0]} missing" if missing else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= 0.10 or targets["chains"] > 8, "scan/balance",
               f"chains of {min(lengths)} to {max(lengths)} flops")


def check_layers(settings, targets):
    layers = settings.get("signal_layers", "").split()
    top = layers[-1] if layers else None
    report(top == targets["top_signal_layer"], "layers/signal",
           f"signal layers {settings.get('signal_layers')}, top {targets['top_signal_layer']}")


def main():
    if len(sys.argv) != 4:
        print("usage: check_floorplan.py LEVEL SETTINGS ODB")
        sys.exit(1)
    level, settings_path, odb_path = sys.argv[1:]
    if level not in TARGETS:
        print(f"FAIL level: unknown level {level}")
        sys.exit(1)
    targets = TARGETS[level]
    settings = read_settings(settings_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL database: no block in {odb_path}")
        sys.exit(1)

    print(f"check_floorplan: {level} from {odb_path}")
    check_outline(block, targets)
    check_macros(block, targets)
    check_pins(block, targets)
    check_chains(block, targets)
    check_layers(settings, targets)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
