#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# The kit's scan flops and clock gates are built on table primitives. They compile, but a flop
# behind a regional gate then takes its neighbour's new value on the same edge, so both are modelled here.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(text):
    print(f"scan-shift: FAIL {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"scan-shift: {text}", flush=True)


def cell_family(master):
    """A cell's function without its drive and threshold flavour, since repair may resize the output gates."""
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            text = source.read()
        start = text.find(f"module {top} ")
        end = text.find("endmodule", start)
        if start < 0 or end < 0:
            fail(f"no module {top} in {path}")
        self.masters = {}
        self.pins = {}
        self.connections = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
        assign = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
        for number, statement in enumerate(text[start:end].split(";")):
            match = assign.match(statement)
            if match:
                self.add(f"assign{number}", "assign", {"A": net_name(match.group(2)), "Y": net_name(match.group(1))})
                continue
            match = instance.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            self.add(net_name(match.group(2)), match.group(1),
                     {name: net_name(net) for name, net in pin.findall(match.group(3))})

    def add(self, inst, master, pins):
        self.masters[inst] = master
        self.pins[inst] = pins
        for name, net in pins.items():
            self.connections.setdefault(net, []).append((inst, name))

    def is_repeater(self, inst):
        master = self.masters[inst]
        return master == "assign" or REPEATERS.match(master) is not None

    def driver(self, net):
        for inst, name in self.connections.get(net, []):
            if name in OUTPUT_PINS or (self.masters[inst] == "assign" and name == "Y"):
                return inst
        return None

    def source_through_repeaters(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            inst = self.driver(net)
            if inst is None:
                return net
            if not self.is_repeater(inst):
                return None
            net = self.pins[inst].get("A")
        return None

    def next_stage(self, net, gate, port):
        """Scan inputs and the named port that a net reaches through repeaters and the output gate."""
        found, front, seen = [], [(net, 0, None)], {net}
        while front:
            current, inversions, gated = front.pop()
            if gated and current == port:
                if self.source_through_repeaters(self.pins[gated].get("B")) == "scan_en":
                    found.append(("port", port, inversions))
                else:
                    found.append(("ungated", gated, inversions))
            for inst, name in self.connections.get(current, []):
                master = self.masters[inst]
                follow = None
                if master.startswith("SDF") and name == "SI":
                    found.append(("flop", inst, inversions))
                elif self.is_repeater(inst) and name == "A":
                    follow = (self.pins[inst].get("Y"), inversions + bool(INVERTERS.match(master)), gated)
                elif cell_family(master) == cell_family(gate) and name == "A" and not gated:
                    follow = (self.pins[inst].get("Y"), inversions, inst)
                if follow and follow[0] and follow[0] not in seen:
                    seen.add(follow[0])
                    front.append(follow)
        return found


def trace_chains(netlist, count, gate):
    chains = []
    on_chain = set()
    for index in range(count):
        port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        flops, inverters = [], 0
        while True:
            stages = netlist.next_stage(net, gate, port)
            if len(stages) != 1:
                described = ", ".join(f"{kind} {name}" for kind, name, _ in stages) or "nothing"
                fail(f"chain {index}: net {net} after {len(flops)} flops reaches {described}, not one stage")
            kind, name, inversions = stages[0]
            inverters += inversions
            if kind == "ungated":
                fail(f"chain {index}: {name} is not enabled by scan_en")
            if kind == "port":
                break
            if name in on_chain:
                fail(f"chain {index}: {name} is stitched twice")
            on_chain.add(name)
            flops.append(name)
            if netlist.pins[name].get("SE") is None or netlist.pins[name].get("QN") is None:
                fail(f"chain {index}: {name} has no SE or QN connection")
            net = netlist.pins[name]["QN"]
        parity = (len(flops) + inverters) % 2
        chains.append({"flops": flops, "inverters": inverters, "parity": parity})
        say(f"chain {index}: {len(flops)} flops, {inverters} inverters between them, parity {parity}, "
            f"ends at {flops[-1] if flops else 'scan_in'}")
    scan_flops = [inst for inst, master in netlist.masters.items() if master.startswith("SDF")]
    left = len(scan_flops) - len(on_chain)
    if left:
        fail(f"{left} of {len(scan_flops)} scan flops are on no chain")
    say(f"every one of {len(scan_flops)} scan flops is on exactly one chain")
    return chains


def write_cells(netlist, kit, path):
    modules = {}
    for name in KIT_FILES:
        with open(os.path.join(kit, name)) as source:
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", source.read(), re.S | re.M):
                modules[match.group(1)] = match.group(0)
    used = sorted({m for m in netlist.masters.values() if m != "assign" and not m.startswith("fake")})
    with open(path, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        own = 0
        for master in used:
            base = FLAVOUR.sub("_ASAP7_75t_R", master)
            if master.startswith(("SDFH", "SDFL")):
                out.write(SCAN_FLOP.format(name=master, edge="posedge" if master.startswith("SDFH") else "negedge"))
                own += 1
            elif master.startswith("ICG"):
                out.write(CLOCK_GATE.format(name=master))
                own += 1
            elif base in modules:
                if "altos_" in modules[base]:
                    fail(f"the kit's {base} needs a table primitive")
                out.write(re.sub(rf"^module\s+{base}\b", f"module {master}", modules[base]) + "\n")
            else:
                fail(f"no model of {master} in the kit")
            out.write("\n")
    say(f"{len(used)} cell models in {path} ({own} scan flop and clock gate models of our own)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", help="netlist that sets the expected chains (default: --netlist)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--top", default="rosendale_gfp")
    parser.add_argument("--chains", type=int, default=int(os.environ.get("SCAN_CHAINS", "10")))
    parser.add_argument("--gate", default=os.environ.get("SCAN_OUT_GATE", "AND2x2_ASAP7_75t_R"))
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("VERILATE", "verilator"))
    os.makedirs(args.work, exist_ok=True)
    missing = [p for p in (args.netlist, args.trace or args.netlist, args.bench, args.kit) if not os.path.exists(p)]
    if missing:
        fail(f"cannot read {', '.join(missing)}")

    # Trace the chains
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    reference = netlist
    if args.trace and os.path.abspath(args.trace) != os.path.abspath(args.netlist):
        say(f"taking the expected chains from {args.trace}")
        reference = Netlist(args.trace, args.top)
    chains = trace_chains(reference, args.chains, args.gate)

    # Build the simulation
    cells = os.path.join(args.work, "cells.v")
    write_cells(netlist, args.kit, cells)
    macros = sorted({m for m in netlist.masters.values() if m.startswith("fake")})
    models = [os.path.join(args.models, f"{m}.sv") for m in macros]
    absent = [m for m in models if not os.path.exists(m)]
    if absent:
        fail(f"no behavioural model {', '.join(absent)}")
    build = os.path.join(args.work, "obj_dir")
    command = simulator + ["--binary", "--timing", "--top-module", "scan_shift_tb", "-Mdir", build,
                           "-j", str(args.threads), "--x-initial", "unique", "--x-assign", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                           args.bench, args.netlist, cells] + models
    say(f"compiling {len(netlist.masters)} instances")
    started = time.time()
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"the build stopped ({result.returncode}), see {args.work}/compile.log")
    say(f"compiled in {time.time() - started:.0f} s")

    # Shift the pattern
    plusargs = [f"+margin={args.margin}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+parity{index}={chain['parity']}"]
    started = time.time()
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb")] + plusargs, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        log.write(output)
    for line in output.splitlines():
        if line.startswith("scan-shift:") or "%Error" in line or "%Fatal" in line:
            print(line, flush=True)
    passed = [line for line in output.splitlines() if re.match(r"scan-shift: chain \d+: PASS", line)]
    if result.returncode or "scan-shift: PASS" not in output or len(passed) != args.chains:
        fail(f"{len(passed)} of {args.chains} chains shift correctly (simulator exit {result.returncode})")
    say(f"simulated in {time.time() - started:.1f} s")
    say("PASS")


if __name__ == "__main__":
    main()
