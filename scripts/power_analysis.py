#!/usr/bin/env python3
"""Workload power of a final layout by unit and by class, from the sign-off command's per-instance power."""

import argparse
import collections
import re
import sys

UNITS = [
    ("capture", ["u_capture"]),
    ("snapshot", ["u_snapshot"]),
    ("code generator", ["u_codegen"]),
    ("delay line", ["u_delay_line"]),
    ("correlator array", ["u_corr_array"]),
    ("energy and filter", ["u_energy"]),
    ("Ec/Io and ranking", ["u_ecio", "u_rank"]),
    ("parser and sequencer", ["u_parser", "u_seq", "u_reset_sync"]),
    ("output", ["u_dsp_tx"]),
    ("spares", ["spare_"]),
]
CLASSES = ["clock buffers and gates", "register clock pins", "register data", "logic", "SRAM"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
FLOP_CELLS = re.compile(r"sg13g2_(s?dfrbp|dfrbp|sdfrbpq|dfrbpq|dlhq|dllrq|dlhrq)")


def fail(message):
    print(f"power_analysis: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix + ".") or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes):
            return unit
    return None


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            rows[fields[0]] = (fields[1], float(fields[5]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                pin = match.group(1).replace("\\", "")
                rates[pin] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity read")
    return rates


def clock_pin_energy(path, cells):
    """Mean internal energy of one clock cycle at a flop's CLK pin, over the pin's power states, in joules."""
    text = open(path).read()
    energy = {}
    for cell in cells:
        start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % cell, text)
        if not start:
            fail(f"{path}: no cell {cell}")
        body = text[start.end():]
        following = re.search(r"\n\s*cell\s*\(", body)
        body = body[:following.start()] if following else body
        pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)", body)
        if not pin:
            fail(f"{path}: {cell} has no CLK pin")
        clock_block = body[pin.end():]
        clock_block = clock_block[:re.search(r"\n    pin\s*\(", clock_block).start()]
        totals = []
        for group in re.finditer(r"internal_power\s*\(\)\s*\{(.*?)\n      \}", clock_block, re.S):
            value = 0.0
            for edge in ("rise_power", "fall_power"):
                found = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", group.group(1), re.S)
                if found:
                    numbers = re.findall(r"[-\d.eE]+", found.group(1).split("values")[1])
                    value += float(numbers[1] if len(numbers) > 1 else numbers[0])
            totals.append(value)
        if not totals:
            fail(f"{path}: {cell} has no internal power on CLK")
        energy[cell] = sum(totals) / len(totals) * 1e-12
    return energy


def read_shares(path):
    gates = {}
    cycles = None
    srams = collections.defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "gate":
                name = re.sub(r"^enable_share_tb\.bench\.dut\.", "", fields[1])
                gates[name + ".u_icg"] = [int(count) for count in fields[2:6]]
            elif fields[0] == "cycles":
                cycles = [int(count) for count in fields[1:5]]
            elif fields[0] == "sram":
                srams[fields[1]][fields[2]] = [int(count) for count in fields[3:7]]
    if not gates or cycles is None or len(srams) != 5:
        fail(f"{path}: the enable share run's output is incomplete")
    return cycles, gates, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--shares", required=True)
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity)
    cycles, gates, srams = read_shares(arguments.shares)

    # drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    flops = {name for name, (cell, _) in netlist.items() if FLOP_CELLS.match(cell)}
    energy = clock_pin_energy(arguments.liberty, {netlist[name][0] for name in flops})

    # clock network: every cell on a path from clk_core to a clock pin
    clock_cells = set()
    clock_unit = {}
    clock_gate = {}
    frontier = [("clk_core", "clock root", None)]
    while frontier:
        net, unit, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = netlist[name][0]
            if name in flops or cell.startswith("RM_IHPSG13") or name in clock_cells:
                continue
            if cell == "sg13g2_slgcp_1" and pin != "CLK":
                continue
            clock_cells.add(name)
            below = unit_of(name) if cell == "sg13g2_slgcp_1" else unit
            owner = name if cell == "sg13g2_slgcp_1" else gate
            clock_unit[name] = below
            clock_gate[name] = owner
            for out_pin, out_net in netlist[name][1].items():
                if out_pin in OUTPUT_PINS:
                    frontier.append((out_net, below, owner))

    # logic cells go to the unit of the nearest register, SRAM or spare that they feed
    unit = {}
    queue = collections.deque()
    for name, (cell, pins) in netlist.items():
        if name in clock_cells:
            continue
        named = unit_of(name)
        if named is not None:
            unit[name] = named
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, net in netlist[name][1].items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            source = driver.get(net)
            if source is None or source in unit or source in clock_cells:
                continue
            unit[source] = unit[name]
            queue.append(source)

    # output port cone and cells that feed nothing named
    table = collections.defaultdict(float)
    left = collections.Counter()
    for name, (cell, total) in power.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        if name in clock_cells:
            table[(clock_unit[name], "clock buffers and gates")] += total
            continue
        owner = unit.get(name)
        if owner is None:
            owner = "output" if name.startswith("output") else "other"
            left[cell] += 1
        if cell.startswith("RM_IHPSG13"):
            table[(owner, "SRAM")] += total
        elif name in flops:
            clock_pin = netlist[name][1].get("CLK")
            rate = rates.get(name + ".CLK")
            if rate is None:
                fail(f"no activity on {name}.CLK")
            pin_power = min(total, rate / 2 * energy[cell])
            table[(owner, "register clock pins")] += pin_power
            table[(owner, "register data")] += total - pin_power
        else:
            table[(owner, "logic")] += total

    units = [name for name, _ in UNITS] + ["clock root", "output", "other"]
    units = list(dict.fromkeys(units))
    print("power by unit and class, mW")
    print("| unit | " + " | ".join(CLASSES) + " | total |")
    column_totals = collections.defaultdict(float)
    for name in units:
        values = [table[(name, kind)] * 1e3 for kind in CLASSES]
        if sum(values) == 0:
            continue
        for kind, value in zip(CLASSES, values):
            column_totals[kind] += value
        print(f"| {name} | " + " | ".join(f"{value:.3f}" for value in values) + f" | {sum(values):.3f} |")
    print("| total | " + " | ".join(f"{column_totals[kind]:.3f}" for kind in CLASSES) +
          f" | {sum(column_totals.values()):.3f} |")
    print(f"cells without a unit: {sum(left.values())} ({', '.join(f'{cell} {count}' for cell, count in left.most_common(5))})")

    # gates: share of cycles, flops below, their power
    below = collections.defaultdict(list)
    for name in flops:
        net = netlist[name][1].get("CLK")
        seen = set()
        while net in driver and driver[net] not in seen:
            source = driver[net]
            seen.add(source)
            if netlist[source][0] == "sg13g2_slgcp_1":
                below[source].append(name)
                break
            net = netlist[source][1].get("A")
    print()
    print("clock gates: edges passed by phase (configure, capture, measure, report), share of all cycles, flops, "
          "their mW, mW of the gate and the clock buffers below it")
    all_cycles = sum(cycles)
    print(f"cycles by phase: {' '.join(str(count) for count in cycles)} of {all_cycles}")
    rows = []
    for gate, counts in gates.items():
        if gate not in netlist:
            fail(f"gate {gate} of the enable share run is not in the netlist")
        registers = below.get(gate, [])
        registers_power = sum(power[name][1] for name in registers if name in power)
        subtree = sum(power[name][1] for name, owner in clock_gate.items() if owner == gate)
        rows.append((registers_power + subtree, registers_power, subtree, gate, counts, len(registers)))
    for _, registers_power, subtree, gate, counts, count in sorted(rows, reverse=True):
        share = sum(counts) / all_cycles
        print(f"{gate} {' '.join(str(value) for value in counts)} {share:.3f} {count} {registers_power * 1e3:.3f} "
              f"{subtree * 1e3:.3f}")
    root = sum(power[name][1] for name, owner in clock_gate.items() if owner is None)
    print(f"clock root, from clk_core to the gates, free flops and SRAMs: {root * 1e3:.3f} mW")
    gated = set().union(*below.values())
    ungated = [name for name in flops if name not in gated and unit_of(name) != "spares"]
    spares = [name for name in flops if unit_of(name) == "spares"]
    print(f"flops on the free clock: {len(ungated)}, {sum(power[name][1] for name in ungated) * 1e3:.3f} mW, "
          f"besides {len(spares)} spare flops")

    print()
    print("SRAMs: edges by phase (configure, capture, measure, report) for read, write, idle with the read enable, idle")
    for sram, kinds in sorted(srams.items()):
        print(f"{sram} " + "; ".join(f"{kind} {' '.join(str(value) for value in kinds[kind])}"
                                      for kind in ("read", "write", "idle_read_enable", "idle")))


if __name__ == "__main__":
    main()
