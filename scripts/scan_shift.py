#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
# Output pins of the cells that can drive a scan net.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BENCH_PASS = "scan shift passed"
TIMEOUT_S = 1800


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(words, index):
    """Read one net expression, a name with an optional bit select or a constant."""
    word = words[index]
    if word == ")":
        return "", index
    name = word[1:] if word.startswith("\\") else word
    index += 1
    if words[index] == "[":
        close = words.index("]", index)
        name += "[" + "".join(words[index + 1:close]) + "]"
        index = close + 1
    return name, index


def read_netlist(path, top):
    """Ports, instances and assign aliases of the top module of a flat netlist."""
    words = tokens(Path(path).read_text())
    start = None
    for index in range(len(words) - 1):
        if words[index] == "module" and words[index + 1].lstrip("\\") == top:
            start = index
            break
    if start is None:
        raise ValueError(f"module {top} not found in {path}")

    ports = {}
    instances = []
    aliases = {}
    index = words.index(";", start) + 1
    while words[index] != "endmodule":
        word = words[index]
        if word in ("input", "output", "inout", "wire"):
            end = words.index(";", index)
            width = 1
            body = words[index + 1:end]
            if body and body[0] == "[":
                width = abs(int(body[1]) - int(body[3])) + 1
                body = body[5:]
            if word != "wire":
                for name in body:
                    if name != ",":
                        ports[name.lstrip("\\")] = (word, width)
            index = end + 1
        elif word == "assign":
            left, index = net_name(words, index + 1)
            right, index = net_name(words, index + 1)
            aliases[left] = right
            index = words.index(";", index) + 1
        else:
            master = word
            name = words[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                pin = words[index + 1]
                net, index = net_name(words, index + 3)
                pins[pin] = net
                index += 1
            instances.append(Instance(master, name, pins))
            index = words.index(";", index) + 1
    return ports, instances, aliases


def trace_chains(ports, instances, aliases, scan_in, scan_out):
    """Follow each chain back from its scan output to its scan input, through buffers and inverters."""
    drivers = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (inst, pin)

    count = ports[scan_out][1]
    if ports.get(scan_in, (None, 0))[1] != count:
        raise ValueError(f"{scan_in} and {scan_out} differ in width")

    chains = []
    problems = []
    for chain in range(count):
        net = f"{scan_out}[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        problem = None
        while net != f"{scan_in}[{chain}]":
            while net in aliases:
                net = aliases[net]
            if net == f"{scan_in}[{chain}]":
                break
            if net.startswith(scan_in + "["):
                problem = f"starts at {net}"
                break
            if net not in drivers:
                where = f"before {flops[-1].name}" if flops else f"before {scan_out}[{chain}]"
                problem = f"broken {where}: net '{net or 'open'}' has no cell driving it"
                break
            inst, pin = drivers[net]
            if inst.name in seen:
                problem = f"loops at {inst.name}"
                break
            seen.add(inst.name)
            if "SI" in inst.pins and pin in ("Q", "QN"):
                flops.append(inst)
                inversions += pin == "QN"
                net = inst.pins["SI"]
            elif re.match(r"(BUF|HB)", inst.master) and pin == "Y":
                net = inst.pins["A"]
            elif inst.master.startswith("INV") and pin == "Y":
                inversions += 1
                net = inst.pins["A"]
            else:
                problem = f"passes through {inst.master} {inst.name}"
                break
        if not problem and not flops:
            problem = "holds no flop"
        if problem:
            problems.append(f"chain {chain} {problem}")
        flops.reverse()
        chains.append({"flops": flops, "inverted": inversions % 2})

    scan_flops = {inst.name for inst in instances if "SI" in inst.pins}
    stitched = [flop.name for chain in chains for flop in chain["flops"]]
    missing = scan_flops - set(stitched)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[:3]}")
    if len(stitched) != len(set(stitched)):
        problems.append("a scan flop is on two chains")
    return chains, problems


def write_include(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    Path(path).write_text(
        "// Written by scripts/scan_shift.py from the netlist under test.\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist with stitched chains")
    parser.add_argument("--top", default="sylhet_bpu")
    parser.add_argument("--out", required=True, help="folder for the chain table, include and log")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--bench", required=True, help="the shift testbench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # CHAINS FROM THE NETLIST
    try:
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        chains, problems = trace_chains(ports, instances, aliases, "scan_in", "scan_out")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL scan shift: netlist {args.netlist} could not be read: {error}")
        return 1

    with open(out / "chains.txt", "w") as table:
        table.write("chain length inverted first last\n")
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            first = flops[0].name if flops else "-"
            last = flops[-1].name if flops else "-"
            table.write(f"{index} {len(flops)} {chain['inverted']} {first} {last}\n")
    print((out / "chains.txt").read_text(), end="")
    for problem in problems:
        print(f"FAIL scan chain: {problem}")
    if problems:
        print("FAIL scan shift: the chains are not whole, nothing was simulated")
        return 1

    # SHIFT SIMULATION
    write_include(out / "chains.svh", chains)
    command = shlex.split(args.simulator) + ["-I", str(out), "-f", args.models, args.netlist, args.bench,
                                             f"+seed={args.seed}"]
    start = time.time()
    with open(out / "simulation.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"{error}\n")
            status = "none"
    seconds = time.time() - start
    lines = (out / "simulation.log").read_text().splitlines()
    shown = [line for line in lines if line.startswith(("chain ", "ERROR"))]
    for line in shown or lines[-5:]:
        print(line)
    if status != 0 or BENCH_PASS not in lines:
        print(f"FAIL scan shift: simulation exit {status} after {seconds:.0f} s, see {out / 'simulation.log'}")
        return 1
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"PASS scan shift: {len(chains)} chains, {total} flops, pattern returned intact "
          f"({seconds:.0f} s of simulation)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
