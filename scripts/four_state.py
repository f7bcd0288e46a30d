#!/usr/bin/env python3
"""Four-state simulation of the netlist in Icarus: no control output may be unknown after reset."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\n", re.M)


def kit_models(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(models) < 5:
        sys.exit(f"FAIL four-state: the kit's cell models are not in {folder}")
    return models


def sequential_models(model, out_dir):
    """The kit's register and clock-gate models, made to run alike in Icarus 12 and 13."""
    with open(model) as source:
        text = source.read()

    # Icarus 12 leaves the delayed pin copies of timing checks undriven, so the checks go and the
    # copies are tied to their pins.
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", text, flags=re.S)
    text, ties = re.subn(r"wire ((?:delayed_[A-Za-z0-9]+(?:, )?)+);",
                         lambda match: match.group(0) + "".join(
                             f"\n\tassign {name} = {name[len('delayed_'):]};" for name in match.group(1).split(", ")),
                         text)

    # Without a clock-to-output, a zero-delay clock tree lets data race through a register that is
    # clocked a few buffers earlier than the next one.
    text, outputs = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", text)
    if ties == 0 or outputs == 0:
        sys.exit(f"FAIL four-state: {model} is not laid out as expected")
    path = os.path.join(out_dir, "sequential_cells.v")
    with open(path, "w") as target:
        target.write(text)
    return path


def drivers_of(text):
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return drivers, instances


def break_reset(text, items):
    """Feeds the nearest register behind each named output from its own output, so that no reset reaches it."""
    drivers, instances = drivers_of(text)
    edits = []
    for item in items:
        output = item["output"]
        frontier = [output]
        seen = set()
        register = None
        while frontier and register is None:
            net = frontier.pop(0)
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, pins, _ = instances[drivers[net]]
            if cell.startswith(("SDF", "DFF")):
                if not item.get("skip") or item["skip"] not in drivers[net]:
                    register = drivers[net]
            else:
                frontier += [pins[pin] for pin in sorted(pins) if pin not in OUTPUTS]
        if register is None:
            sys.exit(f"FAIL four-state: no register found behind {output}")
        cell, pins, span = instances[register]
        old = text[span[0]:span[1]]
        new = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({pins['QN']})", old, count=1)
        edits.append((span, new))
        print(f"[four-state] damage: register {register} behind {output} now takes its own output")
    for span, new in sorted(edits, reverse=True):
        text = text[:span[0]] + new + text[span[1]:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", help="case file whose damage breaks registers in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run together")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL four-state: {tool} is not installed (Debian package iverilog)")

    # netlist copy on the kit's RVT models, which the other flavours share by function
    with open(args.netlist) as source:
        text = source.read()
    text = PHYSICAL.sub("", text)
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    if args.damage:
        with open(args.damage) as source:
            damage = json.load(source)["damage"]
        text = break_reset(text, [item for item in damage if item["kind"] == "break_reset"])
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as target:
        target.write(text)
    header = re.search(r"^module hessle_mre\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit("FAIL four-state: no module hessle_mre in the netlist")
    defines = ["-DHAS_EG_RESET"] if re.search(r"\beg_reset\b", header.group(1)) else []

    # build and run
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    models = kit_models(platform)
    sequential = [m for m in models if "_SEQ_" in m]
    models = [m for m in models if m not in sequential] + [sequential_models(sequential[0], args.out)]
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fake*.sv")))
    binary = os.path.join(args.out, "four_state.vvp")
    command = (["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] + defines
               + [os.path.join(ROOT, "scripts", "four_state_tb.sv")] + models + [netlist] + macros)
    log_path = os.path.join(args.out, "four_state.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=args.timeout)
            compiled = time.time()
            print(f"[four-state] compiled in {compiled - start:.0f} s")
            remaining = max(1, args.timeout - int(compiled - start))
            run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=remaining)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL four-state: no result within {args.timeout} s, log in {log_path}")
        except subprocess.CalledProcessError:
            sys.exit(f"FAIL four-state: iverilog stopped, log in {log_path}")
        log.write(run.stdout + run.stderr)
    print(run.stdout, end="")
    print(f"[four-state] ran in {time.time() - compiled:.0f} s")
    if run.returncode != 0 or "[four-state] passed" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
