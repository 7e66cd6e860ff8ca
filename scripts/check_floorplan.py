"""Hold a placed Campbellite-CHN database and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import subprocess
import sys
from fnmatch import fnmatchcase

import odb

# Targets of the specification and its plan
MACRO_TABLE = {
    "u_mask1": ("R90", (20, 20)),
    "u_mask0": ("MXR90", (198, 20)),
    "u_bank0": ("MX", (282.36, 20)),
    "u_bank1": ("MX", (722.4, 20)),
    "u_bank2": ("R0", (130, 973)),
    "u_bank3": ("R0", (570, 973)),
    "u_coef0": ("R0", (1231, 482)),
    "u_coef1": ("MXR90", (1529.22, 20)),
}
PIN_SIDES = [
    ("notch", ["s_axis_*"]),
    ("west", ["m_axis_*"]),
    ("south", ["reg_*", "clk", "rst_n", "cfg_clk", "cfg_rst_n", "scan_*"]),
]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"
UTILIZATION = 0.52
ASPECT = 1.5
NOTCH_SHARE = (0.40, 0.45)
CHAIN_CLOCKS = ["clk"] * 7 + ["cfg_clk"]
ASYNC_INPUTS = {"rst_n", "cfg_rst_n"}
LOCATION_TOLERANCE_UM = 0.01

SETTINGS_TCL = r"""
source [lindex $argv 0]
proc numbers {value} { return "\[[join $value ,]\]" }
proc words {value} {
    set quoted {}
    foreach word $value { lappend quoted "\"$word\"" }
    return "\[[join $quoted ,]\]"
}
set fields {}
foreach name {die_area notch notch_leg} { lappend fields "\"$name\": [numbers [set $name]]" }
foreach name {macro_halo utilization_target utilization_tolerance placed_utilization_max notch_leg_utilization_max} {
    lappend fields "\"$name\": [set $name]"
}
foreach name {signal_layers async_inputs} { lappend fields "\"$name\": [words [set $name]]" }
set macros {}
foreach {wrapper orientation location} $macro_places {
    lappend macros "\"$wrapper\": \[\"$orientation\", [numbers $location]\]"
}
lappend fields "\"macro_places\": {[join $macros ,]}"
set groups {}
foreach {edge patterns layer span} $pin_groups {
    lappend groups "\[\"$edge\", [words $patterns], \"$layer\", [numbers $span]\]"
}
lappend fields "\"pin_groups\": \[[join $groups ,]\]"
set chains {}
foreach {clock count} $scan_chains { lappend chains "\[\"$clock\", $count\]" }
lappend fields "\"scan_chains\": \[[join $chains ,]\]"
puts "{[join $fields ,]}"
"""


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_TCL, capture_output=True, text=True, env=env)
    if result.returncode:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def overlaps(a, b):
    """Interiors of two (x0, y0, x1, y1) boxes meet."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def um_box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# Hold repair puts delay cells into scan paths, and they pass the data on
# like buffers.
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def is_filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(iterm):
    """('port', name), ('inst', inst) or ('none', None) for the driver of a pin, seen through buffers."""
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return "port", bterms[0].getName()
        found = driver(net)
        if found is None:
            break
        inst = found.getInst()
        if not is_buffer(inst):
            return "inst", inst
        net = inst.findITerm("A").getNet()
    return "none", None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        found = driver(net)
        if found is None:
            return None
        inst = found.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def check_settings(check, settings):
    if settings["utilization_target"] != UTILIZATION:
        check.fail(f"setting utilization_target is {settings['utilization_target']}, the plan's start is {UTILIZATION}")
    for wrapper, (orientation, location) in MACRO_TABLE.items():
        placed = settings["macro_places"].get(wrapper)
        if placed is None or placed[0] != orientation or tuple(placed[1]) != location:
            check.fail(f"setting macro_places has {wrapper} at {placed}, the plan has {orientation} {location}")
    low, high = settings["signal_layers"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        check.fail(f"setting signal_layers {low}..{high} leaves {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
    if set(settings["async_inputs"]) != ASYNC_INPUTS:
        check.fail(f"setting async_inputs is {settings['async_inputs']}, the asynchronous inputs are {sorted(ASYNC_INPUTS)}")
    chains = [clock for clock, count in settings["scan_chains"] for _ in range(count)]
    if chains != CHAIN_CLOCKS:
        check.fail(f"setting scan_chains gives {chains}, the plan has {CHAIN_CLOCKS}")
    for edge, patterns, layer, span in settings["pin_groups"]:
        if layer not in PIN_LAYERS:
            check.fail(f"pin group {patterns} is set on {layer}")


def check_outline(check, die, notch):
    """Bounding box of 1.5:1 and a north-east notch of 40% of the width by 45% of the height."""
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > 0.001:
        check.fail(f"outline is {width} x {height} um, not {ASPECT}:1")
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    if abs(notch_width - NOTCH_SHARE[0] * width) > 0.5 or abs(notch_height - NOTCH_SHARE[1] * height) > 0.5:
        check.fail(f"notch is {notch_width:.1f} x {notch_height:.1f} um, not 40% x 45% of the outline")
    if notch[2] != die[2] or notch[3] != die[3]:
        check.fail(f"notch {notch} is not at the north-east corner of {die}")


def check_macros(check, block, dbu, die, notch):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    seen = {}
    for inst in macros:
        name = inst.getName()
        wrappers = [w for w in MACRO_TABLE if f".{w}." in f".{name}"]
        if len(wrappers) != 1:
            check.fail(f"macro {name} matches {len(wrappers)} entries of the plan's table")
            continue
        wrapper = wrappers[0]
        seen[wrapper] = inst
        orientation, location = MACRO_TABLE[wrapper]
        box = um_box(inst.getBBox(), dbu)
        if inst.getOrient() != orientation:
            check.fail(f"macro {wrapper} is {inst.getOrient()}, the plan has {orientation}")
        if abs(box[0] - location[0]) > LOCATION_TOLERANCE_UM or abs(box[1] - location[1]) > LOCATION_TOLERANCE_UM:
            check.fail(f"macro {wrapper} is at ({box[0]:.3f}, {box[1]:.3f}), the plan has {location}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {wrapper} is not fixed ({inst.getPlacementStatus()})")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            check.fail(f"macro {wrapper} lies outside the die")
        if overlaps(box, notch):
            check.fail(f"macro {wrapper} reaches into the notch")
    for wrapper in MACRO_TABLE:
        if wrapper not in seen:
            check.fail(f"no macro found for {wrapper}")
    names = list(seen)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(um_box(seen[first].getBBox(), dbu), um_box(seen[second].getBBox(), dbu)):
                check.fail(f"macros {first} and {second} overlap")
    check.note(f"macros: {len(seen)} of {len(MACRO_TABLE)} found")


def check_keepouts(check, block, dbu, notch, tech, halo):
    count = 0
    for inst in block.getInsts():
        if overlaps(um_box(inst.getBBox(), dbu), notch):
            count += 1
            if count <= 5:
                check.fail(f"instance {inst.getName()} lies in the notch")
    if count > 5:
        check.fail(f"{count} instances lie in the notch in all")

    halos = [(inst.getName(), (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
             for inst in block.getInsts() if inst.getMaster().isBlock() for b in [um_box(inst.getBBox(), dbu)]]
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = um_box(inst.getBBox(), dbu)
        for name, keepout in halos:
            if overlaps(box, keepout):
                count += 1
                if count <= 5:
                    check.fail(f"cell {inst.getName()} lies in the halo of {name}")
    if count > 5:
        check.fail(f"{count} cells lie in macro halos in all")
    for row in block.getRows():
        if overlaps(um_box(row.getBBox(), dbu), notch):
            check.fail(f"row {row.getName()} reaches into the notch")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(um_box(box, dbu), notch):
                    check.fail(f"pin {bterm.getName()} reaches into the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(um_box(sbox, dbu), notch):
                    check.fail(f"grid shape of {net.getName()} on {describe_sbox(sbox)} lies in the notch")
                    break
    hard = [b for b in block.getBlockages() if not b.isSoft()]
    if not any(contains(um_box(b.getBBox(), dbu), notch) for b in hard):
        check.fail("no hard placement blockage covers the notch")
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if contains(um_box(o.getBBox(), dbu), notch)}
    missing = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and layer.getName() not in covered]
    if missing:
        check.fail(f"no routing obstruction covers the notch on {', '.join(missing)}")


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def describe_sbox(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return f"via {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
    return sbox.getTechLayer().getName()


def check_pins(check, block, dbu, die, notch):
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in PIN_SIDES if any(fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            check.fail(f"port {name} has no side in the plan")
            continue
        boxes = [(box.getTechLayer().getName(), um_box(box, dbu)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() == "NONE" for bpin in bterm.getBPins()):
            check.fail(f"port {name} is not placed")
            continue
        for layer, box in boxes:
            if layer not in PIN_LAYERS:
                check.fail(f"port {name} is on {layer}")
            side = pin_side(box, die, notch)
            if side != wanted[0]:
                check.fail(f"port {name} is on the {side} edge, the plan has the {wanted[0]} edge")
        sides[wanted[0]] = sides.get(wanted[0], 0) + 1
    check.note("pins: " + ", ".join(f"{count} on the {side} edge" for side, count in sorted(sides.items())))


def pin_side(box, die, notch):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    if box[3] == notch[1] and notch[0] <= box[0] and box[2] <= notch[2]:
        return "notch"
    return "inner"


def check_layers(check, block, tech, dbu, notch):
    top_signal = SIGNAL_LAYERS[-1]
    signal_layers = set(SIGNAL_LAYERS)
    level = block.getMaxRoutingLayer()
    allowed = tech.findLayer(top_signal).getRoutingLevel()
    if level < 1 or level > allowed:
        check.fail(f"the database's top routing layer is level {level}, the limit is {top_signal} (level {allowed})")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        if via.getTopLayer().getName() == CHIP_LAYER:
                            check.fail(f"grid of {net.getName()} has a via up to {CHIP_LAYER}")
                            break
                    elif sbox.getTechLayer().getName() not in GRID_WIRE_LAYERS:
                        check.fail(f"grid of {net.getName()} has a wire on {sbox.getTechLayer().getName()}")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box in wire_shapes(wire, dbu):
            if layer not in signal_layers:
                check.fail(f"net {net.getName()} is routed on {layer}, above {top_signal}")
                break
            if overlaps(box, notch):
                check.fail(f"net {net.getName()} is routed through the notch on {layer}")
                break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND") and layer != "TopMetal1":
                    check.fail(f"supply pin {bterm.getName()} is on {layer}, not TopMetal1")


def wire_shapes(wire, dbu):
    """(layer, box) for each segment and via of a routed wire, boxes in um."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None:
                yield layer.getName(), (min(last[0], x) / dbu, min(last[1], y) / dbu,
                                        max(last[0], x) / dbu, max(last[1], y) / dbu)
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if last is not None:
                point = (last[0] / dbu, last[1] / dbu, last[0] / dbu, last[1] / dbu)
                yield bottom.getName(), point
                yield top.getName(), point
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding of getRect takes its four offsets as
            # arguments and returns none of them. A router patch spans a
            # fraction of a micron, so the point it is drawn from stands
            # for it.
            if last is not None:
                yield layer.getName(), (last[0] / dbu, last[1] / dbu, last[0] / dbu, last[1] / dbu)


def check_utilization(check, settings, floorplan, placed, dbu, notch):
    """Starting utilization from the floorplan's cells, the placed one overall and under the notch."""
    core = um_box(placed.getCoreArea(), dbu)
    halo = settings["macro_halo"]
    taken = [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), core)
             for b in (um_box(inst.getBBox(), dbu) for inst in placed.getInsts() if inst.getMaster().isBlock())]
    taken.append(clip(notch, core))

    def free_area(region):
        region = clip(region, core)
        whole = (region[2] - region[0]) * (region[3] - region[1])
        return whole - union_area([clip(box, region) for box in taken])

    def cell_area(block, region=None):
        total = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_filler(master):
                continue
            if region is not None:
                box = um_box(inst.getBBox(), dbu)
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                if not (region[0] <= x < region[2] and region[1] <= y < region[3]):
                    continue
            total += master.getWidth() * master.getHeight() / dbu / dbu
        return total

    free = free_area(core)
    start = cell_area(floorplan) / free
    target = settings["utilization_target"]
    tolerance = settings["utilization_tolerance"]
    check.note(f"utilization at the start: {start:.1%} of {free:.0f} um2 left free by macros and halos, target {target:.0%}")
    if abs(start - target) > tolerance:
        check.fail(f"starting utilization {start:.1%} is more than {tolerance:.0%} from the target {target:.0%}")
    whole = cell_area(placed) / free
    limit = settings["placed_utilization_max"]
    check.note(f"utilization after placement: {whole:.1%}, at most {limit:.0%}")
    if whole > limit:
        check.fail(f"placed utilization {whole:.1%} is above {limit:.0%}")
    leg = settings["notch_leg"]
    under = cell_area(placed, leg) / free_area(leg)
    limit = settings["notch_leg_utilization_max"]
    check.note(f"utilization under the notch after placement: {under:.1%}, at most {limit:.0%}")
    if under > limit:
        check.fail(f"placed utilization under the notch is {under:.1%}, above {limit:.0%}")


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and inst.findITerm("SCD") is None and inst.findITerm("GCLK") is None]
    if plain:
        check.fail(f"{len(plain)} flops have no scan input, for example {plain[0]}")
    domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}

    first_stages = set()
    for inst in flops:
        kind, source = source_of(inst.findITerm("D"))
        first = False
        if kind == "inst" and source.getName() in domain and domain[source.getName()] != domain[inst.getName()]:
            first = True
        elif kind == "port" and source in ASYNC_INPUTS:
            first = True
        elif kind == "inst" and source.getMaster().getName().startswith("sg13g2_tie"):
            reset_kind, reset_source = source_of(inst.findITerm("RESET_B"))
            first = reset_kind == "port" and reset_source in ASYNC_INPUTS
        if first:
            first_stages.add(inst.getName())

    enable = block.findBTerm("scan_en")
    chained = {}
    lengths = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        members = trace_chain(check, block, chain)
        if members is None:
            continue
        lengths[chain] = len(members)
        for inst in members:
            if inst.getName() in chained:
                check.fail(f"flop {inst.getName()} is in chains {chained[inst.getName()]} and {chain}")
            chained[inst.getName()] = chain
            if domain[inst.getName()] != clock:
                check.fail(f"chain {chain} holds {inst.getName()} on {domain[inst.getName()]}, not {clock}")
            kind, source = source_of(inst.findITerm("SCE"))
            if (kind, source) != ("port", enable.getName()):
                check.fail(f"scan enable of {inst.getName()} comes from {source}")
        if members and members[-1].getName() in first_stages:
            check.fail(f"chain {chain} ends on synchroniser first stage {members[-1].getName()}")
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        check.fail(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    clk_lengths = [lengths[c] for c, clock in enumerate(CHAIN_CLOCKS) if clock == "clk" and c in lengths]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        check.fail(f"clk chains are {clk_lengths} flops long, not balanced within one flop")
    check.note(f"scan: {len(flops)} flops, chains {[lengths.get(c) for c in range(len(CHAIN_CLOCKS))]}, "
               f"{len(first_stages)} synchroniser first stages")


def trace_chain(check, block, chain):
    """The flops from scan_in[chain] to scan_out[chain], or None when the path breaks."""
    start = block.findBTerm(f"scan_in[{chain}]")
    end = block.findBTerm(f"scan_out[{chain}]")
    if start is None or end is None or start.getNet() is None or end.getNet() is None:
        check.fail(f"scan ports of chain {chain} are missing or unconnected")
        return None
    members = []
    net = start.getNet()
    limit = len(block.getInsts())
    while len(members) <= limit:
        pins, ports = scan_successors(net)
        if end in ports and not pins:
            return members
        if len(pins) != 1 or ports:
            check.fail(f"chain {chain} forks or breaks after {len(members)} flops at net {net.getName()}")
            return None
        inst = pins[0].getInst()
        members.append(inst)
        net = inst.findITerm("Q").getNet()
        if net is None:
            check.fail(f"chain {chain} breaks at {inst.getName()}")
            return None
    check.fail(f"chain {chain} loops")
    return None


def scan_successors(net):
    """Scan inputs and scan outputs that a net reaches through buffers only."""
    pins, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            name = iterm.getMTerm().getName()
            if name == "SCD":
                pins.append(iterm)
            elif name == "A" and is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    ports = [p for p in ports if p.getName().startswith("scan_out")]
    return pins, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan's database, for the starting utilization")
    parser.add_argument("database", help="the placed database")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.setup)
    check_settings(check, settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = um_box(block.getDieArea(), dbu)
    if die != tuple(settings["die_area"]):
        check.fail(f"die is {die}, the setting is {settings['die_area']}")
    notch = tuple(settings["notch"])
    check_outline(check, die, notch)

    check_macros(check, block, dbu, die, notch)
    check_keepouts(check, block, dbu, notch, tech, settings["macro_halo"])
    check_pins(check, block, dbu, die, notch)
    check_layers(check, block, tech, dbu, notch)
    start = odb.dbDatabase.create()
    odb.read_db(start, args.floorplan)
    check_utilization(check, settings, start.getChip().getBlock(), block, dbu, notch)
    check_scan(check, block)

    for note in check.notes:
        print(note)
    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
