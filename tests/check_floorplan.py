#!/usr/bin/env -S openroad -python -no_splash -no_init
import argparse
import os
import re
import sys
from pathlib import Path

import odb

# the floorplan sizes the core for 52% with the scan flops' area counted ahead, and placement
# buffering, the lockup latches and the first hold repairs move the figure by one or two points
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
HALO_UM = 20.0
CHAINS = 8
LOWEST_SIGNAL_LAYER = "Metal1"
TOP_SIGNAL_LAYER = "Metal5"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KIT_LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", f"{SRAM}.lef"]

SUPPLIES = ["vdd", "vss", "iovdd", "iovss"]
SIGNAL_PADS = {
    "north": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "scan_en", "test_mode"],
    "south": ["rx_clk", "rx_valid", "rx_frame"] + [f"rx_data_{bit}" for bit in range(17)],
    "west": [f"rx_data_{bit}" for bit in range(17, 36)],
    "east": ["ev_clk", "ev_valid"] + [f"ev_data_{bit}" for bit in range(16)],
}
BANK_ORIENT = {0: "R0", 1: "MX"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
CHAIN_PASSES = {"sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_dlygate": "A", "sg13g2_dllrq": "D"}


class Layout:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        self.insts = list(block.getInsts())
        self.routed = any(net.getWire() is not None for net in block.getNets())

    def um(self, value):
        return value / self.dbu

    def area_um2(self, box):
        return self.um(box.xMax() - box.xMin()) * self.um(box.yMax() - box.yMin())

    def macros(self):
        return [inst for inst in self.insts if inst.getMaster().getType() == "BLOCK"]

    def cells(self):
        return [inst for inst in self.insts if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]


def find(block, name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def plain(name):
    return name.replace("\\", "")


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def read_pending(path):
    rows = {}
    if path is None or not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("floorplan-"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def setting(settings, name, problems):
    if name not in settings:
        problems.append(f"the flow's settings give no {name}")
        return None
    return settings[name]


def check_utilization(layout, settings):
    problems = []
    core = layout.block.getCoreArea()
    core_um2 = layout.area_um2(core)
    if core_um2 <= 0:
        return False, "the database has no core area"
    cell_um2 = sum(layout.area_um2(inst.getBBox()) for inst in layout.cells())
    macro_um2 = sum(layout.area_um2(inst.getBBox()) for inst in layout.macros())
    percent = 100 * (cell_um2 + macro_um2) / core_um2
    if not layout.routed and abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"{percent:.1f}% lies outside {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}%")
    target = setting(settings, "utilization", problems)
    if target is not None and abs(float(target) * 100 - UTILIZATION_PCT) > 1e-6:
        problems.append(f"the flow sizes the core for {float(target) * 100:g}%, not {UTILIZATION_PCT:g}%")
    text = (f"{percent:.1f}% = (cells {cell_um2 / 1e6:.3f} + macros {macro_um2 / 1e6:.3f} mm2) "
            f"over a core of {core_um2 / 1e6:.3f} mm2")
    if layout.routed:
        text += "; routed, with the tree and repair buffers, so only the placed database is held to the target"
    return not problems, "; ".join([text] + problems)


def check_square(layout, settings):
    core = layout.block.getCoreArea()
    width, height = layout.um(core.xMax() - core.xMin()), layout.um(core.yMax() - core.yMin())
    rows = list(layout.block.getRows())
    if not rows:
        return False, "the database has no rows"
    row_height = layout.um(rows[0].getSite().getHeight())
    text = f"core {width:.2f} x {height:.2f} um"
    if abs(width - height) > row_height:
        return False, f"{text}, which differ by more than one row ({row_height:g} um)"
    return True, text


def check_halos(layout, settings):
    problems = []
    halo = setting(settings, "macro_halo", problems)
    if halo is not None and abs(float(halo) - HALO_UM) > 1e-6:
        problems.append(f"the flow's macro_halo is {float(halo):g} um, not {HALO_UM:g}")
    macros = layout.macros()
    if not macros:
        return False, "the database has no macro"
    margin = round(HALO_UM * layout.dbu)
    rows = list(layout.block.getRows())
    cells = layout.cells()
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
        crossing = [row.getName() for row in rows if overlaps(row.getBBox(), x0, y0, x1, y1)]
        inside = [plain(inst.getName()) for inst in cells if inst.isPlaced() and overlaps(inst.getBBox(), x0, y0, x1, y1)]
        if crossing:
            problems.append(f"{len(crossing)} rows enter the halo of {plain(macro.getName())} ({crossing[0]})")
        if inside:
            problems.append(f"{len(inside)} cells sit in the halo of {plain(macro.getName())} ({inside[0]})")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(macros)} macros keep {HALO_UM:g} um free of rows and cells"


def pad_side(layout, inst):
    die = layout.block.getDieArea()
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"north": die.yMax() - y, "south": y - die.yMin(), "east": die.xMax() - x, "west": x - die.xMin()}
    return min(distances, key=distances.get), x, y


def check_pads(layout, settings):
    problems = []
    found = {}
    for inst in layout.insts:
        named = re.match(r"^u_pad_(\w+)\.", inst.getName())
        if named and inst.getMaster().getType().startswith("PAD"):
            found[named[1]] = pad_side(layout, inst)
    expected = {name: side for side, names in SIGNAL_PADS.items() for name in names + [f"{kind}_{side}" for kind in SUPPLIES]}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    misplaced = sorted(f"{name} on the {found[name][0]} edge" for name in expected if name in found and found[name][0] != expected[name])
    if missing:
        problems.append(f"{len(missing)} pads are missing ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"pads with no side in the plan: {', '.join(extra[:4])}")
    if misplaced:
        problems.append(f"{len(misplaced)} pads on the wrong edge: {', '.join(misplaced[:4])}")

    def along(side, axis):
        names = [name for name in SIGNAL_PADS[side] if name in found and found[name][0] == side]
        return sorted(names, key=lambda name: found[name][axis])

    south, west, east = along("south", 1), along("west", 2), along("east", 2)
    if south and south[0] != "rx_clk":
        problems.append(f"rx_clk is not the first south pad from the south-west corner ({south[0]} is)")
    south_bits = [int(name.rsplit("_", 1)[1]) for name in south if name.startswith("rx_data_")]
    if south_bits != sorted(south_bits, reverse=True):
        problems.append("rx_data on the south edge does not count down from the corner")
    west_bits = [int(name.rsplit("_", 1)[1]) for name in west]
    if west_bits != sorted(west_bits):
        problems.append("rx_data on the west edge does not count up from the corner")
    if "ev_clk" in east and abs(east.index("ev_clk") - (len(east) - 1) / 2) > 1:
        problems.append(f"ev_clk is pad {east.index('ev_clk') + 1} of {len(east)} on the east edge, not in the middle")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(found)} pads on their edges, receive bus round the south-west corner, ev_clk mid-bus"


def check_macros(layout, settings):
    problems = []
    banks, strangers = {0: [], 1: []}, []
    for inst in layout.macros():
        named = re.match(r"^u_core\.u_bank(\d)_(\d)\.u_sram\.u_macro$", inst.getName())
        if not named or int(named[1]) not in banks or inst.getMaster().getName() != SRAM:
            strangers.append(plain(inst.getName()))
            continue
        banks[int(named[1])].append(inst)
    if strangers:
        problems.append(f"{len(strangers)} macros are no bank of the plan ({strangers[0]})")
    for lane, insts in banks.items():
        if len(insts) != 6:
            problems.append(f"lane {lane} has {len(insts)} banks, not 6")
        turned = [plain(inst.getName()) for inst in insts if inst.getOrient() != BANK_ORIENT[lane]]
        if turned:
            problems.append(f"{len(turned)} lane {lane} banks are not {BANK_ORIENT[lane]} ({turned[0]})")
    if banks[0] and banks[1]:
        north = min(inst.getBBox().yMin() for inst in banks[0])
        south = max(inst.getBBox().yMax() for inst in banks[1])
        if north <= south:
            problems.append("lane 0 banks do not all stand above the band and lane 1 banks below it")
        else:
            band = layout.um(north - south)
    if problems:
        return False, "; ".join(problems)
    return True, f"lane 0 banks R0 above a band of {band:.1f} um, lane 1 banks MX below it"


def check_layers(layout, settings):
    problems = []
    value = setting(settings, "signal_layers", problems)
    if value is None:
        return False, problems[0]
    named = re.fullmatch(r"(\w+)-(\w+)", value)
    layers = [layout.tech.findLayer(name) for name in named.groups()] if named else []
    if not named or None in layers or any(layer.getRoutingLevel() == 0 for layer in layers):
        return False, f"signal_layers {value} is not a range of two routing layers"
    low, top = (layer.getRoutingLevel() for layer in layers)
    lowest = layout.tech.findLayer(LOWEST_SIGNAL_LAYER).getRoutingLevel()
    if low < lowest or low > top:
        problems.append(f"signals start on {named[1]}")
    if named[2] != TOP_SIGNAL_LAYER:
        problems.append(f"signals end on {named[2]}, not {TOP_SIGNAL_LAYER}")
    recorded = (layout.block.getMinRoutingLayer(), layout.block.getMaxRoutingLayer())
    if recorded[1] > 0 and recorded != (low, top):
        problems.append(f"the database records routing levels {recorded[0]} to {recorded[1]}, the settings {low} to {top}")
    if problems:
        return False, "; ".join(problems)
    return True, f"signals on {value}"


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def wire_levels(net):
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return levels
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            levels.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            levels.update((via.getTopLayer().getRoutingLevel(), via.getBottomLayer().getRoutingLevel()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            levels.update((via.getTopLayer().getRoutingLevel(), via.getBottomLayer().getRoutingLevel()))


# A chip port sits on its own pad cell's pad pin, at the top signal layer or below, and no
# signal wire runs above that layer
def check_ports(layout, settings):
    top = layout.tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    pads = {}
    for inst in layout.insts:
        if not inst.getMaster().getType().startswith("PAD") or inst.getMaster().getName().startswith("bondpad"):
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                pads.setdefault(iterm.getNet().getName(), []).append(inst.getBBox())
    problems = []
    ports = 0
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"port {bterm.getName()} has no shape")
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() > top:
                problems.append(f"port {bterm.getName()} has a shape on {layer.getName() if layer else 'no layer'}")
            elif not any(inside(box, pad) for pad in pads.get(net.getName() if net else "", [])):
                problems.append(f"port {bterm.getName()} has a shape off its pad cell")
            else:
                ports += 1
    wired = 0
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        levels = wire_levels(net)
        wired += bool(levels)
        if levels and max(levels) > top:
            problems.append(f"net {net.getName()} is routed above {TOP_SIGNAL_LAYER}")
    if problems:
        return False, f"{len(problems)} problems, first {problems[0]}"
    return True, f"{wired} routed signal nets end on {TOP_SIGNAL_LAYER} or lower, {ports} port shapes on their pad cells' pins at or below it"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_chain(layout, number):
    mux = find(layout.block, f"u_core.g_scan_out[{number}].u_mux")
    if mux is None:
        return None, f"chain {number} has no scan-out mux"
    net = mux.findITerm("A1").getNet()
    flops = []
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            return None, f"chain {number} stops at net {plain(net.getName())}, which nothing drives"
        inst, master = source.getInst(), source.getInst().getMaster().getName()
        if SCAN_FLOP.match(master):
            flops.append(plain(inst.getName()))
            net = inst.findITerm("SCD").getNet()
        elif re.fullmatch(rf"u_pad_rx_data_{number}\.[^.]+", inst.getName()) and inst.getMaster().getType().startswith("PAD"):
            return flops, None
        else:
            step = next((pin for prefix, pin in CHAIN_PASSES.items() if master.startswith(prefix)), None)
            if step is None:
                return None, f"chain {number} reaches {plain(inst.getName())} ({master}) before rx_data[{number}]"
            net = inst.findITerm(step).getNet()
    return None, f"chain {number} loops or ends on an open pin after {len(flops)} flip-flops"


def check_chains(layout, settings):
    # spare flip-flops stay off the chains until a metal change adds one
    scan = {plain(inst.getName()) for inst in layout.insts
            if SCAN_FLOP.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_g")}
    unscanned = [plain(inst.getName()) for inst in layout.insts if PLAIN_FLOP.match(inst.getMaster().getName())]
    if not scan:
        return False, f"no scan flip-flop in the database ({len(unscanned)} plain flip-flops)"
    problems, lengths, chained = [], [], set()
    for number in range(CHAINS):
        flops, fault = trace_chain(layout, number)
        if fault:
            problems.append(fault)
            continue
        lengths.append(len(flops))
        twice = chained & set(flops)
        if twice:
            problems.append(f"chain {number} shares {len(twice)} flip-flops with another")
        chained |= set(flops)
    if unscanned:
        problems.append(f"{len(unscanned)} flip-flops have no scan twin ({unscanned[0]})")
    if not problems and chained != scan:
        problems.append(f"{len(scan - chained)} scan flip-flops are on no chain ({sorted(scan - chained)[0]})")
    text = f"{len(lengths)} of {CHAINS} chains traced, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
    return not problems, "; ".join([text] + problems)


CHECKS = {
    "utilization": check_utilization,
    "square": check_square,
    "halos": check_halos,
    "pads": check_pads,
    "macros": check_macros,
    "layers": check_layers,
    "chains": check_chains,
    "ports": check_ports,
}


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.def_file:
        kit = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
        for name in KIT_LEFS:
            odb.read_lef(db, str(kit / name))
        odb.read_def(db.getTech(), arguments.def_file)
    else:
        odb.read_db(db, arguments.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("the layout holds no block")
    return Layout(chip.getBlock())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db", nargs="?", default="build/flow/3_place.odb")
    parser.add_argument("--def", dest="def_file", help="read a DEF with the kit's LEFs instead of a database")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' holds every item")
    arguments = parser.parse_args()

    for path in ([arguments.def_file] if arguments.def_file else [arguments.db]) + [arguments.config]:
        if not Path(path).is_file():
            print(f"FAIL {path} does not exist")
            return 1
    layout = load(arguments)
    settings = read_settings(arguments.config)
    pending = read_pending(None if arguments.pending == "none" else arguments.pending)

    passed = failed = 0
    for name, check in CHECKS.items():
        key = f"floorplan-{name}"
        ok, text = check(layout, settings)
        if ok and key in pending:
            ok, text = False, f"{text}; nothing fails under the pending row {key}: remove the row"
        elif not ok and key in pending:
            print(f"OPEN {name}: {text} [open: {pending[key]}]")
            continue
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        passed += ok
        failed += not ok
    print(f"floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


# openroad's python turns any SystemExit into status 1, so the status leaves by os._exit
status = main()
sys.stdout.flush()
os._exit(status)
