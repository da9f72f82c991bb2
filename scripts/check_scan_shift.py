#!/usr/bin/env python3
# Scan shift through every chain of a netlist: chains traced in the netlist, then shifted in Verilator

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = {
    "bank": {"module": "l15_bank", "chains": 4, "clock": "clk"},
    "top": {"module": "l15_top", "chains": 40, "clock": "test_clk"},
}
MACRO_LIBS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"]
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")

# ICG cells have no function in Liberty, so yosys leaves them out. The latch opens while CLK is low.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"""

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures += 1


def stop(message):
    result("scan_shift", False, message)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{command[0]} failed with status {status}, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=LEVELS, required=True)
parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then the bank's")
parser.add_argument("--build", default="build/checks/scan")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
level = LEVELS[args.level]
build = Path(args.build) / args.level
build.mkdir(parents=True, exist_ok=True)
for netlist in args.netlist:
    if not Path(netlist).is_file():
        stop(f"netlist {netlist} is missing")

# Liberty of the cells and macros, function only, at the slow corner
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
cell_libs = []
for vt in ["LVT", "RVT", "SLVT"]:
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        found = sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
        if not found:
            stop(f"no {group} {vt} Liberty at SS under {platform}")
        cell_libs.append(str(found[0]))
macro_libs = [str(platform / f"lib/NLDM/{name}.lib") for name in MACRO_LIBS]
if args.level == "top":
    macro_libs.append("macros/clkgen/clkgen_ss.lib")

# Physical cells (taps, fill, decap) have no Liberty and no signal pin, so they get empty modules.
physical = set()
for lef in sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")):
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "CORE"] and len(words) > 2 and words[2] in ("SPACER", "WELLTAP"):
            physical.add(macro)

# Cell models: yosys's from Liberty, our own clock gates, empty macros and physical cells
reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in cell_libs)
run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {build}/cells.v"], build / "cells.log")
reads = " ".join(f"read_liberty -lib {lib};" for lib in macro_libs)
run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr -blackboxes {build}/macros.v"], build / "macros.log")
used = set()
for netlist in args.netlist:
    used.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M))
with open(build / "own_cells.v", "w") as out:
    for name in sorted(used):
        if name.startswith("ICG"):
            out.write(CLOCK_GATE.format(name=name))
        elif name in physical:
            out.write(f"module {name} ();\nendmodule\n")

# Flat netlist for tracing
reads = " ".join(f"read_liberty -lib {lib};" for lib in cell_libs + macro_libs)
reads += f" read_verilog -lib {build}/own_cells.v;"
reads += " ".join(f" read_verilog {netlist};" for netlist in args.netlist)
run(["yosys", "-q", "-p", f"{reads} hierarchy -top {level['module']}; flatten; write_json {build}/flat.json"],
    build / "flat.log")
design = json.loads((build / "flat.json").read_text())["modules"][level["module"]]
cells = design["cells"]
sinks = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for bit in bits:
                sinks.setdefault(bit, []).append((name, port))
scan_in = design["ports"]["scan_in"]["bits"]
scan_out = design["ports"]["scan_out"]["bits"]
if len(scan_in) != level["chains"] or len(scan_out) != level["chains"]:
    stop(f"{level['module']} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, not {level['chains']}")


# From a net to the next SI pin, or to the chain's scan_out, through buffers and inverters
def next_stage(bit, end):
    queue = [(bit, 0)]
    seen = set()
    while queue:
        bit, inversions = queue.pop(0)
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit == end:
            return "end", inversions
        flops = [name for name, port in sinks.get(bit, []) if port == "SI"]
        if len(flops) > 1:
            return f"forks into {len(flops)} SI pins", inversions
        if flops:
            return flops[0], inversions
        for name, port in sinks.get(bit, []):
            kind = cells[name]["type"]
            if port == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                queue.append((cells[name]["connections"]["Y"][0], inversions + bool(INVERTER.match(kind))))
    return "open", 0


# Trace
chains = []
traced = 0
owner = {}
for chain in range(level["chains"]):
    bit = scan_in[chain]
    flops = []
    inversions = 0
    fault = ""
    while True:
        stage, count = next_stage(bit, scan_out[chain])
        inversions += count
        if stage == "end":
            break
        if stage not in cells:
            fault = f"{stage} after {flops[-1] if flops else 'scan_in'}"
            break
        if stage in owner:
            fault = f"{stage} is reached again, already on chain {owner[stage]}"
            break
        owner[stage] = chain
        flops.append(stage)
        output = "QN" if "QN" in cells[stage]["connections"] else "Q"
        inversions += output == "QN"
        bit = cells[stage]["connections"][output][0]
    if not flops and not fault:
        fault = "scan_in reaches scan_out with no flop"
    chains.append((flops, inversions, fault))
    traced += len(flops)
all_flops = [cell for cell in cells.values() if FLOP.match(cell["type"])]
plain_flops = sum(1 for cell in all_flops if "SI" not in cell["connections"])

# Shift in Verilator
longest = max(len(chain_flops) for chain_flops, inversions, fault in chains) + 16
command = ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
           "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--x-initial", "unique", "-j", str(args.threads),
           "--top-module", "scan_shift_tb", "--Mdir", str(build / "obj"), "-o", "scan_shift",
           f"+define+DUT={level['module']}", f"+define+CLOCK={level['clock']}",
           f"+define+CHAINS={level['chains']}", f"+define+LONGEST={longest}",
           "scripts/scan_shift_tb.sv", str(build / "cells.v"), str(build / "own_cells.v"), str(build / "macros.v"),
           *args.netlist]
run(command, build / "verilator.log")
run([str(build / "obj/scan_shift"), "+verilator+seed+7", "+verilator+rand+reset+2"], build / "shift.log")
seen = {}
done = False
for line in (build / "shift.log").read_text().splitlines():
    if not line.startswith("scan: "):
        continue
    match = re.fullmatch(r"scan: chain (\d+) delay (-?\d+) inverted ([01])", line)
    if match:
        seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    elif re.fullmatch(r"scan: done after \d+ cycles", line):
        done = True
    else:
        stop(f"unexpected line from the bench: {line}")
if not done:
    stop(f"the bench did not finish, see {build}/shift.log")

# Verdict for each chain
for chain, (flops, inversions, fault) in enumerate(chains):
    name = f"scan_chain_{chain}"
    if fault:
        result(name, False, f"trace stops: {fault}")
        continue
    if chain not in seen:
        result(name, False, "no result from the bench")
        continue
    delay, inverted = seen[chain]
    expected = f"{len(flops)} flops and {inversions} inversions ({'odd' if inversions % 2 else 'even'})"
    if delay < 0:
        result(name, False, f"{expected} traced; the pattern never came out within {longest} cycles")
        continue
    polarity = "inverted" if inverted else "true"
    ok = delay == len(flops) and inverted == inversions % 2
    result(name, ok, f"{expected} traced; the pattern came out {polarity} after {delay} cycles")
result("scan_coverage", traced == len(all_flops),
       f"{traced} of {len(all_flops)} flops on the chains, {plain_flops} of them without a scan input")
sys.exit(1 if failures else 0)
