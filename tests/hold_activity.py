#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df\w*$")
GATE = re.compile(r"^sg13g2_slgcp\w*$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INDEX = re.compile(r"(\[\d+\])+$")


class InputError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def group_of(instance):
    name = instance[:-4] if instance.endswith("_reg") else instance
    return INDEX.sub("", name)


def read_activity(path):
    if not path.is_file():
        raise InputError(f"no activity file {path}")
    activity = {}
    applying = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if applying or not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            applying = True
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed figures: {line[:120]}")
    if "clk" not in activity or activity["clk"][0] <= 0:
        raise InputError(f"{path}: no activity of the clock port clk")
    return activity


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"no netlist {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    in_module = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            in_module = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            if in_module:
                raise InputError(f"{path}: module inside a module: {statement[:80]}")
            in_module = True
            continue
        if not in_module:
            raise InputError(f"{path}: statement outside a module: {statement[:80]}")
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            if not right:
                raise InputError(f"{path}: unparsed assign: {statement[:80]}")
            aliases[unescape(left)] = unescape(right)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        if body.strip() and not pins:
            raise InputError(f"{path}: unparsed connections of {name}")
        instances[unescape(name)] = (cell, pins)
    if in_module:
        raise InputError(f"{path}: no endmodule")
    return instances, aliases


def read_power(path):
    if not path.is_file():
        raise InputError(f"no power file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise InputError(f"{path}: no header with instance, cell and total_w")
    column = lines[0].split("\t").index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[column])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
    return power


def clock_source(net, drivers, aliases):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, f"port {net}"
        instance, cell, pins = drivers[net]
        if GATE.match(cell):
            return instance, None
        if BUFFER.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return None, instance
    raise InputError(f"clock loop at {net}")


# load enables as yosys infers them from the rtl (opt_dff), by register
def rtl_enables(design_path):
    if not design_path.is_file():
        raise InputError(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    root = design_path.resolve().parent
    if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
        raise InputError("FLOW_HOME and PDK_ROOT must name the platform and the kit")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [
        platform / "sg13g2_stdcell_typ_1p20V_25C.lib",
        platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    for library in libraries:
        if not library.is_file():
            raise InputError(f"no Liberty file {library}")
    with tempfile.TemporaryDirectory() as work:
        dump = Path(work) / "registers.il"
        script = [f"read_liberty -lib {library}" for library in libraries]
        script += [
            "read_slang -D SYNTHESIS --ignore-assertions --top {} {}".format(
                design["top"], " ".join(str(root / file) for file in design["files"])),
            f"hierarchy -check -top {design['top']}",
            "proc",
            "flatten",
            "memory_collect",
            "memory_map",
            "opt_clean",
            "opt_dff",
            "opt_clean",
            f"tee -q -o {dump} dump t:$*dff*",
        ]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0 or not dump.is_file():
            raise InputError(f"yosys failed on {design_path}: {result.stderr.strip()[-400:]}")
        enables = {}
        cell = None
        for line in dump.read_text().splitlines():
            words = line.split()
            if words[:1] == ["cell"]:
                cell = words[1]
            elif words[:2] == ["connect", "\\Q"] and cell:
                for wire in re.findall(r"\\(\S+)", line):
                    enables.setdefault(group_of(wire), set()).add(cell.lstrip("$"))
    if not enables:
        raise InputError(f"yosys found no register in {design_path}")
    return enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder with activity/activity.tcl")
    parser.add_argument("netlist", type=Path, help="final gate netlist that the activity was taken on")
    parser.add_argument("--design", type=Path, help="design.json, adds the load enables that yosys infers")
    parser.add_argument("--output", type=Path, help="table file, default stdout")
    parser.add_argument("--hold", type=float, default=0.05, help="toggles per cycle below which a group holds")
    parser.add_argument("--clock-pin-uw", type=float, default=2.0,
                        help="clock net and leaf buffer power of one clock pin, uW")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
        power = read_power(arguments.signoff / "power" / "instances.tsv")
        instances, aliases = read_netlist(arguments.netlist)
        enables = rtl_enables(arguments.design) if arguments.design else None
    except InputError as error:
        print(f"HOLD ACTIVITY FAIL: {error}")
        return 1
    cycles_per_second = activity["clk"][0] / 2

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pins)

    groups = {}
    missing = []
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        output = "Q" if pins.get("Q") else "Q_N"
        key = f"{name}.{output}"
        if key not in activity or name not in power or not pins.get("CLK"):
            missing.append(key)
            continue
        gate, source = clock_source(pins["CLK"], drivers, aliases)
        group = groups.setdefault(group_of(name), {"rates": [], "watts": [], "gates": set(), "sources": set()})
        group["rates"].append(activity[key][0] / cycles_per_second)
        group["watts"].append(power[name])
        group["gates"].add(gate or "-")
        group["sources"].add(source or "-")
    if missing:
        print(f"HOLD ACTIVITY FAIL: {len(missing)} flip-flops without Q activity, power or clock, first {missing[0]}")
        return 1
    if not groups:
        print(f"HOLD ACTIVITY FAIL: no flip-flop in {arguments.netlist}")
        return 1

    rows = []
    for name, group in groups.items():
        rates = group["rates"]
        gates = sorted(group["gates"])
        gated = "no" if gates == ["-"] else ("yes" if "-" not in gates else "partly")
        root = ",".join(sorted(source for source in group["sources"] if source != "-")) or "-"
        if enables is None:
            enable = "not read"
        else:
            kinds = enables.get(name, {"not found"})
            enable = "/".join(sorted(kinds))
        rows.append({
            "group": name,
            "flops": len(rates),
            "mean": sum(rates) / len(rates),
            "max": max(rates),
            "uw": sum(group["watts"]) / len(rates) * 1e6,
            "gated": gated,
            "gate": gates[0] if len(gates) == 1 else f"{len(gates)} gates",
            "root": root,
            "enable": enable,
        })
    rows.sort(key=lambda row: (-row["flops"], row["group"]))

    lines = [
        f"# hold activity of {arguments.netlist} under {arguments.signoff / 'activity' / 'activity.tcl'}",
        f"# clk {cycles_per_second / 1e6:.3f} MHz, {sum(row['flops'] for row in rows)} flip-flops, "
        f"{len(rows)} registers; toggles per clk cycle on Q",
        "group\tflops\tmean\tmax\tuW per flop\tgated\tgate\tclock root\trtl register",
    ]
    for row in rows:
        lines.append("{group}\t{flops}\t{mean:.5f}\t{max:.5f}\t{uw:.3f}\t{gated}\t{gate}\t{root}\t{enable}".format(**row))

    # a gated flip-flop that holds still draws a little, measured on the gated registers
    gated_holding = [row for row in rows if row["gated"] == "yes" and row["mean"] < arguments.hold]
    residual_uw = (sum(row["uw"] * row["flops"] for row in gated_holding)
                   / max(1, sum(row["flops"] for row in gated_holding)))
    holding = [row for row in rows if row["gated"] == "no" and row["mean"] < arguments.hold]
    lines.append(f"# ungated registers that toggle in under {arguments.hold:.0%} of cycles on average: "
                 f"{len(holding)}, {sum(row['flops'] for row in holding)} flip-flops")
    lines.append(f"# saving per flip-flop: its own power less {residual_uw:.3f} uW (gated and holding, "
                 f"{sum(row['flops'] for row in gated_holding)} flip-flops), plus {arguments.clock_pin_uw} uW "
                 f"of clock net and leaf buffer (assumed)")
    lines.append("# group\tflops\tmean\tmax\tclock root\trtl register\tsaving mW")
    for row in holding[:arguments.top]:
        saving_mw = row["flops"] * (row["uw"] - residual_uw + arguments.clock_pin_uw) / 1e3
        lines.append(f"# {row['group']}\t{row['flops']}\t{row['mean']:.5f}\t{row['max']:.5f}\t"
                     f"{row['root']}\t{row['enable']}\t{saving_mw:.2f}")

    table = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(table)
    else:
        sys.stdout.write(table)
    print(f"HOLD ACTIVITY PASS: {len(rows)} registers, {sum(row['flops'] for row in rows)} flip-flops",
          file=sys.stderr if not arguments.output else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
