#!/usr/bin/env python3
"""Scan shift simulation of the stitched sccc_decoder netlist through all eight chains."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_ahb"]
SYNCHRONIZERS = ("sccc_sync", "sccc_reset_sync")
SRAMS = ("512x64", "512x32", "256x64", "64x64")
BENCH_MAX_CYCLES = 16384

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")


class Failure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise Failure(f"{command[0]} failed ({log}):\n  " + "\n  ".join(tail))


# Netlist from the database
def write_netlist(database, work):
    netlist = os.path.join(work, "sccc_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "4", script], os.path.join(work, "write_netlist.log"))
    return netlist


# Cell models and pin directions
def write_cell_models(work):
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"))
    return models


def pin_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions.setdefault(module, {})
                continue
            match = re.match(r"\s*(input|output|inout)\b([^;]*)", line)
            if module and match:
                names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^]]*\]", " ", match.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    directions[module][name] = match.group(1)
    return directions


# Synchronizer instance paths from the RTL hierarchy
def synchronizer_paths(rtl, top):
    bodies = {}
    for name in sorted(os.listdir(rtl)):
        if not name.endswith((".sv", ".v")):
            continue
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(os.path.join(rtl, name)).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise Failure(f"top module {top} not found in {rtl}")

    def children(module):
        body = bodies[module]
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            kind = match.group(1)
            if kind not in bodies or kind == module:
                continue
            position = match.end()
            if match.group(2):
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            name = re.match(r"\s*(\w+)\s*\(", body[position:])
            if name:
                yield kind, name.group(1)

    paths = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, name in children(module):
            path = prefix + name
            if kind in SYNCHRONIZERS:
                paths.append(path)
            else:
                pending.append((kind, path + "."))
    return sorted(paths)


# Netlist reader for the flat Verilog that OpenROAD writes
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.parent = {}
        self.read(path)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text + " "):
            escaped, word, constant, number, symbol = match.groups()
            tokens.append(escaped or word or constant or number or symbol)
        position = 0

        def net_at(position):
            """A net reference: name, name[bit], constant or a concatenation."""
            if tokens[position] == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    part, position = net_at(position)
                    nets.extend(part)
                return nets, position + 1
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
                name = f"{name}[{tokens[position + 1]}]"
                position += 3
            return [name], position

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule", "wire"):
                while token != "endmodule" and tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = net_at(position + 1)
                right, position = net_at(position + 1)
                for first, second in zip(left, right):
                    self.union(first, second)
                position += 1
                continue
            cell, name = tokens[position], tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise Failure(f"cannot read the netlist near {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        nets = []
                    else:
                        nets, position = net_at(position)
                    pins[pin] = nets
                position += 1
            self.instances[name] = (cell, pins)
            position += 2

    def connect(self, directions):
        """Drivers and loads of every net, after assign aliases."""
        self.drivers = {}
        self.loads = {}
        self.port_of = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            self.port_of.setdefault(net, []).append(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = self.find(nets[0])
                direction = directions[cell].get(pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise Failure("no model for cells " + ", ".join(sorted(missing)))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_flop(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


def buffer_kind(cell):
    """Parity of a one-input buffer or inverter; None for any other cell."""
    if re.match(r"sg13g2_(buf_|dlygate)", cell):
        return 0
    if cell.startswith("sg13g2_inv_"):
        return 1
    return None


def clock_root(netlist, net, seen=None):
    """Clock port behind buffers, inverters and clock gates."""
    seen = seen or set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return "?"
        instance, pin = drivers[0]
        if instance == "port":
            return pin
        cell = netlist.instances[instance][0]
        if buffer_kind(cell) is not None:
            net = netlist.net(instance, "A")
        elif "lgcp" in cell:
            net = netlist.net(instance, "CLK")
        else:
            return f"?{cell}"
    return "?"


def next_links(netlist, net, parity):
    """Scan inputs and scan_out ports fed by a net through buffers and inverters."""
    links = []
    pending = [(net, parity)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for port in netlist.port_of.get(net, []):
            match = re.fullmatch(r"scan_out\[(\d+)\]", port)
            if match:
                links.append(("port", int(match.group(1)), parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance][0]
            if is_scan_flop(cell) and pin == "SCD":
                links.append(("flop", instance, parity))
            elif buffer_kind(cell) is not None:
                output = "Y" if "Y" in netlist.instances[instance][1] else "X"
                pending.append((netlist.net(instance, output), parity ^ buffer_kind(cell)))
    return links


def trace_chain(netlist, index):
    """Flops of chain index in shift order, with the parity seen at scan_out."""
    port = f"scan_in[{index}]"
    if port not in netlist.ports:
        raise Failure(f"chain {index}: no port {port}")
    links = next_links(netlist, netlist.find(port), 0)
    flops = []
    members = set()
    while True:
        if len(links) != 1:
            where = flops[-1] if flops else port
            found = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            raise Failure(f"chain {index}: after {where} ({len(flops)} flops) the chain reaches {found}")
        kind, name, parity = links[0]
        if kind == "port":
            if name != index:
                raise Failure(f"chain {index}: scan_in[{index}] arrives at scan_out[{name}] after {len(flops)} flops")
            return flops, parity
        if name in members:
            raise Failure(f"chain {index}: loops back to {name}")
        members.add(name)
        flops.append(name)
        links = []
        for output, inversion in (("Q", 0), ("Q_N", 1)):
            net = netlist.net(name, output)
            if net is not None:
                links.extend(next_links(netlist, net, parity ^ inversion))


def first_stage(flop, paths):
    """A synchronizer's first stage: register stage1 of a synchronizer instance, any bit."""
    register = re.sub(r"\$.*$", "", flop.replace("/", "."))
    register = re.sub(r"\[\d+\]$", "", register)
    return register.endswith(".stage1") and any(register.startswith(path + ".") for path in paths)


# Simulation
def simulate(netlist_path, models, work, chains, margin, seed):
    length = max(len(flops) for flops, _ in chains.values()) if chains else 0
    cycles = length + margin + 1
    if cycles > BENCH_MAX_CYCLES:
        raise Failure(f"{cycles} cycles exceed the bench's {BENCH_MAX_CYCLES}")
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    sources = [
        os.path.join(ROOT, "tb", "scan", "sccc_scan_tb.sv"),
        os.path.join(ROOT, "tb", "scan", "sg13g2_slgcp_1.sv"),
        models,
        netlist_path,
        os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ] + [os.path.join(SRAM_MODELS, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in SRAMS]
    objects = os.path.join(work, "obj")
    started = time.time()
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "-O1", "-j", "4", "--build-jobs", "4", "--top-module", "sccc_scan_tb", "--Mdir", objects] + sources,
        os.path.join(work, "verilator.log"))
    print(f"Verilator build: {time.time() - started:.0f} s")

    trace_path = os.path.join(work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    run([os.path.join(objects, "Vsccc_scan_tb"), f"+cycles={cycles}", f"+pattern={pattern_path}",
         f"+trace={trace_path}"], os.path.join(work, "simulation.log"))
    samples = [line.strip() for line in open(trace_path)]
    if len(samples) != cycles or any(not re.fullmatch(r"[01]{8}", sample) for sample in samples):
        raise Failure(f"the bench wrote {len(samples)} readable samples for {cycles} cycles")
    observed = [[int(sample[CHAINS - 1 - chain]) for sample in samples] for chain in range(CHAINS)]
    inputs = [[bits[chain] for bits in pattern] for chain in range(CHAINS)]
    return inputs, observed, cycles


def delays_seen(inputs, observed, margin):
    """Every scan_in, delay and parity at which an output repeats an input, over at least margin cycles."""
    cycles = len(observed)
    found = []
    for source, pattern in enumerate(inputs):
        for delay in range(1, cycles - margin + 1):
            for parity in (0, 1):
                if all(observed[t] == pattern[t - delay] ^ parity for t in range(delay, cycles)):
                    found.append((source, delay, parity))
    return found


def describe(seen, index):
    texts = []
    for source, delay, parity in seen:
        text = str(delay)
        if parity:
            text += " inverted"
        if source != index:
            text += f" from scan_in[{source}]"
        texts.append(text)
    return ", ".join(texts) or "never"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="scan-stitched database (placed or final)")
    source.add_argument("--netlist", help="scan-stitched netlist written by OpenROAD")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder, for the synchronizers")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    os.makedirs(arguments.work, exist_ok=True)
    failures = []
    try:
        if arguments.odb:
            if not os.path.isfile(arguments.odb):
                raise Failure(f"no database {arguments.odb}")
            netlist_path = write_netlist(os.path.abspath(arguments.odb), arguments.work)
        else:
            netlist_path = os.path.abspath(arguments.netlist)
            if not os.path.isfile(netlist_path):
                raise Failure(f"no netlist {netlist_path}")
        print(f"Netlist: {os.path.relpath(netlist_path, ROOT)}")

        models = write_cell_models(arguments.work)
        directions = pin_directions([models, os.path.join(ROOT, "tb", "scan", "sg13g2_slgcp_1.sv")]
                                    + [os.path.join(SRAM_MODELS, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")
                                       for size in SRAMS])
        netlist = Netlist(netlist_path)
        netlist.connect(directions)
        synchronizers = synchronizer_paths(arguments.rtl, "sccc_decoder")
        if not synchronizers:
            raise Failure(f"no {' or '.join(SYNCHRONIZERS)} instance found in {arguments.rtl}")
        first_stages = [name for name, (cell, _) in netlist.instances.items()
                        if is_flop(cell) and first_stage(name, synchronizers)]
        print(f"Synchronizers: {', '.join(synchronizers)}; {len(first_stages)} first-stage flops")
        if not first_stages:
            raise Failure("no synchronizer first stage found in the netlist, so the chain ends cannot be judged")

        # Trace
        chains = {}
        for index in range(CHAINS):
            try:
                chains[index] = trace_chain(netlist, index)
            except Failure as failure:
                failures.append(str(failure))
                continue
            flops, parity = chains[index]
            clocks = sorted({clock_root(netlist, netlist.net(flop, "CLK")) for flop in flops})
            if clocks != [CHAIN_CLOCKS[index]]:
                failures.append(f"chain {index}: clocked by {', '.join(clocks)}, expected {CHAIN_CLOCKS[index]}")
            if first_stage(flops[-1], synchronizers):
                failures.append(f"chain {index}: ends on a synchronizer's first stage, {flops[-1]}")

        scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
        plain_flops = [name for name, (cell, _) in netlist.instances.items()
                       if is_flop(cell) and not is_scan_flop(cell)]
        stitched = set()
        for flops, _ in chains.values():
            stitched.update(flops)
        left_out = sorted(scan_flops - stitched)
        print(f"Scan flops: {len(scan_flops)}, on the chains: {len(stitched)}, flops without scan: {len(plain_flops)}")
        if left_out and len(chains) == CHAINS:
            failures.append(f"{len(left_out)} scan flops are on no chain, first {left_out[0]}")

        # Shift
        inputs, observed, cycles = simulate(netlist_path, models, arguments.work, chains, arguments.margin,
                                            arguments.seed)
        print(f"Shifted {cycles} cycles at 40 ns, scan_en = 1, test_mode = 1, resets inactive")
        print()
        print(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'seen at':>8}  {'first flop / last flop'}")
        for index in range(CHAINS):
            seen = delays_seen(inputs, observed[index], arguments.margin)
            seen_text = describe(seen, index)
            if index in chains:
                flops, parity = chains[index]
                print(f"{index:>5}  {CHAIN_CLOCKS[index]:<8} {len(flops):>6}  {seen_text:>8}  {flops[0]} / {flops[-1]}")
                if seen != [(index, len(flops), parity)]:
                    failures.append(f"chain {index}: pattern expected after {len(flops)} cycles, seen at {seen_text}")
            else:
                print(f"{index:>5}  {CHAIN_CLOCKS[index]:<8} {'-':>6}  {seen_text:>8}  not traced")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"cannot run: {error!r}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
