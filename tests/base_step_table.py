#!/usr/bin/env -S openroad -python -no_splash -no_init
"""Setup slack of both lanes' base-step registers at global routing and at sign-off.

Reads the global-route stage's report (reports/5_1_base_step.txt), sign-off's endpoint slacks in
func at the slow corner (signoff/timing/func/slow_1p08V_125C/sta.tsv) and the final database,
in whose fan-in cones of the base-step registers it lists the ECO's weak-driver buffers.

    openroad -python -no_splash -no_init -exit tests/base_step_table.py BUILD [--signoff FOLDER]
"""
import argparse
import re
import sys
from pathlib import Path

import odb

ENDPOINT = re.compile(r"^(u_core\.u_lane(\d)\.base(\d)_step_q\[(\d+)\]_reg/D) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
DRIVE_BUFFER = re.compile(r"^eco_.*_drive_\d+$")


class CannotRun(Exception):
    pass


def global_route_slacks(path):
    if not path.is_file():
        raise CannotRun(f"no global-route report {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith(("max_delay", "Endpoint", "Delay", "---", "Required")):
            continue
        found = ENDPOINT.match(text)
        if found is None:
            raise CannotRun(f"unparsed line {number} of {path}: {text}")
        slacks[found[1]] = float(found[5])
    if not slacks:
        raise CannotRun(f"no base-step endpoint in {path}")
    return slacks


def signoff_slacks(path, names):
    if not path.is_file():
        raise CannotRun(f"no sign-off timing table {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup" and fields[5] in names:
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    missing = sorted(set(names) - set(slacks))
    if missing:
        raise CannotRun(f"{path} has no setup slack for {len(missing)} base-step endpoints ({missing[0]})")
    return slacks


def drive_buffers_in_cones(database, names):
    if not database.is_file():
        raise CannotRun(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    found = set()
    seen = set()
    stack = []
    for name in names:
        inst_name, pin = name.rsplit("/", 1)
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            raise CannotRun(f"{database} has no register {inst_name}")
        stack.append(inst.findITerm(pin))
    while stack:
        iterm = stack.pop()
        net = iterm.getNet()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            if DRIVE_BUFFER.match(inst.getName()):
                found.add(inst.getName())
            if inst.getMaster().isSequential() or inst.getMaster().getType() != "CORE":
                continue
            stack.extend(other for other in inst.getITerms() if other.isInputSignal())
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--signoff", type=Path)
    args = parser.parse_args()
    signoff = args.signoff or args.build / "signoff"
    try:
        at_route = global_route_slacks(args.build / "reports" / "5_1_base_step.txt")
        at_signoff = signoff_slacks(signoff / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv", at_route)
        buffers = drive_buffers_in_cones(args.build / "6_final.odb", at_route)
    except CannotRun as problem:
        print(f"BASE STEP TABLE FAIL: {problem}")
        return 1

    print(f"{'registers':24} {'global route':>13} {'sign-off':>9} {'largest loss':>13}  endpoint of the largest loss")
    for lane in "01":
        for register in "01":
            names = [name for name in at_route if name.startswith(f"u_core.u_lane{lane}.base{register}_step_q")]
            losses = {name: at_route[name] - at_signoff[name] for name in names}
            worst = max(losses, key=losses.get)
            print(f"{f'lane {lane} base{register}_step_q':24} {min(at_route[n] for n in names):13.3f} "
                  f"{min(at_signoff[n] for n in names):9.3f} {losses[worst]:13.3f}  {worst}")
    print(f"ECO weak-driver buffers in the base-step cones: {len(buffers)}" + (f" ({' '.join(buffers)})" if buffers else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
