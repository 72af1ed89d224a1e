#!/usr/bin/env python3
# deliberate test bug: in a copy of the routed netlist, the gate that feeds the clk_b enable
# no longer sees the clk_a enable through its synchronizer, so both sources can drive
# clk_core at once during a switch. The layout and its delays stay as they are.
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: switch_overlap_netlist.py NETLIST OUT_NETLIST")
netlist, out_netlist = sys.argv[1:]
text = open(netlist).read()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

instances = {}
drivers = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    instances[name.strip()] = (master, pins, match)
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin]] = name.strip()


def find(pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"switch_overlap_netlist: {len(found)} instances match {pattern}")
    return found[0]


# The data inverter of the clk_b enable flop and the gate that drives it
inverter = find(r"\\u_clock_mux\.u_enable_b\.u_data_inverter")
gate = drivers.get(instances[inverter][1].get("A"))
if gate is None:
    sys.exit("switch_overlap_netlist: no driver of the clk_b enable's data")

# The synchronized clk_a enable, followed through buffers and inverters. The second
# stage's QN is high while the clk_a enable is not seen.
stage = find(r"\\u_clock_mux\.u_other_sync_b\.stage_2\S*")
net, value = instances[stage][1]["QN"], 1
master, pins, match = instances[gate]
for _ in range(8):
    inputs = [pin for pin, connected in pins.items() if connected == net and pin not in ("Y", "QN", "Q")]
    if inputs:
        break
    loads = [name for name, (load_master, load_pins, _) in instances.items()
             if load_pins.get("A") == net and re.match(r"(BUF|HB|INV)", load_master)]
    if len(loads) != 1:
        sys.exit(f"switch_overlap_netlist: {gate} does not read the synchronized clk_a enable")
    load_master, load_pins, _ = instances[loads[0]]
    net = load_pins["Y"]
    value = 1 - value if load_master.startswith("INV") else value
else:
    sys.exit("switch_overlap_netlist: the synchronized clk_a enable passes too many buffers")
if len(inputs) != 1:
    sys.exit(f"switch_overlap_netlist: {gate} reads the synchronized clk_a enable on {len(inputs)} pins")

# PLANT
body = match.group(0)
planted = re.sub(r"\." + inputs[0] + r"\(\s*" + re.escape(net) + r"\s*\)", f".{inputs[0]}(1'b{value})", body, count=1)
if planted == body:
    sys.exit(f"switch_overlap_netlist: no connection {inputs[0]} to {net} in {gate}")
text = text[:match.start()] + planted + text[match.end():]
os.makedirs(os.path.dirname(os.path.abspath(out_netlist)), exist_ok=True)
open(out_netlist, "w").write(text)
print(f"fault: {gate.lstrip(chr(92))} ({master}) pin {inputs[0]} tied to {value} in place of {net.lstrip(chr(92))}")
