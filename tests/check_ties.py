#!/usr/bin/env -S openroad -python -no_splash -no_init
import argparse
import re
import sys
from pathlib import Path

import odb

TIE_PORTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
PLACE_SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "place.tcl"
SHOWN = 20


class CannotRun(Exception):
    pass


def read_bounds(path):
    settings = {}
    if not path.is_file():
        raise CannotRun(f"no placement script at {path}")
    for line in path.read_text().splitlines():
        found = re.match(r"\s*set\s+(tie_max_loads|tie_reach)\s+(\S+)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    try:
        return int(settings["tie_max_loads"]), float(settings["tie_reach"])
    except (KeyError, ValueError):
        raise CannotRun(f"{path} sets no numeric tie_max_loads and tie_reach") from None


def load_block(path):
    if not path.is_file():
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return db.getChip().getBlock()


def center(iterm):
    box = iterm.getBBox()
    return box.xCenter(), box.yCenter()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")


def tie_loads(inst):
    output = inst.findITerm(TIE_PORTS[inst.getMaster().getName()])
    net = output.getNet()
    if net is None:
        return output, None, []
    return output, net, [iterm for iterm in net.getITerms() if iterm.getInst().getId() != inst.getId()]


def is_tie(inst):
    return inst.getMaster().getName() in TIE_PORTS


def has_driver(net):
    if any(iterm.isOutputSignal() for iterm in net.getITerms()):
        return True
    return any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms())


def check(block, max_loads, reach_um):
    dbu = block.getDbUnitsPerMicron()
    faults = []
    figures = {"ties": 0, "loads": 0, "most": 0, "farthest": 0.0}

    # loads and reach of every tie cell
    for inst in block.getInsts():
        if not is_tie(inst):
            continue
        figures["ties"] += 1
        output, net, loads = tie_loads(inst)
        name = inst.getName().replace("\\", "")
        if net is None:
            faults.append(f"tie cell {name} drives no net")
            continue
        if net.getBTerms():
            faults.append(f"tie cell {name} drives a port")
        if not loads:
            faults.append(f"tie cell {name} serves no pin")
        if len(loads) > max_loads:
            faults.append(f"tie cell {name} serves {len(loads)} pins, over {max_loads}")
        figures["loads"] += len(loads)
        figures["most"] = max(figures["most"], len(loads))
        # an antenna diode counts as a load but stands where the router needed it
        x, y = center(output)
        for load in loads:
            if load.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                continue
            load_x, load_y = center(load)
            distance = (abs(load_x - x) + abs(load_y - y)) / dbu
            figures["farthest"] = max(figures["farthest"], distance)
            if distance > reach_um:
                faults.append(f"{pin_name(load)} is {distance:.1f} um from its tie cell {name}, over {reach_um:g} um")

    # inputs of cells and macros left open or on a net that nothing drives
    for inst in block.getInsts():
        master = inst.getMaster()
        if not (master.isCore() or master.getType() == "BLOCK"):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            if net is None:
                faults.append(f"input {pin_name(iterm)} is on no net")
            elif not has_driver(net):
                faults.append(f"input {pin_name(iterm)} is on net {net.getName()}, which nothing drives")
    return faults, figures


def report(label, faults, figures, reach_um):
    print(f"{label}: {figures['ties']} tie cells serve {figures['loads']} pins, at most {figures['most']} "
          f"a cell, farthest {figures['farthest']:.1f} um (reach {reach_um:g} um)")
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")


def shared_tie(block):
    ties = [inst for inst in block.getInsts() if is_tie(inst)]
    if not ties:
        raise CannotRun("the database holds no tie cell")
    return max(ties, key=lambda inst: len(tie_loads(inst)[2]))


def break_reach(block):
    tie = shared_tie(block)
    x, y = tie.getLocation()
    tie.setLocation(x + 200 * block.getDbUnitsPerMicron(), y)
    return "from its tie cell"


def break_loads(block, max_loads):
    tie = shared_tie(block)
    _, net, loads = tie_loads(tie)
    x, y = center(loads[0])
    others = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != tie.getMaster().getName() or inst.getId() == tie.getId():
            continue
        for load in tie_loads(inst)[2]:
            if load.getInst().getMaster().isCore():
                load_x, load_y = center(load)
                others.append((abs(load_x - x) + abs(load_y - y), load))
    others.sort(key=lambda entry: entry[0])
    if len(loads) + len(others) <= max_loads:
        raise CannotRun("too few constant pins to overload a tie cell")
    for _, load in others[:max_loads + 1 - len(loads)]:
        load.disconnect()
        load.connect(net)
    return f"pins, over {max_loads}"


def break_open(block):
    _, _, loads = tie_loads(shared_tie(block))
    if not loads:
        raise CannotRun("the busiest tie cell serves no pin")
    loads[-1].disconnect()
    return "is on no net"


def main():
    parser = argparse.ArgumentParser(description="shared tie cells: loads, reach and open constant pins")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a far tie cell, an overloaded one and an open pin each fail")
    arguments = parser.parse_args()

    try:
        max_loads, reach_um = read_bounds(PLACE_SCRIPT)
        block = load_block(arguments.odb)
        faults, figures = check(block, max_loads, reach_um)
        report(arguments.odb.name, faults, figures, reach_um)
        if figures["ties"] == 0:
            raise CannotRun("the database holds no tie cell")

        if arguments.self_test:
            cases = {
                "tie cell moved 200 um": break_reach,
                f"{max_loads + 1} pins on one tie cell": lambda copy: break_loads(copy, max_loads),
                "constant pin disconnected": break_open,
            }
            missed = []
            for label, breaker in cases.items():
                copy = load_block(arguments.odb)
                expected = breaker(copy)
                broken_faults, broken_figures = check(copy, max_loads, reach_um)
                report(f"self-test, {label}", broken_faults, broken_figures, reach_um)
                if not any(expected in fault for fault in broken_faults):
                    missed.append(label)
            if missed:
                print(f"FAIL: the check passed a bad input: {', '.join(missed)}")
                return 1
            print("self-test PASS: every bad input fails")

    except CannotRun as error:
        print(f"FAIL: {error}")
        return 2

    if faults:
        print(f"FAIL: {len(faults)} tie faults")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
