#!/usr/bin/env python3
"""Delay of one repeated clock trunk segment at SS, for the clock plan's choice of repeater.

A chain of nine repeaters, each driving a wire of the given length to the next, is timed in sta
with the wire as a distributed RC of twenty sections. The stage delay is the mean over the middle
four stages, rising and falling. The wire's resistance and capacitance per micron default to the
platform's values for M6 at the minimum width (its setRC.tcl).

    scripts/trunk_segment.py [--cells A,B] [--lengths 100,150] [--ohm-per-um R] [--ff-per-um C]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

LIBERTY = "{flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
STAGES = 9
SECTIONS = 20


def netlist(cell):
    lines = ["module chain (in, out);", "input in;", "output out;", "wire w0;"]
    lines += [f"wire n{index};" for index in range(STAGES)]
    lines.append("BUFx4_ASAP7_75t_SL driver (.A(in), .Y(w0));")
    previous = "w0"
    for index in range(STAGES):
        lines.append(f"{cell} r{index} (.A({previous}), .Y(n{index}));")
        previous = f"n{index}"
    lines += [f"assign out = n{STAGES - 1};", "endmodule"]
    return "\n".join(lines) + "\n"


def spef(length, ohm_per_um, ff_per_um):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE "-"', '*VENDOR "-"',
             '*PROGRAM "trunk_segment.py"', '*VERSION "1"', '*DESIGN_FLOW "-"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    nets = [("w0", "driver:Y", "r0:A")]
    nets += [(f"n{index}", f"r{index}:Y", f"r{index + 1}:A") for index in range(STAGES - 1)]
    section_cap = length * ff_per_um / SECTIONS
    section_res = length * ohm_per_um / SECTIONS
    for name, driver, load in nets:
        lines += [f"*D_NET {name} {length * ff_per_um:.5f}", "*CONN", f"*I {driver} O",
                  f"*I {load} I", "*CAP"]
        for node in range(SECTIONS + 1):
            share = 0.5 if node in (0, SECTIONS) else 1.0
            lines.append(f"{node + 1} {name}:{node} {section_cap * share:.6f}")
        lines.append("*RES")
        lines.append(f"1 {driver} {name}:0 0.01")
        for node in range(SECTIONS):
            lines.append(f"{node + 2} {name}:{node} {name}:{node + 1} {section_res:.5f}")
        lines.append(f"{SECTIONS + 2} {name}:{SECTIONS} {load} 0.01")
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def stage_delay(cell, length, ohm_per_um, ff_per_um):
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "chain.v"), "w") as file:
            file.write(netlist(cell))
        with open(os.path.join(folder, "chain.spef"), "w") as file:
            file.write(spef(length, ohm_per_um, ff_per_um))
        script = "\n".join([
            f"read_liberty {LIBERTY.format(flow=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))}",
            "read_verilog chain.v", "link_design chain", "read_spef chain.spef",
            "create_clock -name clk -period 1000", "set_input_delay 0 -clock clk [get_ports in]",
            "set_output_delay 0 -clock clk [get_ports out]", "set_input_transition 30 [get_ports in]",
            "report_checks -rise_from [get_ports in] -to [get_ports out] -fields {slew} -digits 2",
            "report_checks -fall_from [get_ports in] -to [get_ports out] -fields {slew} -digits 2", ""])
        result = subprocess.run(["sta", "-no_splash"], input=script, cwd=folder, text=True,
                                capture_output=True, timeout=300)
    paths = result.stdout.split("Startpoint")[1:]
    if len(paths) != 2:
        sys.exit(f"sta gave {len(paths)} paths for {cell} at {length} um:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    delays = []
    slews = []
    for path in paths:
        arrivals = {}
        for line in path.splitlines():
            match = re.match(r"\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[v^]\s+r(\d+)/Y", line)
            if match:
                arrivals[int(match.group(4))] = (float(match.group(3)), float(match.group(1)))
        if any(index not in arrivals for index in (2, 6)):
            sys.exit(f"stages missing from sta's path for {cell} at {length} um")
        delays.append((arrivals[6][0] - arrivals[2][0]) / 4)
        slews.append(max(arrivals[index][1] for index in range(2, 7)))
    return sum(delays) / 2, max(slews)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", default="BUFx12f,BUFx16f,BUFx24,INVx13")
    parser.add_argument("--lengths", default="100,150,200,250,300")
    parser.add_argument("--ohm-per-um", type=float, default=11.8619)
    parser.add_argument("--ff-per-um", type=float, default=0.176146)
    arguments = parser.parse_args()
    print(f"repeated segment at SS, wire {arguments.ohm_per_um} ohm/um and {arguments.ff_per_um} fF/um")
    print(f"{'cell':<22} {'length um':>9} {'stage ps':>9} {'ps/mm':>6} {'slew ps':>8}")
    for cell in arguments.cells.split(","):
        for length in [float(value) for value in arguments.lengths.split(",")]:
            delay, slew = stage_delay(f"{cell}_ASAP7_75t_SL", length, arguments.ohm_per_um, arguments.ff_per_um)
            print(f"{cell + '_ASAP7_75t_SL':<22} {length:9.0f} {delay:9.1f} {delay / length * 1000:6.0f} {slew:8.1f}")


if __name__ == "__main__":
    main()
