#!/usr/bin/env python3
# =============================================================================
# idle_power_activity.py : RTL window activity onto the flat netlist
# =============================================================================

import argparse
import re
import sys

WAY_COPIES = ["u_way0", "u_way1", "u_way2", "u_way3"]
MIN_MAPPED = 0.95
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Flip-flops of the kit have an inverted output only, apart from DFFHQx4,
# which the flows do not use
INVERTED_FLOPS = re.compile(r"^(DFFHQN|SDFH|SDFL|DFFLQN|DFFASRHQN)")
FLOPS = re.compile(r"^(DFF|SDF)")


def read_saif(path, scope):
    """Toggle count and high time of every net below scope, keyed by its path."""
    nets = {}
    stack = []
    scope_parts = scope.split("/")
    net_line = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text in ("(NET", "(PORT"):
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            else:
                match = net_line.match(line)
                if not match or None not in stack[-1:]:
                    continue
                instances = [name for name in stack if name is not None]
                if instances[:len(scope_parts)] != scope_parts:
                    continue
                name = match.group(1).replace("\\", "")
                key = tuple(instances[len(scope_parts):]) + (name,)
                nets[key] = (int(match.group(3)), int(match.group(4)))
    return nets


def read_netlist(path):
    """Instances by module as (master, name, pins), and the input ports of each module."""
    modules = {}
    inputs = {}
    with open(path) as netlist:
        text = netlist.read()
    module = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            module = None
            if not words:
                continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module] = []
            inputs[module] = []
            continue
        if module is None:
            continue
        if words[0] == "input":
            width = re.match(r"input\s*\[(\d+):(\d+)\]\s*(\S+)", statement.strip())
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                inputs[module] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs[module].append(words[1])
            continue
        if words[0] in KEYWORDS:
            continue
        master = words[0]
        name = words[1]
        if name.startswith("\\"):
            name = name[1:]
        connections = statement.split(words[1], 1)[1]
        pins = re.findall(r"\.(\w+)\s*\(", connections)
        modules[module].append((master, name, pins))
    return modules, inputs


def rtl_key(prefix, name):
    """Path of an instance or register name of the netlist in the RTL hierarchy."""
    parts = name.split(".")
    return tuple(prefix) + tuple(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="SAIF of the window")
    parser.add_argument("--probe", required=True, help="SAIF of the window's first picosecond")
    parser.add_argument("--window-ps", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--way-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    window = read_saif(args.saif, args.scope)
    probe = read_saif(args.probe, args.scope)
    if not window:
        sys.exit(f"FAIL  no net under {args.scope} in {args.saif}")
    top_modules, top_inputs = read_netlist(args.top_netlist)
    way_modules, _ = read_netlist(args.way_netlist)
    if "btb_top" not in top_modules or "btb_way" not in way_modules:
        sys.exit("FAIL  btb_top or btb_way missing from the netlists")

    # Verilator's SAIF counts the step from its zero start to each net's
    # value when the dump opens, so a net that is high there has one
    # transition too many. The probe window, 1 ps long, holds exactly those.
    def activity(key, inverted):
        high, count = window[key]
        extra = probe.get(key, (0, 0))[1]
        density = max(count - extra, 0) / args.window_ps
        duty = min(high / args.window_ps, 1.0)
        return density, (1.0 - duty) if inverted else duty

    commands = []
    counts = {"flops": [0, 0], "gates": [0, 0], "inputs": [0, 0]}
    missing = []

    # Input ports, without the clock, whose activity the timer derives from its period
    for port in top_inputs["btb_top"]:
        if port == "clk":
            continue
        counts["inputs"][0] += 1
        if (port,) in window:
            counts["inputs"][1] += 1
            density, duty = activity((port,), False)
            commands.append(f"set_power_activity -input_ports {{{port}}} -density {density:.6e} -duty {duty:.4f}")
        else:
            missing.append(port)

    # Registers by their RTL names, and kit cells that the RTL instantiates
    levels = [((), "", top_modules["btb_top"])]
    levels += [((copy,), copy + "/", way_modules["btb_way"]) for copy in WAY_COPIES]
    for prefix, path, instances in levels:
        for master, name, pins in instances:
            if FLOPS.match(master):
                counts["flops"][0] += 1
                register = name.split("$")[0]
                key = rtl_key(prefix, register)
                output = "QN" if INVERTED_FLOPS.match(master) else "Q"
                if "$" in name and key in window and output in pins:
                    counts["flops"][1] += 1
                    density, duty = activity(key, output == "QN")
                    commands.append(f"set_power_activity -pins {{{path}{name}/{output}}} -density {density:.6e} -duty {duty:.4f}")
                else:
                    missing.append(path + name)
            elif master.startswith("ICG"):
                counts["gates"][0] += 1
                found = 0
                for pin in pins:
                    key = rtl_key(prefix, name) + (pin,)
                    if key in window:
                        found += 1
                        density, duty = activity(key, False)
                        commands.append(f"set_power_activity -pins {{{path}{name}/{pin}}} -density {density:.6e} -duty {duty:.4f}")
                if found == len(pins):
                    counts["gates"][1] += 1
                else:
                    missing.append(path + name)

    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")
    for kind, (total, mapped) in counts.items():
        share = 100.0 * mapped / total if total else 0.0
        print(f"activity  {kind:<7} {mapped:6d} of {total:6d} mapped ({share:.1f}%)")
    if missing:
        print(f"activity  unmapped, first of {len(missing)}: {' '.join(missing[:6])}")
    clock = window.get(("clk",))
    if clock:
        print(f"activity  clk {clock[1]} transitions in {args.window_ps / 1000.0:.3f} ns")

    # With few names matched, the power would rest on propagated guesses
    for kind in ("flops", "gates"):
        total, mapped = counts[kind]
        if total == 0 or mapped < MIN_MAPPED * total:
            print(f"FAIL  power/activity                     {mapped} of {total} {kind} mapped, "
                  f"at least {100 * MIN_MAPPED:.0f}% needed")
            sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  power/activity                     could not run: {error}")
        sys.exit(1)
