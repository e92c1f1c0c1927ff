#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
PASSES = {"sg13g2_buf": "A", "sg13g2_dlygate": "A", "sg13g2_inv": "A", "sg13g2_dllrq": "D"}
SYNCHRONIZER = re.compile(r"\.stage[01]_q_reg$")
PASSIVE = {"bondpad_70x70"}
STATEMENTS = {"module", "input", "output", "inout", "wire", "assign"}


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.parse()

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        index = 0
        while index < len(tokens):
            word = tokens[index][0]
            if word == "endmodule":
                index += 1
            elif word in STATEMENTS:
                index = self.after(tokens, index, ";")
            elif index + 2 < len(tokens) and tokens[index + 2][0] == "(":
                name = plain(tokens[index + 1][0])
                start = tokens[index][1]
                index, pins = self.connections(tokens, index + 3)
                self.masters[name] = word
                self.pins[name] = pins
                self.spans[name] = (start, tokens[index - 1][2])
            else:
                raise Failure(f"unparsed netlist text near {self.text[tokens[index][1]:tokens[index][1] + 80]!r}")

    @staticmethod
    def after(tokens, index, end):
        while tokens[index][0] != end:
            index += 1
        return index + 1

    @staticmethod
    def connections(tokens, index):
        pins = {}
        while tokens[index][0] != ")":
            if tokens[index][0] == ",":
                index += 1
                continue
            if tokens[index][0] != ".":
                raise Failure(f"positional connection near {tokens[index][0]!r}")
            pin = tokens[index + 1][0]
            index += 3
            net = []
            depth = 1
            while True:
                word = tokens[index][0]
                depth += (word == "(") - (word == ")")
                if depth == 0:
                    break
                net.append(word)
                index += 1
            pins[pin] = plain("".join(net)) if net else None
            index += 1
        return index + 2, pins

    def drivers(self, outputs):
        driven = {}
        for name, pins in self.pins.items():
            for pin in outputs.get(self.masters[name], ()):
                net = pins.get(pin)
                if net:
                    driven[net] = (name, pin)
        return driven


def plain(word):
    return word[1:] if word.startswith("\\") else word


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
            for name in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line):
                outputs[module].add(name)
    return outputs


def trace(netlist, outputs):
    driven = netlist.drivers(outputs)
    chains = []
    for number in range(CHAINS):
        mux = f"u_core.g_scan_out[{number}].u_mux"
        if mux not in netlist.pins:
            raise Failure(f"chain {number} has no scan-out mux {mux}")
        net = netlist.pins[mux].get("A1")
        flops, inverted, lockups, seen = [], False, 0, set()
        while True:
            if net is None or net in seen or re.fullmatch(r"\d+'[bB][01]", net):
                raise Failure(f"chain {number} is open, tied or looped at net {net} after {len(flops)} flip-flops")
            seen.add(net)
            if net not in driven:
                raise Failure(f"chain {number} stops at net {net}, which nothing drives")
            name, pin = driven[net]
            master = netlist.masters[name]
            if master.startswith("sg13g2_sdf") and pin == "Q":
                flops.append(name)
                net = netlist.pins[name].get("SCD")
                continue
            if re.fullmatch(rf"u_pad_rx_data_{number}\.\S+", name) and pin == "p2c":
                break
            step = next((step for prefix, step in PASSES.items() if master.startswith(prefix)), None)
            if step is None:
                raise Failure(f"chain {number} reaches {name} ({master}) before rx_data[{number}]")
            inverted ^= master.startswith("sg13g2_inv")
            lockups += master.startswith("sg13g2_dllrq")
            net = netlist.pins[name].get(step)
        chains.append({"flops": flops[::-1], "inverted": inverted, "lockups": lockups})

    # spare flip-flops stay off the chains until a metal change adds one
    scan = {name for name, master in netlist.masters.items()
            if master.startswith("sg13g2_sdf") and not name.startswith("spare_g")}
    plain_flops = sorted(name for name, master in netlist.masters.items() if re.match(r"sg13g2_(df|dl[lh])", master)
                         and not master.startswith("sg13g2_dllrq"))
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    problems = []
    if plain_flops:
        problems.append(f"{len(plain_flops)} registers have no scan twin ({plain_flops[0]})")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flip-flop sits on two chains")
    if set(on_chains) != scan:
        missing = sorted(scan - set(on_chains))
        problems.append(f"{len(missing)} scan flip-flops are on no chain ({missing[0] if missing else ''})")
    if problems:
        raise Failure("; ".join(problems))
    return chains


def vectors(chains, seed):
    lengths = [len(chain["flops"]) for chain in chains]
    longest = max(lengths)
    randomness = random.Random(seed)

    # chain contents to load, by position from the scan input. the last load puts 0 in every
    # synchronizer flop and 1 elsewhere, so that a shift which clears a domain shows as lost ones
    def walking_one(number, position):
        return int(position == (97 * number + 13) % lengths[number])

    def walking_zero(number, position):
        return int(position != (53 * number + 29) % lengths[number])

    def synchronizers_low(number, position):
        flops = chains[number]["flops"]
        return int(position >= len(flops) or not SYNCHRONIZER.search(flops[position]))

    noise = [[randomness.getrandbits(1) for _ in range(longest)] for _ in range(CHAINS)]
    loads = [
        ("zeros", lambda number, position: 0),
        ("ones", lambda number, position: 1),
        ("alternating", lambda number, position: position % 2),
        ("walking one", walking_one),
        ("walking zero", walking_zero),
        ("random", lambda number, position: noise[number][position]),
        ("synchronizers low", synchronizers_low),
        ("flush", lambda number, position: 0),
    ]
    stream = [[0] * (longest * len(loads)) for _ in range(CHAINS)]
    for phase, (_, content) in enumerate(loads):
        last = (phase + 1) * longest - 1
        for number in range(CHAINS):
            for position in range(longest):
                stream[number][last - position] = content(number, position)

    lines, checked = [], 0
    for cycle in range(longest * len(loads)):
        scan_in = expected = mask = 0
        for number in range(CHAINS):
            scan_in |= stream[number][cycle] << number
            source = cycle - lengths[number] + 1
            if source >= 0:
                expected |= (stream[number][source] ^ chains[number]["inverted"]) << number
                mask |= 1 << number
                checked += 1
        lines.append(f"{scan_in:02x} {expected:02x} {mask:02x}")
    return lines, checked, [name for name, _ in loads]


def broken_copy(netlist, chains, kind, path):
    text = netlist.text
    if kind == "link":
        flop = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        pin, value = "SCD", ""
    else:
        flop = "u_core.u_core_rst.u_bypass"
        pin, value = "S", "1'b0"
    if flop not in netlist.spans:
        raise Failure(f"cannot break {flop}: not in the netlist")
    start, end = netlist.spans[flop]
    block, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise Failure(f"cannot break {flop}/{pin}")
    Path(path).write_text(text[:start] + block + text[end:])
    return f"{flop}/{pin} set to ({value})"


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise RuntimeError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="broken", choices=["link", "bypass"],
                        help="simulate a copy with one chain link open or the core reset bypass stuck")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on PATH")
    for path in LIBERTY + SRAM_MODELS:
        if not path.is_file():
            raise RuntimeError(f"missing kit view {path}")

    # cell models from the kit's liberty, apart from the clock gate, which it leaves out
    cells = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in LIBERTY)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], work / "cells.log")
    models = [cells, HERE / "sg13g2_slgcp_1.v"] + SRAM_MODELS
    outputs = output_pins(models)

    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, outputs)
    simulated = Path(arguments.netlist).resolve()
    if arguments.broken:
        simulated = work / "broken.v"
        print("broken copy:", broken_copy(netlist, chains, arguments.broken, simulated))
        netlist = Netlist(simulated)
        chains = trace(netlist, outputs)

    # physical-only cells get empty modules, and a bond pad is a plain load on its port
    missing = sorted({master for master in netlist.masters.values() if master not in outputs})
    stubs = []
    for master in missing:
        pins = sorted({pin for name, connections in netlist.pins.items() if netlist.masters[name] == master
                       for pin, net in connections.items() if net})
        if pins and master not in PASSIVE:
            raise RuntimeError(f"no simulation model for {master}")
        declarations = "".join(f"    input {pin};\n" for pin in pins)
        stubs.append(f"module {master}({', '.join(pins)});\n{declarations}endmodule\n")
    (work / "stubs.v").write_text("".join(stubs))

    lines, checked, loads = vectors(chains, arguments.seed)
    (work / "vectors.hex").write_text("\n".join(lines) + "\n")
    synchronizers = [flop for chain in chains for flop in chain["flops"] if SYNCHRONIZER.search(flop)]
    if not synchronizers:
        raise Failure("no synchronizer flip-flop found on the chains")
    for number, chain in enumerate(chains):
        print(f"chain {number}: {len(chain['flops'])} flip-flops, {chain['lockups']} lockup latches"
              + (", inverting" if chain["inverted"] else ""))
    print(f"loads: {', '.join(loads)}; {len(synchronizers)} synchronizer flip-flops loaded with 0")

    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-j", str(arguments.jobs),
         "--threads", "1", "--Mdir", str(build), "-o", "scan_shift_tb",
         *map(str, models), str(work / "stubs.v"), str(simulated), str(HERE / "scan_shift_tb.sv")],
        work / "build.log")
    log = work / "run.log"
    with open(log, "w") as output:
        result = subprocess.run([str(build / "scan_shift_tb"), f"+vectors={work / 'vectors.hex'}"],
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    report = log.read_text()
    print(report, end="")
    passed = re.search(rf"^SCAN SHIFT PASS cycles={len(lines)} checked={checked}$", report, re.M)
    if result.returncode != 0 or not passed or "FAIL" in report:
        raise Failure(f"simulation did not pass, see {log}")
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {checked} bits checked")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        sys.exit(1)
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        print(f"SCAN SHIFT ERROR: {error}")
        sys.exit(2)
