#!/usr/bin/env -S openroad -python -no_splash -no_init
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

CONFIG = Path(__file__).resolve().parents[1] / "flow" / "config.tcl"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+)_(\d+)$")
FLOP = "sg13g2_sdfrbpq_1"
TIE_PORTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
NOT_LOGIC = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
SHOWN = 20


class CannotRun(Exception):
    pass


def read_settings(path):
    if not path.is_file():
        raise CannotRun(f"no flow settings at {path}")
    text = path.read_text()
    group = re.search(r"^set\s+spare_group\s+\{([^}]*)\}", text, re.M)
    numbers = {}
    for name in ("spare_reach", "spare_group_span"):
        found = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
        try:
            numbers[name] = float(found[1])
        except (TypeError, ValueError):
            raise CannotRun(f"{path} sets no numeric {name}") from None
    if group is None:
        raise CannotRun(f"{path} sets no spare_group")
    fields = group[1].split()
    if not fields or len(fields) % 2:
        raise CannotRun(f"{path}: spare_group is not a list of masters and counts")
    mix = Counter()
    for master, count in zip(fields[0::2], fields[1::2]):
        if not master.startswith("sg13g2_") or not count.isdigit() or int(count) == 0:
            raise CannotRun(f"{path}: spare_group entry '{master} {count}' is not a master and a count")
        mix[master] += int(count)
    return mix, numbers["spare_reach"], numbers["spare_group_span"]


def load_block(path):
    if not path.is_file():
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db.getChip().getBlock()


def name_of(inst):
    return inst.getName().replace("\\", "")


def pin_name(iterm):
    return f"{name_of(iterm.getInst())}/{iterm.getMTerm().getName()}"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_logic(inst):
    master = inst.getMaster()
    if master.getType() != "CORE" or master.getName().startswith(NOT_LOGIC):
        return False
    return not inst.getName().startswith("spare")


def is_clock_pin(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.getType() == "BLOCK":
        return pin.endswith("CLK")
    if not master.isCore():
        return False
    if master.getName().startswith("sg13g2_dl"):
        return pin in ("GATE", "GATE_N")
    return pin == "CLK"


def is_signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT") and is_signal(iterm)]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def tie_driver(net):
    sources = drivers(net)
    if len(sources) == 1 and isinstance(sources[0], odb.dbITerm):
        master = sources[0].getInst().getMaster().getName()
        if TIE_PORTS.get(master) == sources[0].getMTerm().getName():
            return sources[0].getInst()
    return None


def spare_groups(block, faults):
    groups = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getName().startswith("spare"):
            continue
        found = SPARE_NAME.match(inst.getName())
        master = inst.getMaster().getName()
        if found is None or master != "sg13g2_" + found[2]:
            faults.append(f"spare {name_of(inst)} ({master}) does not follow spare_gNNN_KIND_K")
            continue
        groups[int(found[1])].append(inst)
    return groups


def check_groups(block, groups, mix, span_um, faults):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    complete = {}
    if not groups:
        faults.append("no spare group in the database")
    missing = sorted(set(range(max(groups, default=-1) + 1)) - set(groups))
    if missing:
        faults.append(f"spare group numbers have gaps: g{missing[0]:03d} missing ({len(missing)} in all)")
    for group, members in sorted(groups.items()):
        label = f"spare group g{group:03d}"
        found = Counter(inst.getMaster().getName() for inst in members)
        indices = Counter((inst.getMaster().getName(), int(SPARE_NAME.match(inst.getName())[3])) for inst in members)
        expected = Counter((master, k) for master, count in mix.items() for k in range(count))
        if found != mix or indices != expected:
            short = ", ".join(f"{abs(mix[master] - found[master])} {master} "
                              f"{'missing' if found[master] < mix[master] else 'extra'}"
                              for master in sorted(set(mix) | set(found)) if found[master] != mix[master])
            faults.append(f"{label} incomplete: {short or 'cell numbers differ from the mix'}")
            continue
        placed = True
        for inst in members:
            box = inst.getBBox()
            if not inst.isPlaced():
                faults.append(f"{label}: {name_of(inst)} is not placed ({inst.getPlacementStatus()})")
                placed = False
            elif box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                    or box.yMax() > core.yMax():
                faults.append(f"{label}: {name_of(inst)} lies outside the core")
                placed = False
        if not placed:
            continue
        points = [centre(inst) for inst in members]
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        for inst, (x, y) in zip(members, points):
            distance = (abs(x - cx) + abs(y - cy)) / dbu
            if distance > span_um:
                faults.append(f"{label}: {name_of(inst)} lies {distance:.1f} um from the group centre, "
                              f"over {span_um:g} um")
        complete[group] = (cx, cy)
    return complete


def check_reach(block, complete, reach_um, faults, figures):
    dbu = block.getDbUnitsPerMicron()
    reach = reach_um * dbu
    buckets = defaultdict(list)
    for group, (x, y) in complete.items():
        buckets[(int(x // reach), int(y // reach))].append(group)
    sole = Counter()
    far = []
    for inst in block.getInsts():
        if not is_logic(inst):
            continue
        figures["logic cells"] += 1
        master = inst.getMaster()
        figures["logic area"] += master.getWidth() * master.getHeight() / dbu / dbu
        if not complete:
            continue
        x, y = centre(inst)
        column, row = int(x // reach), int(y // reach)
        nearest = None
        within = []
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for group in buckets.get((i, j), ()):
                    cx, cy = complete[group]
                    distance = abs(x - cx) + abs(y - cy)
                    if distance <= reach:
                        within.append(group)
                        nearest = distance if nearest is None else min(nearest, distance)
        if len(within) == 1:
            sole[within[0]] += 1
        if nearest is None:
            nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in complete.values()), default=float("inf"))
            far.append((nearest / dbu, name_of(inst)))
        figures["farthest"] = max(figures["farthest"], nearest / dbu)
    for distance, name in sorted(far, reverse=True):
        faults.append(f"logic cell {name} lies {distance:.1f} um from the nearest complete spare group, "
                      f"over {reach_um:g} um")
    if figures["logic cells"] == 0:
        faults.append("the database holds no logic cell")
    elif not complete:
        faults.append(f"no complete spare group, so all {figures['logic cells']} logic cells are out of reach")
    return sole


def check_pins(block, groups, faults, figures):
    serving = set()
    for members in groups.values():
        for inst in members:
            master = inst.getMaster()
            figures["cells"] += 1
            figures["spare area"] += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
            if master.getName() != FLOP and not inst.isDoNotTouch():
                faults.append(f"spare gate {name_of(inst)} lacks dont_touch")
            for iterm in inst.getITerms():
                if not is_signal(iterm):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.getIoType() == "INPUT":
                    check_input(iterm, net, pin, master.getName(), faults, serving)
                elif net is not None:
                    others = [other for other in net.getITerms() if other.getInst().getId() != inst.getId()]
                    if others or net.getBTerms():
                        loads = [pin_name(other) for other in others] + [bterm.getName() for bterm in net.getBTerms()]
                        chain = " (scan chain)" if master.getName() == FLOP else ""
                        faults.append(f"spare output {pin_name(iterm)} loaded{chain} by {len(loads)} pin{'s' if len(loads) > 1 else ''} "
                                      f"on net {net.getName()}, first {loads[0]}")
                if net is not None and is_clock_net(net):
                    faults.append(f"spare {pin_name(iterm)} is on clock net {net.getName()}")
    figures["ties"] = len(serving)


def check_input(iterm, net, pin, master, faults, serving):
    wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
    chain = " (scan chain)" if master == FLOP and pin in ("SCD", "SCE") else ""
    if net is None:
        faults.append(f"spare input {pin_name(iterm)} is on no net")
        return
    tie = tie_driver(net)
    if tie is None:
        sources = [pin_name(source) if isinstance(source, odb.dbITerm) else f"port {source.getName()}"
                   for source in drivers(net)]
        driven = f"driven by {', '.join(sources[:2])}" if sources else "which nothing drives"
        faults.append(f"spare input {pin_name(iterm)}{chain} is not tied: net {net.getName()}, {driven}")
    elif tie.getMaster().getName() != wanted:
        faults.append(f"spare input {pin_name(iterm)} is tied by {tie.getMaster().getName()} "
                      f"{name_of(tie)}, not {wanted}")
    else:
        serving.add(tie.getId())


# a tie net that also reaches a spare's own clock pin is not a clock net
def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    if tie_driver(net) is not None:
        return False
    return any(is_clock_pin(other) and not other.getInst().getName().startswith("spare")
               for other in net.getITerms())


def check(block, mix, reach_um, span_um):
    faults = []
    figures = Counter(farthest=0.0)
    groups = spare_groups(block, faults)
    complete = check_groups(block, groups, mix, span_um, faults)
    figures["groups"] = len(groups)
    figures["complete"] = len(complete)
    sole = check_reach(block, complete, reach_um, faults, figures)
    check_pins(block, groups, faults, figures)
    return faults, figures, groups, sole


def summary(label, faults, figures, reach_um):
    share = 100 * figures["spare area"] / figures["logic area"] if figures["logic area"] else 0.0
    lines = [
        f"{label}: {figures['groups']} spare groups ({figures['complete']} complete and placed), "
        f"{figures['cells']} spare cells",
        f"  spare area {figures['spare area']:.1f} um2, logic cells {figures['logic cells']} "
        f"with {figures['logic area']:.1f} um2, spare share {share:.2f} %",
        f"  farthest logic cell {figures['farthest']:.1f} um from a complete group (reach {reach_um:g} um)"
        if figures["complete"] else "  no complete group to measure the reach from",
        f"  tie cells serving spare pins {figures['ties']}",
    ]
    lines += [f"  {fault}" for fault in faults[:SHOWN]]
    if len(faults) > SHOWN:
        lines.append(f"  and {len(faults) - SHOWN} more")
    print("\n".join(lines))
    return lines


# the group whose removal leaves the most logic cells out of reach
def remove_group(block, groups, sole):
    if not groups:
        raise CannotRun("self-test: no spare group to remove")
    group = max(groups, key=lambda number: (sole[number], -number))
    for inst in list(block.getInsts()):
        found = SPARE_NAME.match(inst.getName())
        if found and int(found[1]) == group:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    return f"group g{group:03d} removed, {sole[group]} logic cells in its reach alone", ("from the nearest complete spare group", "spare group numbers have gaps")


def load_spare_output(block, groups):
    spare = None
    for inst in sorted((inst for members in groups.values() for inst in members), key=lambda inst: inst.getName()):
        if inst.getMaster().getName() == "sg13g2_inv_1":
            spare = inst
            break
    if spare is None:
        raise CannotRun("self-test: no spare inverter to wire")
    x, y = centre(spare)
    best = None
    for inst in block.getInsts():
        if not is_logic(inst) or inst.isDoNotTouch():
            continue
        cx, cy = centre(inst)
        distance = abs(cx - x) + abs(cy - y)
        if best is not None and distance >= best[0]:
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() == "INPUT" and is_signal(iterm) and not is_clock_pin(iterm):
                best = (distance, iterm)
                break
    if best is None:
        raise CannotRun("self-test: no logic input to load the spare with")
    load = best[1]
    load.disconnect()
    net = odb.dbNet_create(block, "spare_self_test_net")
    # odb refuses to connect a dont_touch cell, so the mark is lifted for the connection alone
    spare.setDoNotTouch(False)
    spare.findITerm("Y").connect(net)
    spare.setDoNotTouch(True)
    load.connect(net)
    return f"{pin_name(load)} on {name_of(spare)}/Y", ("spare output ",)


def main():
    parser = argparse.ArgumentParser(description="spare cell groups: mix, placement, reach, ties and loads")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--report", type=Path, help="summary file")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a removed group and a loaded spare output each fail")
    arguments = parser.parse_args()

    lines = []
    try:
        mix, reach_um, span_um = read_settings(CONFIG)
        block = load_block(arguments.odb)
        faults, figures, groups, sole = check(block, mix, reach_um, span_um)
        lines += [f"spare check of {arguments.odb}, mix, reach and span from {CONFIG.name}",
                  "mix " + ", ".join(f"{master} x{count}" for master, count in mix.items()) +
                  f", reach {reach_um:g} um, span {span_um:g} um"]
        lines += summary(arguments.odb.name, faults, figures, reach_um)

        if arguments.self_test:
            missed = []
            broken = 0
            for breaker in (lambda copy, found: remove_group(copy, found, sole), load_spare_output):
                try:
                    copy = load_block(arguments.odb)
                    label, expected = breaker(copy, spare_groups(copy, []))
                except CannotRun as error:
                    faults.append(str(error))
                    continue
                broken_faults, broken_figures, _, _ = check(copy, mix, reach_um, span_um)
                lines += summary(f"self-test, {label}", broken_faults, broken_figures, reach_um)
                if any(text in fault for fault in broken_faults for text in expected):
                    broken += 1
                else:
                    missed.append(label)
            if missed:
                faults.insert(0, f"self-test: the check passed a bad copy: {', '.join(missed)}")
            elif broken == 2:
                lines.append("self-test: both bad copies fail")
                print(lines[-1])
    except CannotRun as error:
        faults = [str(error)]
        figures = None

    if faults:
        verdict = f"SPARE CHECK FAIL: {'; '.join(faults[:3])}"
        if len(faults) > 3:
            verdict += f" (and {len(faults) - 3} more)"
    else:
        verdict = (f"SPARE CHECK PASS: {figures['groups']} groups, {figures['cells']} cells, farthest logic cell "
                   f"{figures['farthest']:.1f} um (reach {reach_um:g} um)")
    print(verdict)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines + [verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
