"""Floorplan and scan check"""
# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [SETTINGS]

import re
import sys

import odb

CLOCK_PORTS = ["clk_core", "clk_half"]
OUTPUT_PORTS = ["out_valid", "out_block", "out_tap", "out_flags", "out_ready", "trig_out"]
WEST_PORTS = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
              "core_rst_n", "half_rst_n", "scan_en", "test_mode", "scan_in"]
EAST_PORTS = ["scan_out"]
PIN_LAYERS = {"M4", "M5", "M6"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SIGNAL_TOP_LAYER = 7
TAPS = 4
SIGNAL_PIN_COUNT = 252

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_group(name):
    base = base_name(name)
    tap = re.match(r"^(?:rx_clk|tap)(\d)", base)
    if tap:
        return f"tap{tap.group(1)}"
    if base in CLOCK_PORTS:
        return "clocks"
    if base in OUTPUT_PORTS:
        return "outputs"
    if base in WEST_PORTS:
        return "west"
    if base in EAST_PORTS:
        return "east"
    return None


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def signal_pin_side(inst):
    """Side of a macro that holds its signal pins, from the pin shapes as placed."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        if x - box.xMin() < 0.1 * box.getDX():
            sides.add("west")
        elif box.xMax() - x < 0.1 * box.getDX():
            sides.add("east")
        else:
            sides.add("other")
    return sides


def logic_centre(inst):
    """Mean x of the standard cells on a macro's signal nets."""
    xs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() != "SIGNAL" or net is None:
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            box = cell.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
    return sum(xs) / len(xs) if xs else None


def driven_from_port(net, port):
    """True when a port drives the net through buffers or an even number of inverters."""
    inverted = False
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return not inverted
        driver = net_driver(net)
        if driver is None or driver.findITerm("A") is None:
            return False
        master = driver.getMaster().getName()
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return False
        inverted ^= master.startswith(("INV", "CKINV"))
        net = driver.findITerm("A").getNet()
    return False


def rect_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py DATABASE [SETTINGS]")
    database = sys.argv[1]
    settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"Checking {database}")

    # Outline and utilization
    print("Outline")
    width = die.dx() / units
    height = die.dy() / units
    aspect = float(settings["DIE_ASPECT"])
    if width > height and abs(width / height - aspect) <= 0.01 * aspect:
        passed(f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1, long axis east-west")
    else:
        fail(f"die {width:.2f} x {height:.2f} um is {width / height:.3f}:1, not {aspect:.0f}:1 within 1% "
             "with the long axis east-west")
    target = float(settings["CORE_UTILIZATION"])
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100 * area / (core.dx() * core.dy())
    if target != 54:
        fail(f"CORE_UTILIZATION is {target}, the floorplan target is 54")
    if abs(utilization - target) <= 3:
        passed(f"utilization {utilization:.1f}% of the core (target {target:.0f}%)")
    else:
        fail(f"utilization {utilization:.1f}% is more than 3 points from {target:.0f}%")

    # Macros: flush with the core, channels in front of the pin edge, pins facing their logic
    print("Macros")
    channel = float(settings["MACRO_CHANNEL"]) * units
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 8:
        fail(f"{len(macros)} macros, the floorplan has 8")
    for inst in macros:
        name = inst.getName()
        box = rect_of(inst)
        if box.yMax() != core.yMax() and box.yMin() != core.yMin():
            fail(f"{name} is not flush with the north or south core edge")
        sides = signal_pin_side(inst)
        if len(sides) != 1 or "other" in sides:
            fail(f"{name} has signal pins on {sorted(sides)}, not on one vertical edge")
            continue
        side = sides.pop()
        if side == "west":
            front = odb.Rect(box.xMin() - int(channel), box.yMin(), box.xMin(), box.yMax())
        else:
            front = odb.Rect(box.xMax(), box.yMin(), box.xMax() + int(channel), box.yMax())
        if front.xMin() < core.xMin() or front.xMax() > core.xMax():
            fail(f"{name}: the channel in front of its {side} pins leaves the core")
        for other in macros:
            them = rect_of(other)
            if other.getName() != name and front.xMin() < them.xMax() and them.xMin() < front.xMax() \
                    and front.yMin() < them.yMax() and them.yMin() < front.yMax():
                fail(f"{name}: {other.getName()} lies in the channel in front of its pins")
        centre = logic_centre(inst)
        if centre is None:
            fail(f"{name}: no placed logic on its pins")
            continue
        # A tap buffer's writer and reader sit on both sides of it, so a logic centre within a quarter of
        # the macro's width of its middle is a tie, not a macro turned away
        middle = (box.xMin() + box.xMax()) / 2
        tie = 0.25 * box.dx()
        facing = centre < middle + tie if side == "west" else centre > middle - tie
        if facing:
            passed(f"{name} ({inst.getOrient()}): pins face {side}, toward their logic")
        else:
            fail(f"{name} ({inst.getOrient()}): pins face {side}, away from their logic")

    # Pins: count, layers and sides
    print("Pins")
    before = len(failures)
    bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    if len(bterms) != SIGNAL_PIN_COUNT:
        fail(f"{len(bterms)} signal pins, the block has {SIGNAL_PIN_COUNT}")
    spans = {}
    for bterm in bterms:
        name = bterm.getName()
        group = port_group(name)
        pins = bterm.getBPins()
        if group is None:
            fail(f"pin {name} belongs to no side")
            continue
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in PIN_LAYERS:
                fail(f"pin {name} is on {layer}")
        box = pins[0].getBBox()
        edge = edge_of(box, die)
        centre = (box.xMin() + box.xMax()) / 2
        spans.setdefault(group, []).append(centre)
        expected = {"clocks": "north", "outputs": "north", "west": "west", "east": "east"}.get(group, "south")
        if edge != expected:
            fail(f"pin {name} is on the {edge} edge, its group {group} belongs {expected}")
    middle = (die.xMin() + die.xMax()) / 2
    if "clocks" in spans and max(abs(x - middle) for x in spans["clocks"]) > 0.05 * die.dx():
        fail("clock pins are not at the middle of the north edge")
    if "outputs" in spans and max(spans["outputs"]) > middle:
        fail("output pins reach east of the middle of the north edge")
    for tap in range(TAPS):
        xs = spans.get(f"tap{tap}", [])
        if not xs:
            fail(f"tap {tap} has no pins")
            continue
        if min(xs) < middle:
            fail(f"tap {tap} pins reach the west half")
        if tap and spans.get(f"tap{tap - 1}") and min(xs) < max(spans[f"tap{tap - 1}"]):
            fail(f"tap {tap} pins are not east of tap {tap - 1}")
    if len(failures) == before:
        passed(f"{len(bterms)} signal pins on their sides and layers")

    # Layers: signals up to M7, supplies on M1, M2, M8 and M9, block supply pins on M9
    print("Layers")
    before = len(failures)
    signal_layers = settings["SIGNAL_LAYERS"]
    top = layer_number(signal_layers.split("-")[-1])
    if top != SIGNAL_TOP_LAYER:
        fail(f"SIGNAL_LAYERS {signal_layers} does not end at M{SIGNAL_TOP_LAYER}")
    used = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    # pdngen keeps the metal of its via stacks as short DRCFILL pads
                    if wire.isVia() or wire.getWireShapeType() == "DRCFILL":
                        continue
                    layer = wire.getTechLayer().getName()
                    used.add(layer)
                    if layer not in SUPPLY_LAYERS:
                        fail(f"{net.getName()} has a strap on {layer}")
                        break
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    layers = {box.getTechLayer().getName() for box in pin.getBoxes()}
                    if layers != {"M9"}:
                        fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not M9")
            if not net.getBTerms():
                fail(f"{net.getName()} has no block pin")
    if len(failures) == before:
        passed(f"signal layers {signal_layers}, supply straps on {', '.join(sorted(used))}")

    # Scan: every flop a scan flop on scan_en, each chain traced from scan_out back to scan_in
    print("Scan")
    before = len(failures)
    chains = int(settings["SCAN_CHAINS"])
    flops = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFHQN") or master.startswith("DFFHQx4"):
            fail(f"{inst.getName()} is a plain flop ({master})")
        if master.startswith("SDFH"):
            flops.add(inst.getName())
            if not driven_from_port(inst.findITerm("SE").getNet(), "scan_en"):
                fail(f"{inst.getName()}: SE is not driven from scan_en")
    seen = set()
    lengths = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_out[{chain}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            head = block.findBTerm(f"scan_in[{chain}]")
            if head is not None and head.getNet() == net:
                break
            driver = net_driver(net)
            if driver is None:
                fail(f"chain {chain} breaks at net {net.getName()}")
                break
            master = driver.getMaster().getName()
            if master.startswith(("BUF", "HB", "INV", "CKINV")):
                net = driver.findITerm("A").getNet()
                continue
            pin = "SI" if master.startswith("SDFH") else "D"
            if pin == "SI":
                if driver.getName() in seen:
                    fail(f"chain {chain} reaches {driver.getName()} a second time")
                    break
                seen.add(driver.getName())
                length += 1
            elif not master.startswith("DLL"):
                fail(f"chain {chain} passes {driver.getName()} ({master})")
                break
            net = driver.findITerm(pin).getNet()
        else:
            fail(f"chain {chain} does not reach scan_in[{chain}]")
        lengths.append(length)
    missing = len(flops - seen)
    if missing:
        fail(f"{missing} of {len(flops)} scan flops are on no chain")
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths) + 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
    if len(failures) == before:
        passed(f"{len(flops)} scan flops, chains of {lengths}")

    print(f"{len(failures)} failed" if failures else "All floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


main()
