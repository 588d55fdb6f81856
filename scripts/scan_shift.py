#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift simulation
# =============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

WAY_CHAINS = 4
TOP_CHAINS = 20
TOP_OWN_CHAINS = range(16, 20)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHL\w+|DLL\w+)_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
MODEL_GATE = "ICGx1_ASAP7_75t_R"

# The reset synchronizer's two stages are the only flops left out of scan
UNSCANNED = re.compile(r"u_reset\W+u_sync\W+stage[12]")

LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIB_FLAVOURS = ["RVT", "LVT", "SLVT"]


class ScanError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.nets = set()
        self.instances = {}
        self.aliases = []


def read_expression(tokens, position):
    """One connection expression: a net, a bit or part select, a constant or a concatenation"""
    bits = []
    token = tokens[position]
    if token == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return bits, position
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            return bits, position + 5
        return [f"{name}[{high}]"], position + 3
    return [name], position


# Fill, tap and decap cells have no pins, and a top holds millions of them
PINLESS = re.compile(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\);[ \t]*\n", re.M)


def read_netlist(path):
    with open(path) as handle:
        return PINLESS.sub("", handle.read())


def parse_netlist(path):
    tokens = tokenize(read_netlist(path))
    modules = {}
    position = 0
    module = None

    while position < len(tokens):
        token = tokens[position]

        # Module header and end
        if token == "module":
            module = Module(net_name(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue

        # Declarations
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            direction = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = net_name(tokens[position])
                    module.nets.add(name)
                    if direction in ("input", "output", "inout"):
                        module.ports[name] = direction
                        module.widths[name] = width
                position += 1
            position += 1
            continue

        # Port-to-net aliases
        if token == "assign":
            left, position = read_expression(tokens, position + 1)
            position += 1
            right, position = read_expression(tokens, position)
            module.aliases.extend(zip(left, right))
            position += 1
            continue

        # Instances
        master = net_name(token)
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = net_name(tokens[position])
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ScanError(f"{path}: connection by order at instance {name} is not read")
            pin = tokens[position + 1]
            bits, position = read_expression(tokens, position + 3)
            pins[pin] = bits
            position += 1
        module.instances[name] = (master, pins)
        position += 2

    return modules


def simulation_copy(path, modules, work, label):
    """The netlist without pinless cells, and with every instance that shares a net's name renamed"""
    clashes = set()
    for module in modules.values():
        clashes.update(set(module.instances) & module.nets)
    text = read_netlist(path)
    for name in sorted(clashes):
        if re.search(r"[^\w]", name):
            written = re.escape("\\" + name + " ")
            renamed = "\\" + name + "_instance "
        else:
            written = re.escape(name) + r"\b"
            renamed = name + "_instance "
        text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)" + written + r"(\s*\()",
                      lambda match: match.group(1) + renamed + match.group(2), text, flags=re.M)
    target = os.path.join(work, f"{label}_simulated.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target, sorted(clashes)


# =============================================================================
# Connectivity
# =============================================================================

class Connectivity:
    """Pins on every net of one module, with aliases merged"""

    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.pins = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = blocks[master].widths.get(pin) if master in blocks else None
                if width is not None:
                    high = max(width)
                    names = [f"{pin}[{high - offset}]" for offset in range(len(bits))]
                else:
                    names = [pin] * len(bits)
                for bit_name, net in zip(names, bits):
                    self.pins.setdefault(self.find(net), []).append((name, bit_name))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def pin_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    if not bits:
        return None
    return bits[0]


# =============================================================================
# Chain trace
# =============================================================================

def next_stages(connectivity, start_net, out_ports, block_chains):
    """Chain elements reached from a net through buffers and inverters"""
    module = connectivity.module
    found = []
    queue = [(connectivity.find(start_net), 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_ports:
            found.append(("port", net, inversions))
        for instance, pin in connectivity.pins.get(net, []):
            master = module.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master in block_chains and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pin_net(module, instance, "Y")
                if output is not None:
                    extra = 1 if INVERTER.match(master) else 0
                    queue.append((connectivity.find(output), inversions + extra))
    return found


def trace_module(module, chains, block_chains, blocks):
    """Follows every chain of a module from scan_in to scan_out"""
    connectivity = Connectivity(module, blocks)
    out_ports = {connectivity.find(f"scan_out[{index}]"): index for index in range(chains)}
    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    on_chain = {}
    results = []

    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        segments = []
        error = None
        while True:
            stages = next_stages(connectivity, net, out_ports, block_chains)
            if not stages:
                error = f"no scan input or scan_out reached from net {net}"
                break
            if len(stages) > 1:
                names = ", ".join(str(stage[1]) for stage in stages[:4])
                error = f"net {net} reaches {len(stages)} chain elements ({names})"
                break
            kind, element, extra = stages[0]
            inversions += extra
            if kind == "port":
                if out_ports[element] != chain:
                    error = f"ends at scan_out[{out_ports[element]}]"
                break
            if kind == "flop":
                if element in on_chain:
                    error = f"flop {element} is already on chain {on_chain[element]}"
                    break
                on_chain[element] = chain
                flops += 1
                inversions += 1
                net = pin_net(module, element, "QN")
                if net is None:
                    error = f"flop {element} has no QN net"
                    break
                if segments and segments[-1][0] == module.name:
                    segments[-1][1] += 1
                else:
                    segments.append([module.name, 1])
                continue
            instance, pin = element
            master = module.instances[instance][0]
            index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            inner = block_chains[master][index]
            if inner["error"]:
                error = f"{instance} chain {index}: {inner['error']}"
                break
            flops += inner["length"]
            inversions += inner["inversions"]
            segments.append([f"{instance} chain {index}", inner["length"]])
            out_bits = module.instances[instance][1].get("scan_out", [])
            high = max(blocks[master].widths.get("scan_out") or (0, 0))
            if len(out_bits) != high + 1:
                error = f"{instance} scan_out is not connected bit by bit"
                break
            net = out_bits[high - index]
        results.append({
            "chain": chain,
            "length": flops if error is None else 0,
            "flops_seen": flops,
            "inversions": inversions,
            "segments": segments,
            "error": error,
        })

    unchained = sorted(scan_flops - set(on_chain))
    plain = sorted(name for name, (master, _) in module.instances.items() if PLAIN_FLOP.match(master))
    return results, unchained, plain


def describe(result):
    return " + ".join(f"{name} {count}" for name, count in result["segments"]) or "-"


# =============================================================================
# Simulation inputs
# =============================================================================

def netlist_file(path, work, label):
    """A Verilog netlist for the path, written from the database when it is one"""
    if not path.endswith(".odb"):
        return path
    target = os.path.join(work, f"{label}.v")
    log = os.path.join(work, f"{label}_write.log")
    environment = dict(os.environ, SCAN_DB=path, SCAN_NETLIST=target)
    with open(log, "w") as handle:
        status = subprocess.call(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
             os.path.join(ROOT, "scripts", "scan_shift.tcl")],
            stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.exists(target):
        raise ScanError(f"writing the netlist of {path} failed, see {log}")
    return target


def cell_library(cache):
    """Behavioural models of the standard cells, built from the typical Liberty"""
    target = os.path.join(cache, "asap7_cells.v")
    if os.path.exists(target):
        return target
    os.makedirs(cache, exist_ok=True)
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    commands = []
    for flavour in LIB_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if not found:
                raise ScanError(f"no typical Liberty for {group} {flavour} in {lib_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {target}.tmp")
    log = os.path.join(cache, "cells.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-p", "; ".join(commands)],
                                 stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        raise ScanError(f"yosys could not build the cell models, see {log}")
    os.rename(f"{target}.tmp", target)
    return target


def support_file(modules, library, work):
    """Empty modules for cells without pins and wrappers for other clock gates"""
    with open(library) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
    defined.add(MODEL_GATE)
    defined.update(("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"))
    defined.update(modules)
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            masters.setdefault(master, set()).update(pins)
    lines = []
    for master in sorted(masters):
        if master in defined:
            continue
        if not masters[master]:
            lines += [f"module {master};", "endmodule", ""]
        elif CLOCK_GATE.match(master):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {MODEL_GATE} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        else:
            raise ScanError(f"no simulation model for cell {master}")
    target = os.path.join(work, "support.v")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return target


def run_simulation(level, netlists, library, support, work, threads, results):
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", "btb_scan_tb", "--Mdir", obj]
    if level == "btb_top":
        command.append("-DSCAN_TOP")
    command += [library, support, os.path.join(ROOT, "tb", "models", "btb_macro_models.sv")]
    command += netlists
    command.append(os.path.join(ROOT, "tb", "btb_scan_tb.sv"))
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise ScanError(f"verilator failed, see {build_log}")

    arguments = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for result in results:
        arguments.append(f"+chain_length_{result['chain']}={result['length']}")
        arguments.append(f"+chain_invert_{result['chain']}={result['inversions'] % 2}")
    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as handle:
        status = subprocess.call([os.path.join(obj, "Vbtb_scan_tb")] + arguments,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
    with open(run_log) as handle:
        text = handle.read()
    return status, text


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--level", choices=["btb_way", "btb_top"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist or database of the level")
    parser.add_argument("--block-netlist", help="netlist or database of btb_way, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    failures = []

    # Netlists
    top_path = netlist_file(options.netlist, options.out, options.level)
    print(f"netlist  {options.level}: {top_path}")
    modules = parse_netlist(top_path)
    simulated, renamed = simulation_copy(top_path, modules, options.out, options.level)
    netlists = [simulated]
    if options.level == "btb_top":
        if not options.block_netlist:
            raise ScanError("the top needs --block-netlist")
        block_path = netlist_file(options.block_netlist, options.out, "btb_way")
        print(f"netlist  btb_way: {block_path}")
        block_modules = parse_netlist(block_path)
        if "btb_way" not in block_modules:
            raise ScanError(f"{block_path} holds no module btb_way")
        modules.pop("btb_way", None)
        modules["btb_way"] = block_modules["btb_way"]
        simulated, block_renamed = simulation_copy(block_path, block_modules, options.out, "btb_way")
        netlists.insert(0, simulated)
        renamed += block_renamed
    if options.level not in modules:
        raise ScanError(f"{top_path} holds no module {options.level}")

    # Verilator rejects an instance named like a net of its module
    if renamed:
        print(f"note     {len(renamed)} instances share a net's name and are renamed for simulation: "
              f"{', '.join(renamed[:4])}")

    # Partition chains
    way = modules["btb_way"]
    blocks = {"btb_way": way}
    way_results, way_unchained, way_plain = trace_module(way, WAY_CHAINS, {}, {})
    block_chains = {"btb_way": way_results}
    scan_count = sum(1 for master, _ in way.instances.values() if SCAN_FLOP.match(master))
    print(f"btb_way  scan flops {scan_count}, on no chain {len(way_unchained)}, unscanned flops {len(way_plain)}")
    if way_unchained:
        failures.append(f"btb_way: {len(way_unchained)} scan flops on no chain, first {way_unchained[0]}")
    if way_plain:
        failures.append(f"btb_way: {len(way_plain)} flops without scan, first {way_plain[0]}")

    if options.level == "btb_way":
        results = way_results
    else:
        top = modules["btb_top"]
        results, unchained, plain = trace_module(top, TOP_CHAINS, block_chains, blocks)
        scan_count = sum(1 for master, _ in top.instances.values() if SCAN_FLOP.match(master))
        print(f"btb_top  scan flops {scan_count}, on no chain {len(unchained)}, unscanned flops {len(plain)}")
        if unchained:
            failures.append(f"btb_top: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        extra = [name for name in plain if not UNSCANNED.search(name)]
        if extra:
            failures.append(f"btb_top: {len(extra)} flops without scan besides the reset synchronizer, first {extra[0]}")
        if len(plain) - len(extra) != 2:
            failures.append(f"btb_top: {len(plain) - len(extra)} reset synchronizer stages found, 2 expected")

        # Chain i of the top runs through u_way(i/4) chain i%4, or through top flops alone
        for result in results:
            chain = result["chain"]
            names = [name for name, _ in result["segments"]]
            if result["error"]:
                continue
            if chain in TOP_OWN_CHAINS:
                if names != ["btb_top"]:
                    result["error"] = f"expected top flops only, found {describe(result)}"
            elif [name for name in names if name != "btb_top"] != [f"u_way{chain // 4} chain {chain % 4}"]:
                result["error"] = f"expected u_way{chain // 4} chain {chain % 4}, found {describe(result)}"
            if result["error"]:
                result["length"] = 0

    # Chain table
    print(f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  {'output':>8}  path")
    for result in results:
        polarity = "inverted" if result["inversions"] % 2 else "true"
        print(f"{result['chain']:>5}  {result['flops_seen']:>5}  {result['inversions']:>10}  {polarity:>8}  "
              f"{describe(result)}{'  BROKEN: ' + result['error'] if result['error'] else ''}")
        if result["error"]:
            failures.append(f"{options.level} chain {result['chain']}: {result['error']}")

    # Simulation, also of broken chains, so that the bench shows what comes out
    if not options.trace_only:
        library = cell_library(os.path.join(os.path.dirname(os.path.abspath(options.out)), "cells"))
        support = support_file(modules, library, options.out)
        status, text = run_simulation(options.level, netlists, library, support,
                                      options.out, options.threads, results)
        for line in text.splitlines():
            if line.startswith(("chain", "SCAN")):
                print(line)
        if status != 0 or "SCAN PASS" not in text or "SCAN FAIL" in text:
            failures.append("shift simulation failed")

    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift {options.level}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("scan_shift: FAIL")
        sys.exit(1)
