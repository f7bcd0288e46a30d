#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist and fails on a broken chain."""

import argparse
import json
import random
import re
import sys

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"reset_sync/stage1\b")

failures = []


def fail(topic, detail):
    failures.append(f"FAIL {topic}: {detail}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL netlist: no module in {path}")
    body = module.group(3)
    inputs, outputs = set(), set()
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
        if head:
            kind = head.group(1)
            names = [plain(name.strip()) for name in head.group(5).split(",")]
            if head.group(2):
                high, low = int(head.group(3)), int(head.group(4))
                names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                inputs.update(names)
            elif kind == "output":
                outputs.update(names)
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            assigns[plain(assign.group(1))] = plain(assign.group(2))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", cell.group(3)):
            net = plain(net.strip())
            if net:
                pins[pin] = net
        instances[plain(cell.group(2))] = (cell.group(1), pins)
    return inputs, outputs, instances, assigns


def output_pins(master):
    if master.startswith("SDF") or master.startswith("DFF"):
        return ("QN", "Q")
    if master.startswith("ICG"):
        return ("GCLK",)
    if master.startswith("TIE"):
        return ("H", "L")
    return ("Y", "CON", "SN", "QN", "Q")


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs, self.instances, self.assigns = read_netlist(path)
        self.index()

    def index(self):
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin in output_pins(master):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("<port>", port))
        self.flops = sorted(name for name, (master, _) in self.instances.items() if master.startswith("SDFH"))

    def source(self, net, limit=64):
        """The flip-flop output or input port behind a net, through buffers and inverters,
        with the number of inversions on the way."""
        inversions = 0
        for _ in range(limit):
            net = self.assigns.get(net, net)
            if net not in self.driver:
                return None, None, inversions, f"net {net} has no driver"
            name, pin = self.driver[net]
            if name == "<port>":
                return "port", pin, inversions, None
            master, pins = self.instances[name]
            if master.startswith("SDFH") and pin == "QN":
                return "flop", name, inversions, None
            if master.startswith(BUFFERS):
                net = pins.get("A")
            elif master.startswith(INVERTERS):
                net = pins.get("A")
                inversions += 1
            else:
                return None, None, inversions, f"net driven by {master} {name}"
            if net is None:
                return None, None, inversions, f"{name} has no input"
        return None, None, inversions, "buffer chain too long"


def apply_damage(netlist, damage, chains):
    for item in damage:
        chain = chains[item["chain"]]
        if item["kind"] == "cut":
            flop = chain[item["position"]]
            netlist.instances[flop][1]["SI"] = "floating_scan_net"
        elif item["kind"] == "swap":
            first, second = (chain[index] for index in item["positions"])
            pins_a, pins_b = netlist.instances[first][1], netlist.instances[second][1]
            pins_a["SI"], pins_b["SI"] = pins_b["SI"], pins_a["SI"]
        elif item["kind"] == "end_on_synchronizer":
            stage = next(name for name in netlist.flops if SYNCHRONIZER_FIRST_STAGE.search(name))
            out = f"scan_out[{item['chain']}]"
            name, _ = netlist.driver[netlist.assigns.get(out, out)]
            netlist.instances[name][1]["A"] = netlist.instances[stage][1]["QN"]
        elif item["kind"] == "scan_enable":
            flop = chain[item["position"]]
            netlist.instances[flop][1]["SE"] = "floating_enable_net"
        else:
            sys.exit(f"unknown damage {item['kind']}")
    netlist.index()
    print(f"[scan] applied {len(damage)} damages")


# structure
def trace_chains(netlist, count):
    chains = []
    for k in range(count):
        out = f"scan_out[{k}]"
        if out not in netlist.outputs:
            fail(f"chain {k}", f"no port {out}")
            chains.append([])
            continue
        members = []
        kind, name, _, problem = netlist.source(out)
        seen = set()
        while kind == "flop" and name not in seen:
            seen.add(name)
            members.append(name)
            si = netlist.instances[name][1].get("SI")
            if si is None:
                problem = f"{name} has no SI connection"
                kind = None
                break
            kind, name, _, problem = netlist.source(si)
        if kind == "flop":
            fail(f"chain {k}", f"the chain closes on itself at {name}")
        elif kind != "port" or name != f"scan_in[{k}]":
            fail(f"chain {k}", f"{out} does not reach scan_in[{k}] ({problem or 'reaches ' + str(name)})")
        chains.append(members[::-1])
    return chains


def check_structure(netlist, chains):
    seen = {}
    shared = []
    for k, members in enumerate(chains):
        for name in members:
            if name in seen:
                shared.append(f"{name} ({seen[name]}, {k})")
            seen[name] = k
    if shared:
        fail("membership", f"{len(shared)} flip-flops in two chains, such as {shared[:3]}")
    missing = [name for name in netlist.flops if name not in seen]
    if missing:
        fail("membership", f"{len(missing)} flip-flops in no chain, such as {missing[:3]}")
    lengths = [len(members) for members in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail("lengths", f"chain lengths {lengths} differ by more than one")
    for k, members in enumerate(chains):
        for end in members[-1:]:
            if SYNCHRONIZER_FIRST_STAGE.search(end):
                fail(f"chain {k}", f"ends on the synchronizer stage {end}")
    clock_problems = [name for name in netlist.flops if clock_source(netlist, netlist.instances[name][1].get("CLK")) != "clk"]
    if clock_problems:
        fail("clock", f"{len(clock_problems)} flip-flops not clocked from clk through buffers and open gates, "
             f"such as {clock_problems[:3]}")
    for name in netlist.flops:
        pins = netlist.instances[name][1]
        kind, port, _, problem = netlist.source(pins.get("SE", "")) if "SE" in pins else (None, None, 0, "no SE")
        if kind != "port" or port != "scan_en":
            fail("scan enable", f"{name}/SE is not driven from scan_en ({problem or port})")
            break


def clock_source(netlist, net, limit=64):
    """The port that clocks a net in shift mode: through buffers, an even number of inverters,
    and clock gates whose test enable comes from scan_en."""
    inversions = 0
    for _ in range(limit):
        if net is None:
            return None
        net = netlist.assigns.get(net, net)
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return None
        if name == "<port>":
            return pin if inversions % 2 == 0 else None
        master, pins = netlist.instances[name]
        if master.startswith("ICG"):
            kind, port, _, _ = netlist.source(pins.get("SE", ""))
            if kind != "port" or port != "scan_en":
                return None
            net = pins.get("CLK")
        elif master.startswith(BUFFERS):
            net = pins.get("A")
        elif master.startswith(INVERTERS):
            net = pins.get("A")
            inversions += 1
        else:
            return None
    return None


# shift
def shift(netlist, chains, seed=1):
    """Cycle simulation with scan_en at 1: every flip-flop takes SI on each clock."""
    rng = random.Random(seed)
    state = {name: rng.randint(0, 1) for name in netlist.flops}
    sources = {}
    for name in netlist.flops:
        kind, origin, inversions, problem = netlist.source(netlist.instances[name][1].get("SI", ""))
        sources[name] = (kind, origin, inversions)
    outputs = {}
    for k in range(len(chains)):
        kind, origin, inversions, problem = netlist.source(f"scan_out[{k}]")
        outputs[k] = (kind, origin, inversions)

    def value(kind, origin, inversions, stimulus):
        if kind == "flop":
            return (1 - state[origin]) ^ (inversions & 1)
        if kind == "port":
            return stimulus.get(origin, 0) ^ (inversions & 1)
        return None

    longest = max((len(members) for members in chains), default=0)
    cycles = 2 * longest + 16
    stimulus_trace = {k: [rng.randint(0, 1) for _ in range(cycles)] for k in range(len(chains))}
    observed = {k: [] for k in range(len(chains))}
    for cycle in range(cycles):
        stimulus = {f"scan_in[{k}]": stimulus_trace[k][cycle] for k in range(len(chains))}
        for k in range(len(chains)):
            observed[k].append(value(*outputs[k], stimulus))
        state = {name: value(*sources[name], stimulus) for name in netlist.flops}
        if any(bit is None for bit in state.values()):
            unknown = [name for name, bit in state.items() if bit is None]
            state = {name: (0 if bit is None else bit) for name, bit in state.items()}
            if cycle == 0:
                fail("shift", f"{len(unknown)} flip-flops take an undriven SI, such as {unknown[:3]}")

    results = []
    for k, members in enumerate(chains):
        length = len(members)
        polarity = length & 1
        expected = [stimulus_trace[k][cycle - length] ^ polarity for cycle in range(length, cycles)]
        got = observed[k][length:]
        mismatches = sum(1 for a, b in zip(expected, got) if a != b)
        if mismatches:
            fail("shift", f"chain {k}: {mismatches} of {len(expected)} bits at scan_out[{k}] differ from scan_in[{k}] "
                 f"delayed {length} cycles{' and inverted' if polarity else ''}")
        results.append((k, length, polarity, len(expected) - mismatches, len(expected)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--damage")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    print(f"[scan] {len(netlist.instances)} instances, {len(netlist.flops)} scan flip-flops in {args.netlist}")
    if not netlist.flops:
        fail("netlist", "no scan flip-flops")
    chains = trace_chains(netlist, args.chains)
    if args.damage:
        failures.clear()
        with open(args.damage) as source:
            apply_damage(netlist, json.load(source)["damage"], chains)
        chains = trace_chains(netlist, args.chains)
    check_structure(netlist, chains)
    results = shift(netlist, chains, args.seed) if netlist.flops else []

    print(f"{'chain':>5} {'length':>7} {'scan_out':>9} {'bits checked':>13}")
    for k, length, polarity, good, total in results:
        print(f"{k:>5} {length:>7} {'inverted' if polarity else 'true':>9} {good:>6}/{total:<6}")
    for line in failures:
        print(line)
    if failures:
        print(f"scan check: {len(failures)} failures")
        return 1
    print("scan check: every chain shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
