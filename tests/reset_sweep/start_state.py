#!/usr/bin/env python3
"""Write the reset sweep's start-state tasks for a netlist.

Every flip-flop of the netlist gets a bit of start_bits. The scan flip-flops take theirs
through their chains: the script traces each chain from its scan_in port through the
SI pins, and writes, for each chain and shift cycle, which bit enters and whether the
stages on its way invert it. The other flip-flops take theirs from their data nets, which
the tasks force in the netlist's top module to the complement of the bit (they give QN).
While the bits load, the outputs of the cells named by --hold (the clock mux's gates of
clk_a and clk_b) are held at the given level, so that only clk_scan clocks clk_core
whatever the drawn enables are. A function counts the flip-flops whose QN does not read
their bit afterwards.

Forcing a net inside the cell models, or the scan input nets of all flip-flops, slowed
the whole simulation about tenfold, so the chains shift the bits in.

With --probes-out it also writes the bench's probes of RTL registers, as wires on their
flip-flops' QN, since the netlist keeps the register names.
"""
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
# Cells that may stand between one scan stage and the next: the data input they pass on,
# and whether they invert. A lockup latch passes its input and adds no stage on one clock.
PASS_CELLS = [(re.compile(r"^BUFx"), "A", 0), (re.compile(r"^HB\d"), "A", 0), (re.compile(r"^INVx"), "A", 1),
              (re.compile(r"^DLLx"), "D", 0)]
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")

# Registers that the bench probes, by wire name. The first register of an entry that the
# netlist has is taken: the mended parts send the status snapshot by a request, the others
# by a toggle.
PROBES = [
    ("snapshot_line", ["u_cfg_cross.snapshot_request", "u_cfg_cross.snapshot_toggle"]),
    ("probe_held", ["u_cfg_cross.snapshot_held"]),
    ("probe_hold", ["u_cfg_cross.hold_set"]),
    ("probe_snapshot_source", ["u_cfg_cross.snapshot_source"]),
    ("probe_snapshot_settling", ["u_cfg_cross.snapshot_settling"]),
    ("probe_snapshot_sequence", ["u_cfg_cross.snapshot_sequence"]),
    ("probe_snapshot_frames", ["u_cfg_cross.snapshot_frames"]),
    ("probe_snapshot_overrun", ["u_cfg_cross.snapshot_overrun"]),
    ("probe_status_source", ["u_int.u_source_sync.stage_2"]),
    ("probe_settle_pending", ["u_int.settle_pending"]),
    ("probe_source_state", ["u_int.source_state"]),
    ("probe_next_sequence", ["u_int.next_sequence"]),
    ("probe_frames_sent", ["u_readout.frames_sent"]),
    ("probe_overrun_count", ["u_int.overrun_count"]),
]
HANDSHAKE_REGISTER = "u_cfg_cross.snapshot_request"
FLOP_NAME = re.compile(r"^\\(.+?)(?:\[(\d+)\])?\$_\w+$")


def flop_cells(paths):
    """Flip-flop cells of the models (those with a sequential table fed by int_fwire_d),
    their asynchronous pins, and the other sequential cells."""
    cells = {}
    others = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in MODULE.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"\baltos_dff\w*\s*\(\s*int_fwire_IQN\b[^;]*\bint_fwire_d\b", body):
                cells[match.group(1)] = [pin for pin in ("RESETN", "SETN") if re.search(rf"\binput\b[^;]*\b{pin}\b", body)]
            elif re.search(r"\baltos_(dff|latch)\w*\s*\(", body):
                others.add(match.group(1))
    return cells, others


def reference(name):
    """A hierarchical name below dut, with the space that ends an escaped name."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((FLAVOR.sub("_ASAP7_75t_R", match.group(1)), match.group(2).strip(), pins))
    return instances


def pass_cell(cell):
    for pattern, pin, invert in PASS_CELLS:
        if pattern.match(cell):
            return pin, invert
    return None


def trace_chains(instances, scan_flops):
    """Each chain from its scan_in bit: the flip-flops in shift order and the parity from
    the scan_in bit to each one's QN."""
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("QN", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    next_of = {}  # previous stage (flip-flop name or scan_in bit) -> (flip-flop, parity of the cells between)
    for cell, name, pins in instances:
        if name not in scan_flops:
            continue
        net = pins.get("SI")
        if net is None:
            sys.exit(f"start_state.py: scan flip-flop {name} has no SI connection")
        inversions = 0
        for _ in range(64):
            match = SCAN_IN.match(net)
            if match:
                previous = int(match.group(1))
                break
            if net not in drivers:
                sys.exit(f"start_state.py: nothing drives {net} on the chain into {name}")
            driver_cell, driver, driver_pins = drivers[net]
            if driver in scan_flops:
                previous = driver
                break
            passing = pass_cell(driver_cell)
            if passing is None:
                sys.exit(f"start_state.py: {driver_cell} {driver} stands on the chain into {name}")
            net = driver_pins[passing[0]]
            # Keep a parity, not a count. An inverter pair on the path would otherwise give 2,
            # which lands on the next cycle's bit of LOAD_INVERT.
            inversions ^= passing[1]
        else:
            sys.exit(f"start_state.py: the chain into {name} passes more than 64 cells")
        if previous in next_of:
            sys.exit(f"start_state.py: {previous} feeds two scan inputs")
        next_of[previous] = (name, inversions)

    chains = {}
    seen = set()
    for head in sorted(key for key in next_of if isinstance(key, int)):
        chain = []
        stage = head
        parity = 0  # of the bit at the stage's output, against the scan_in bit
        while stage in next_of:
            flop, inversions = next_of[stage]
            if flop in seen:
                sys.exit(f"start_state.py: {flop} sits on two chains")
            seen.add(flop)
            parity ^= inversions
            parity ^= 1  # the flip-flop keeps its SI bit and gives QN
            chain.append((flop, parity))
            stage = flop
        chains[head] = chain
    left = set(scan_flops) - seen
    if left:
        sys.exit(f"start_state.py: {len(left)} scan flip-flops on no chain from scan_in, such as {sorted(left)[0]}")
    return chains


def write_probes(flops, path):
    """One wire for each entry of PROBES, the register's bits on their flip-flops' QN."""
    bits = {}
    for _, name, _ in flops:
        match = FLOP_NAME.match(name)
        if not match:
            continue
        index = None if match.group(2) is None else int(match.group(2))
        register = bits.setdefault(match.group(1), {})
        if index in register:
            sys.exit(f"start_state.py: {register[index]} and {name} both hold bit {index} of {match.group(1)}")
        register[index] = name
    lines = ["// Generated by tests/reset_sweep/start_state.py"]
    for wire, registers in PROBES:
        register = next((name for name in registers if name in bits), None)
        if register is None:
            sys.exit(f"start_state.py: no flip-flops of {' or '.join(registers)} for the probe {wire}")
        if register == HANDSHAKE_REGISTER:
            lines.append("`define SNAPSHOT_HANDSHAKE")
        found = bits[register]
        if list(found) == [None]:
            lines.append(f"wire {wire} = !{reference(found[None])}.QN;")
            continue
        indices = [index for index in found if index is not None]
        width = max(indices) + 1
        if None in found or sorted(indices) != list(range(width)):
            sys.exit(f"start_state.py: the flip-flops of {register} hold other bits than 0 to {width - 1}")
        terms = ",\n    ".join(f"{reference(found[index])}.QN" for index in reversed(range(width)))
        lines.append(f"wire [{width - 1}:0] {wire} = ~{{\n    {terms}}};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(PROBES)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files")
    parser.add_argument("--hold", nargs="*", default=[], metavar="CELL:LEVEL",
                        help="cell whose output net is held at LEVEL while the bits are loaded")
    parser.add_argument("--out", required=True)
    parser.add_argument("--probes-out", help="file for the bench's probes of RTL registers")
    arguments = parser.parse_args()

    cells, others = flop_cells(arguments.cells)
    if not cells:
        sys.exit("start_state.py: no flip-flop models in " + " ".join(arguments.cells))
    instances = read_netlist(arguments.netlist)
    flops = [(cell, name, pins) for cell, name, pins in instances if cell in cells]
    if not flops:
        sys.exit(f"start_state.py: no flip-flops in {arguments.netlist}")
    left = sum(1 for cell, _, _ in instances if cell in others)
    index_of = {name: index for index, (_, name, _) in enumerate(flops)}
    scan_flops = {name for cell, name, pins in flops if "SI" in pins}
    # Output nets held while the bits load
    held = []
    by_name = {name.lstrip("\\"): pins for _, name, pins in instances}
    for item in arguments.hold:
        cell, _, level = item.rpartition(":")
        if cell not in by_name or level not in ("0", "1"):
            sys.exit(f"start_state.py: --hold {item}: no such cell in the netlist, or a level other than 0 or 1")
        outputs = [by_name[cell][pin] for pin in ("Y", "QN", "Q") if pin in by_name[cell]]
        if len(outputs) != 1:
            sys.exit(f"start_state.py: --hold {item}: the cell has {len(outputs)} outputs")
        held.append((outputs[0], level))

    chains = trace_chains(instances, scan_flops)
    cycles = max(len(chain) for chain in chains.values())
    width = max(chains) + 1

    # Other flip-flops, by the data net that each reads. Those that share one take the same bit.
    data_nets = {}
    for cell, name, pins in flops:
        if name not in scan_flops:
            data_nets.setdefault(pins["D"], []).append(name)

    lines = [
        f"// Generated by tests/reset_sweep/start_state.py from {arguments.netlist}",
        f"localparam int START_FLOPS = {len(flops)};",
        f"localparam int START_SCAN_FLOPS = {len(scan_flops)};",
        f"localparam int START_OTHERS = {left};  // latches and other sequential cells, not drawn",
        f"localparam int LOAD_CHAINS = {width};",
        f"localparam int LOAD_CYCLES = {cycles};  // the longest chain",
        "bit [START_FLOPS-1:0] start_bits;",
        "",
        "// The bit that enters each chain at each shift cycle: the index of the flip-flop that",
        "// ends up holding it (-1: none), and whether the stages on the way invert it.",
    ]
    rows = []
    inverts = []
    for head in range(width):
        chain = chains.get(head, [])
        row = []
        invert = 0
        for cycle in range(cycles):
            position = cycles - cycle  # 1 is the stage next to scan_in
            if position <= len(chain):
                flop, parity = chain[position - 1]
                row.append(index_of[flop])
                invert |= parity << cycle
            else:
                row.append(-1)
        rows.append("'{" + ", ".join(str(value) for value in row) + "}")
        inverts.append(f"{cycles}'h{invert:x}")
    lines.append("localparam int LOAD_INDEX [LOAD_CHAINS][LOAD_CYCLES] = '{\n  " + ",\n  ".join(rows) + "};")
    lines.append("localparam bit [LOAD_CYCLES-1:0] LOAD_INVERT [LOAD_CHAINS] = '{" + ", ".join(inverts) + "};")
    lines += ["", "task automatic hold_start_bits();"]
    lines += [f"  force {reference(net)} = 1'b{level};" for net, level in held]
    for net, names in data_nets.items():
        lines.append(f"  force {reference(net)} = !start_bits[{index_of[names[0]]}];")
    lines += ["endtask", "", "task automatic release_start_bits();"]
    lines += [f"  release {reference(net)};" for net in data_nets]
    lines += [f"  release {reference(net)};" for net, _ in held]
    lines += ["endtask", ""]

    # One whose asynchronous set or reset acts after the last edge has not missed its bit.
    # Where a forced net is the flip-flop's own output (a synchronizer stage feeding the next),
    # the sequential table's output inside the cell is read instead.
    forced = set(data_nets) | {net for net, _ in held}
    lines += ["function automatic int missed_start_bits();", "  int missed = 0;"]
    for cell, name, pins in flops:
        drawn = index_of[name] if name in scan_flops else index_of[data_nets[pins["D"]][0]]
        quiet = "".join(f"{reference(name)}.{pin} === 1'b1 && " for pin in cells[cell])
        output = "int_fwire_IQN" if pins.get("QN") in forced else "QN"
        lines.append(f"  missed += {quiet}{reference(name)}.{output} !== start_bits[{drawn}];")
    lines += ["  return missed;", "endfunction", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    probes = write_probes(flops, arguments.probes_out) if arguments.probes_out else 0
    print(f"start_state.py: {len(flops)} flip-flops drawn ({len(scan_flops)} on {len(chains)} chains of up to "
          f"{cycles}, {len(flops) - len(scan_flops)} by {len(data_nets)} data nets), {len(held)} nets held, "
          f"{left} other sequential cells left in {arguments.netlist}"
          + (f", {probes} probes written" if probes else ""))


if __name__ == "__main__":
    main()
