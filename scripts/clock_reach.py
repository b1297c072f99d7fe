#!/usr/bin/env python3
# ==============================================================================
# clock_reach.py  Longest clock wire per driver within a slew
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

CELLS = "sky130_fd_sc_hd__"
SEGMENTS = 20

LOAD_PINS = {
    "clkbuf_16": ("clkbuf_16", "A", "X"),
    "buf_16": ("buf_16", "A", "X"),
    "inv_16": ("inv_16", "A", "Y"),
    "dfxtp_1": ("dfxtp_1", "CLK", "Q"),
}


def netlist(driver, load, count):
    cell, pin, out = LOAD_PINS[load]
    driver_in, driver_out = ("CLK", "GCLK") if "dlclkp" in driver else ("A", "Y" if "inv" in driver else "X")
    lines = ["module reach (input clock, input enable, output [%d:0] sink);" % (count - 1),
             "  wire branch;"]
    extra = " .GATE(enable), .SCE(1'b0)," if driver.startswith("sdlclkp") else ""
    lines.append("  %s%s driver (.%s(clock),%s .%s(branch));" % (CELLS, driver, driver_in, extra, driver_out))
    for index in range(count):
        lines.append("  %s%s load%d (.%s(branch), .%s(sink[%d]));" % (CELLS, cell, index, pin, out, index))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", pin, driver_out


def spef(length, r_per_um, c_per_um, fixed_ohms, count, load_pin, driver_pin):
    segment_r = r_per_um * length / SEGMENTS
    segment_c = c_per_um * length / SEGMENTS
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "reach"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
             '*VERSION "0"', '*DESIGN_FLOW "0"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
             '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '',
             '*D_NET branch %.6f' % (segment_c * SEGMENTS), '*CONN', '*I driver:%s O' % driver_pin]
    for index in range(count):
        lines.append("*I load%d:%s I" % (index, load_pin))
    lines.append("*CAP")
    number = 1
    for node in range(SEGMENTS + 1):
        share = segment_c / 2 if node in (0, SEGMENTS) else segment_c
        lines.append("%d branch:%d %.6f" % (number, node, share))
        number += 1
    lines.append("*RES")
    number = 1
    lines.append("%d driver:%s branch:0 %.4f" % (number, driver_pin, max(fixed_ohms, 0.001)))
    for node in range(SEGMENTS):
        number += 1
        lines.append("%d branch:%d branch:%d %.4f" % (number, node, node + 1, segment_r))
    for index in range(count):
        number += 1
        lines.append("%d branch:%d load%d:%s 0.001" % (number, SEGMENTS, index, load_pin))
    lines.append("*END")
    return "\n".join(lines) + "\n"


def far_slew(folder, liberty, driver, load, count, length, wire, input_slew):
    r_per_um, c_per_um, fixed_ohms = wire
    text, load_pin, driver_pin = netlist(driver, load, count)
    with open(os.path.join(folder, "reach.v"), "w") as file:
        file.write(text)
    with open(os.path.join(folder, "reach.spef"), "w") as file:
        file.write(spef(length, r_per_um, c_per_um, fixed_ohms, count, load_pin, driver_pin))
    script = """
read_liberty %s
read_verilog %s/reach.v
link_design reach
create_clock -name clock -period 10 [get_ports clock]
set_propagated_clock [all_clocks]
set_input_transition %.4f [get_ports clock]
set_case_analysis 1 [get_ports enable]
read_spef %s/reach.spef
set_cmd_units -time ns
puts "SLEW [get_property [get_pins load%d/%s] slew_max]"
""" % (liberty, folder, input_slew, folder, count - 1, load_pin)
    with open(os.path.join(folder, "reach.tcl"), "w") as file:
        file.write(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(folder, "reach.tcl")],
                            capture_output=True, text=True, timeout=120)
    found = re.search(r"^SLEW ([0-9.eE+-]+)", result.stdout, re.M)
    if not found:
        sys.exit("clock_reach: no slew from the timer for %s driving %d x %s over %d um\n%s%s"
                 % (driver, count, load, length, result.stdout, result.stderr))
    return float(found.group(1))


def reach(folder, liberty, driver, load, count, aim, wire, input_slew):
    low, high = 0, 4000
    if far_slew(folder, liberty, driver, load, count, 1, wire, input_slew) > aim:
        return 0
    while high - low > 10:
        middle = (low + high) // 2
        if far_slew(folder, liberty, driver, load, count, middle, wire, input_slew) <= aim:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser(description="Longest clock wire that each driver takes within a slew aim")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--aim", type=float, required=True, help="slew at the far load, ns")
    parser.add_argument("--input-slew", type=float, default=0.2, help="slew at the driver input, ns")
    parser.add_argument("--wire", action="append", required=True,
                        help="NAME:OHM_PER_UM:PF_PER_UM:OHMS, one for each kind of wire, with the "
                             "resistance of its vias and pin access at the driver")
    parser.add_argument("--driver", action="append", required=True)
    parser.add_argument("--loads", default="1,4,8,16")
    parser.add_argument("--load-cell", default="clkbuf_16", choices=sorted(LOAD_PINS))
    arguments = parser.parse_args()

    counts = [int(value) for value in arguments.loads.split(",")]
    print("Longest wire (um) with the far load at %.3f ns or less, input slew %.3f ns, loads %s"
          % (arguments.aim, arguments.input_slew, arguments.load_cell))
    print("%-12s %-12s %s" % ("wire", "driver", " ".join("%6s" % ("x%d" % count) for count in counts)))
    with tempfile.TemporaryDirectory() as folder:
        for wire in arguments.wire:
            name, ohms_per_um, picofarads_per_um, fixed_ohms = wire.split(":")
            values = (float(ohms_per_um), float(picofarads_per_um), float(fixed_ohms))
            for driver in arguments.driver:
                lengths = [reach(folder, arguments.liberty, driver, arguments.load_cell, count, arguments.aim,
                                 values, arguments.input_slew) for count in counts]
                print("%-12s %-12s %s" % (name, driver, " ".join("%6d" % length for length in lengths)))


if __name__ == "__main__":
    main()
