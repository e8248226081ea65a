# ============================================================================
# check_floorplan.py
# Floorplan and scan targets held against a placed database
# ============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [options]

import argparse
import csv
import os
import re
import sys
import tomllib

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 2.0
TREE_GROWTH_PCT = 7.3
HALO_UM = 2.0
CHANNEL_UM = (15.0, 17.0)
BANKS = 8
COLUMN_DEPTH = 4
RESERVED_PHASE = 0
CHAINS = 24
REGISTER_CHAIN = 23
MAX_CHAIN = 1000

# Column pairs: edge, and which column faces which way
PAIRS = {
    "fakeregfile_64x64": "west",
    "fakeregfile_128x64": "east",
}

# Edge and half of the edge for each interface prefix
PIN_SIDES = [
    ("ing_", "west", "upper"),
    ("egr_", "west", "lower"),
    ("stg_", "east", "upper"),
    ("res_", "east", "lower"),
    ("reg_", "north", None),
    ("scan_", "north", None),
    ("test_mode", "north", None),
    ("clk", "north", None),
    ("rst_n", "north", None),
]

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def tcl_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s*\??=\s*(\S*)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pin_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def through_buffers(net):
    """The net before any buffers and inverters that drive it."""
    # repair_design buffers scan_en as chains of up to about 80 stages
    for _ in range(1000):
        driver = driver_of(net)
        if driver is None or not PASS_THROUGH.match(driver.getMaster().getName()):
            return net
        source = driver.findITerm("A")
        if source is None or source.getNet() is None:
            return net
        net = source.getNet()
    return net


def loads_through_buffers(net, pin_name):
    """Instance pins named pin_name reached from net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name and FLOP.match(inst.getMaster().getName()):
                found.append(inst)
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def reaches_port(net, port_net_ids):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if current.getId() in port_net_ids:
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and PASS_THROUGH.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return False


def clock_source(inst):
    """Clock port behind a register, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if len(net.getBTerms()):
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.findITerm("CLK") or driver.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def first_stage(inst, domains):
    """A first synchronizer stage takes data from a port or a flop of the other clock."""
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if len(net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        if driver.getName() in domains:
            return domains[driver.getName()] != domains[inst.getName()]
        if not PASS_THROUGH.match(driver.getMaster().getName()):
            return False
        net = driver.findITerm("A").getNet()
    return False


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_settings(check, setup, floorplan, make, limits):
    top = limits["routing"]["top_layer"]
    for name in ("signal_layers", "clock_layers"):
        value = setup.get(name, "")
        check.item(f"settings:{name}", value.endswith(f"-{top}") and value.startswith("M"),
                   f"{value or 'missing'}, top layer {top}")
    check.item("settings:top_layer", setup.get("top_layer") == top, f"{setup.get('top_layer')}")
    check.item("settings:reserved_phase", setup.get("m7_reserved_phase") == str(RESERVED_PHASE),
               f"{setup.get('m7_reserved_phase')}, stated {RESERVED_PHASE}")
    check.item("settings:halo", float(floorplan.get("halo", "nan")) == HALO_UM,
               f"{floorplan.get('halo')} um")
    check.item("settings:aspect", float(floorplan.get("aspect", "nan")) == ASPECT,
               f"{floorplan.get('aspect')}")
    check.item("settings:utilization", float(make.get("UTIL", "nan")) == UTILIZATION_PCT,
               f"{make.get('UTIL')} %")


def check_outline(check, block, dbu, make):
    core = block.getCoreArea()
    die = block.getDieArea()
    aspect = core.dy() / core.dx()
    check.item("outline:aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
               f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.3f}")
    frozen = make.get("CORE_WIDTH", "")
    if frozen:
        check.item("outline:frozen", abs(core.dx() / dbu - float(frozen)) < 1.0 / dbu,
                   f"core width {core.dx() / dbu:.3f} um, frozen at {float(frozen):.3f} um")
    inside = die.xMin() <= core.xMin() and die.yMin() <= core.yMin() \
        and core.xMax() <= die.xMax() and core.yMax() <= die.yMax()
    check.item("outline:core", inside, f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")

    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())

    # Before the clock tree the design still lacks the growth of the tree
    # and its repair, 7.3% from placement to the routed design in run r11
    target = UTILIZATION_PCT
    stage = "after the clock tree"
    if not any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
        target = UTILIZATION_PCT / (1.0 + TREE_GROWTH_PCT / 100.0)
        stage = "placed, before the growth of the tree and repair"
    check.item("outline:utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f} % (cells, taps and macros over the core), target {target:.1f} % {stage}")


def pin_side(master):
    """Edge of the master, in R0, on which its signal pins lie."""
    width = master.getWidth()
    west = east = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.xMin() + box.xMax()) / 2
                if centre < width / 2:
                    west += 1
                else:
                    east += 1
    return "west" if west > east else "east"


def facing(inst):
    side = pin_side(inst.getMaster())
    mirrored = inst.getOrient() in ("MY", "R180")
    if mirrored:
        side = "east" if side == "west" else "west"
    return side


def check_macros(check, block, dbu):
    core = block.getCoreArea()
    halo = round(HALO_UM * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    for master_name, edge in PAIRS.items():
        banks = sorted((inst for inst in macros if inst.getMaster().getName() == master_name),
                       key=lambda inst: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", inst.getName())])
        check.item(f"macros:{master_name}:count", len(banks) == BANKS, f"{len(banks)} instances")
        if len(banks) != BANKS:
            continue

        columns = sorted({inst.getLocation()[0] for inst in banks})
        check.item(f"macros:{master_name}:columns", len(columns) == 2,
                   f"{len(columns)} columns at x = {[x / dbu for x in columns]} um")
        if len(columns) != 2:
            continue
        width = banks[0].getMaster().getWidth()
        outer_x = columns[0] if edge == "west" else columns[1]
        inner_x = columns[1] if edge == "west" else columns[0]

        # Outer column against its edge, inner column across the channel
        if edge == "west":
            gap = outer_x - core.xMin()
        else:
            gap = core.xMax() - (outer_x + width)
        check.item(f"macros:{master_name}:edge", halo <= gap <= halo + round(0.108 * dbu),
                   f"outer column {gap / dbu:.3f} um from the core's {edge} edge")
        channel = (columns[1] - (columns[0] + width)) / dbu
        check.item(f"macros:{master_name}:channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                   f"{channel:.3f} um between the columns")

        for bank, inst in enumerate(banks):
            name = f"macros:{master_name}:bank{bank}"
            x, y = inst.getLocation()
            column = "outer" if bank % 2 == 0 else "inner"
            expected_x = outer_x if column == "outer" else inner_x
            toward = "east" if x == columns[0] else "west"
            faces = facing(inst)
            check.item(name + ":column", x == expected_x, f"{column} column expected")
            check.item(name + ":orientation", faces == toward,
                       f"{inst.getOrient()}, pins face {faces}, channel to the {toward}")
            status = inst.getPlacementStatus()
            check.item(name + ":fixed", status in ("FIRM", "LOCKED", "COVER"), status)

            # Rows from the top: bank pair 2r, 2r+1 in row r
            same_column = sorted((other for other in banks if other.getLocation()[0] == x),
                                 key=lambda other: -other.getLocation()[1])
            row = same_column.index(inst)
            check.item(name + ":row", row == bank // 2 and len(same_column) == COLUMN_DEPTH,
                       f"row {row} from the top")

            box = inst.getHalo()
            sides = [] if box is None else [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            check.item(name + ":halo", len(sides) == 4 and min(sides) >= halo,
                       f"{[side / dbu for side in sides]} um")

    # Keep-outs: no cell within a halo of any macro, no macro within another's
    for inst in macros:
        bbox = inst.getBBox()
        keepout = (bbox.xMin() - halo, bbox.yMin() - halo, bbox.xMax() + halo, bbox.yMax() + halo)
        inside_core = core.xMin() <= bbox.xMin() and bbox.xMax() <= core.xMax() \
            and core.yMin() <= bbox.yMin() and bbox.yMax() <= core.yMax()
        check.item(f"keepout:{inst.getName()}:core", inside_core, "inside the core")
        intruders = []
        for other in cells + [m for m in macros if m is not inst]:
            obox = other.getBBox()
            if obox.xMin() < keepout[2] and obox.xMax() > keepout[0] \
                    and obox.yMin() < keepout[3] and obox.yMax() > keepout[1]:
                intruders.append(other.getName())
        check.item(f"keepout:{inst.getName()}", not intruders,
                   f"{len(intruders)} instances within {HALO_UM} um" + (f", e.g. {intruders[0]}" if intruders else ""))


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(check, block, table, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    by_name = {row["pin"]: row for row in table}
    placed = {}
    misses = []

    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misses.append(f"{name} has no shape")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        centre_x = (box.xMin() + box.xMax()) / 2
        centre_y = (box.yMin() + box.yMax()) / 2
        placed[name] = (edge, centre_x, centre_y, box.getTechLayer().getName())

        for prefix, side, half in PIN_SIDES:
            if name.startswith(prefix):
                if edge != side:
                    misses.append(f"{name} on the {edge} edge, {side} expected")
                elif half == "upper" and centre_y < middle:
                    misses.append(f"{name} in the lower half")
                elif half == "lower" and centre_y > middle:
                    misses.append(f"{name} in the upper half")
                break
        else:
            misses.append(f"{name} has no interface side")

        row = by_name.get(name)
        if row is None:
            misses.append(f"{name} is missing from the pin table")
        elif row["edge"] != edge or row["layer"] != placed[name][3]:
            misses.append(f"{name} on {edge} {placed[name][3]}, table {row['edge']} {row['layer']}")

    check.item("pins:sides", not misses, f"{len(placed)} pins" + (f", {len(misses)} misses, first: {misses[0]}" if misses else ""))

    # Order along each edge as the table gives it
    disorder = []
    for edge in ("west", "east", "north"):
        rows = sorted((row for row in table if row["edge"] == edge and row["pin"] in placed),
                      key=lambda row: int(row["order"]))
        positions = [placed[row["pin"]][2] if edge != "north" else placed[row["pin"]][1] for row in rows]
        for before, after, row in zip(positions, positions[1:], rows[1:]):
            if (edge != "north" and after >= before) or (edge == "north" and after <= before):
                disorder.append(f"{row['pin']} out of order on the {edge} edge")
    missing = [row["pin"] for row in table if row["pin"] not in placed]
    check.item("pins:order", not disorder and not missing,
               f"{len(disorder)} out of order, {len(missing)} listed but absent"
               + (f", first: {(disorder + missing)[0]}" if disorder or missing else ""))


def check_layers(check, block, tech, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    top_level = tech.findLayer(top).getRoutingLevel()

    high = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                is_supply = bterm.getSigType() in ("POWER", "GROUND")
                if is_supply and layer.getName() != supply:
                    high.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                if not is_supply and layer.getRoutingLevel() > top_level:
                    high.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            high.append(f"special wire on signal net {net.getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        for layer, low, high_x in wire_shapes(wire):
            if layer.getRoutingLevel() > top_level:
                high.append(f"net {net.getName()} on {layer.getName()}")
                break
    check.item("layers:top", not high, f"signals up to {top}, supply pins on {supply}"
               + (f", {len(high)} misses, first: {high[0]}" if high else ""))


def wire_shapes(wire):
    """(layer, x low, x high) of every segment, via box and patch of a signal wire."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                # The binding cannot fill a via's boxes from a wire shape,
                # so they are offset from the via's own
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x = shape.getViaXY()[0]
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), x + box.xMin(), x + box.xMax()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.xMax()))
    return shapes


def sbox_shapes(box):
    """(layer, x low, x high) of a special wire or of each layer of a special via."""
    if not box.isVia():
        return [(box.getTechLayer(), box.xMin(), box.xMax())]
    via = box.getBlockVia() or box.getTechVia()
    x = box.getViaXY()[0]
    return [(part.getTechLayer(), x + part.xMin(), x + part.xMax()) for part in via.getBoxes()]


def check_reserved(check, block, tech, dbu):
    m7 = tech.findLayer("M7")
    half = m7.getWidth() // 2
    die = block.getDieArea()
    tracks = [x for index, x in enumerate(block.findTrackGrid(m7).getGridX()) if index % 3 == RESERVED_PHASE]

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            for x in tracks:
                if box.xMin() <= x - half and box.xMax() >= x + half:
                    covered.add(x)
    check.item("reserved:obstructions", len(covered) == len(tracks),
               f"{len(covered)} of {len(tracks)} reserved M7 tracks covered over the die height")

    # Shapes of the block on M7: supply wires and vias, pins, signal wires
    shapes = []
    for net in block.getNets():
        found = [shape for swire in net.getSWires() for box in swire.getWires() for shape in sbox_shapes(box)]
        if net.getWire() is not None:
            found += wire_shapes(net.getWire())
        shapes += [(net.getName(), low, high) for layer, low, high in found
                   if layer is not None and layer.getName() == "M7"]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "M7":
                    shapes.append((bterm.getName(), box.xMin(), box.xMax()))

    intruders = []
    for name, low, high in shapes:
        for x in tracks:
            if low < x + half and high > x - half:
                intruders.append(f"{name} at x = {x / dbu:.3f} um")
                break
    check.item("reserved:free", not intruders,
               f"{len(shapes)} block shapes on M7" + (f", {len(intruders)} on reserved tracks, first: {intruders[0]}" if intruders else ""))


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    check.item("scan:swap", not plain, f"{len(flops)} flops" + (f", {len(plain)} without scan, first: {plain[0]}" if plain else ""))

    scan_enable = block.findBTerm("scan_en").getNet()
    test_mode = block.findBTerm("test_mode").getNet()
    enable_misses = [inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
                     and (inst.findITerm("SE").getNet() is None
                          or through_buffers(inst.findITerm("SE").getNet()).getId() != scan_enable.getId())]
    check.item("scan:enable", not enable_misses,
               "SE of every scan flop on scan_en" + (f", {len(enable_misses)} misses, first: {enable_misses[0]}" if enable_misses else ""))

    # Clock gates keep their test enable on scan_en | test_mode
    gate_misses = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        net = inst.findITerm("SE").getNet()
        driver = driver_of(through_buffers(net)) if net is not None else None
        if driver is None:
            gate_misses.append(inst.getName())
            continue
        inputs = [iterm.getNet() for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        sources = {through_buffers(net).getId() for net in inputs}
        if scan_enable.getId() not in sources or test_mode.getId() not in sources:
            gate_misses.append(inst.getName())
    check.item("scan:clock_gates", not gate_misses,
               "every clock gate's SE from scan_en and test_mode" + (f", first miss: {gate_misses[0]}" if gate_misses else ""))

    domains = {inst.getName(): clock_source(inst) for inst in flops}
    on_chain = {}
    for chain in range(CHAINS):
        name = f"scan:chain{chain}"
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            check.item(name, False, "scan ports missing or unconnected")
            continue
        out_id = scan_out.getNet().getId()
        members = []
        net = scan_in.getNet()
        problem = ""
        while True:
            if reaches_port(net, {out_id}) and members:
                break
            loads = loads_through_buffers(net, "SI")
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {len(members)} flops"
                break
            inst = loads[0]
            if inst.getName() in on_chain:
                problem = f"{inst.getName()} already on chain {on_chain[inst.getName()]}"
                break
            on_chain[inst.getName()] = chain
            members.append(inst)
            net = inst.findITerm("QN").getNet()
            if len(members) > len(flops):
                problem = "loop"
                break
        if problem:
            check.item(name, False, problem)
            continue
        clocks = {domains[inst.getName()] for inst in members}
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        ends_on_first = first_stage(members[-1], domains)
        ok = clocks == {expected} and len(members) <= MAX_CHAIN and not ends_on_first
        check.item(name, ok, f"{len(members)} flops on {sorted(c or 'none' for c in clocks)}"
                   + (", ends on a first synchronizer stage" if ends_on_first else ""))

    left = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check.item("scan:coverage", not left, f"{len(on_chain)} of {len(flops)} flops on chains"
               + (f", first left out: {left[0]}" if left else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets")
    parser.add_argument("database")
    parser.add_argument("--pins", default="flow/pins.csv")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--limits", default="signoff/flumendosa.limits.toml")
    args = parser.parse_args()

    check = Check()
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        setup = tcl_settings(args.setup)
        floorplan = tcl_settings(args.floorplan)
        make = make_settings(args.settings)
        table = pin_table(args.pins)

        # odb aborts the process on a file it cannot read, which also fails
        if not os.path.isfile(args.database):
            raise RuntimeError(f"{args.database} does not exist")
        print(f"reading {args.database}", flush=True)
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.database)
        if db is None or db.getChip() is None:
            raise RuntimeError(f"{args.database} holds no design")
        block = db.getChip().getBlock()
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        if unplaced:
            raise RuntimeError(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

        check_settings(check, setup, floorplan, make, limits)
        check_outline(check, block, dbu, make)
        check_macros(check, block, dbu)
        check_pins(check, block, table, dbu)
        check_layers(check, block, tech, limits)
        check_reserved(check, block, tech, dbu)
        check_scan(check, block)
    except Exception as error:
        print(f"FAIL input: {error}")
        check.failures += 1

    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


main()
