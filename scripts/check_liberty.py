#!/usr/bin/env python3
# Hand-off Liberty check

import argparse
import re
import sys
import tomllib


def fail_input(message):
    print(f"FAIL input: {message}")
    sys.exit(1)


def port_name(text):
    return text.strip("{} ")


def read_sdc(path):
    # Read the clocks, margins, port budgets and loads that write_sdc wrote
    clocks = {}
    uncertainty = {}
    budgets = {}
    loads = {}
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if not words:
                continue
            if words[0] == "create_clock":
                name = re.search(r"-name (\S+)", line).group(1)
                period = float(re.search(r"-period (\S+)", line).group(1))
                source = port_name(re.search(r"get_ports (\{[^}]*\}|\S+)\]", line).group(1))
                clocks[name] = (period, source)
            elif words[0] == "create_generated_clock":
                name = re.search(r"-name (\S+)", line).group(1)
                master = port_name(re.search(r"-master_clock \[get_clocks (\{[^}]*\}|\S+)\]", line).group(1))
                ratio = 1.0
                if match := re.search(r"-divide_by (\S+)", line):
                    ratio = float(match.group(1))
                if match := re.search(r"-multiply_by (\S+)", line):
                    ratio = 1.0 / float(match.group(1))
                period, source = clocks[master]
                clocks[name] = (period * ratio, source)
            elif words[0] == "set_clock_uncertainty" and "-setup" in words:
                uncertainty[port_name(words[-1].replace("[get_clocks", ""))] = float(words[words.index("-setup") + 1])
            elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
                port = port_name(re.search(r"\[get_ports (\{[^}]*\}|\S+)\]\s*$", line).group(1))
                clock = port_name(re.search(r"-clock \[get_clocks (\{[^}]*\}|\S+)\]", line).group(1))
                delay = float(words[1])
                kind = "input" if words[0] == "set_input_delay" else "output"
                if port not in budgets or delay > budgets[port][2]:
                    budgets[port] = (kind, clock, delay)
            elif words[0] == "set_load":
                port = port_name(re.search(r"\[get_ports (\{[^}]*\}|\S+)\]", line).group(1))
                loads[port] = float(words[words.index("-pin_load") + 1])
    return clocks, uncertainty, budgets, loads


def values(block, table):
    # Read one table's index and values
    match = re.search(table + r"\(\w+\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    numbers = [float(value) for value in re.search(r'values\("([^"]*)"\)', match.group(1)).group(1).split(",")]
    return ([float(value) for value in index.group(1).split(",")] if index else None), numbers


def at_load(table, load):
    # Interpolate a delay table at a load, linearly between its points
    index, numbers = table
    if index is None:
        return numbers[0]
    for low, high, first, second in zip(index, index[1:], numbers, numbers[1:]):
        if load <= high or high == index[-1]:
            return first + (second - first) * (load - low) / (high - low)


def read_liberty(path):
    # Read the pins and timing groups of the one cell in a model
    with open(path) as liberty:
        text = liberty.read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        fail_input(f"{path} does not give its times in ps")
    pins = {}
    braces = re.compile(r"[{}]")
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        for brace in braces.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                end = brace.start()
                break
        body = text[start:end]
        arcs = []
        for group in re.split(r"\btiming\(\)", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            arcs.append((kind.group(1) if kind else None, related.group(1) if related else None, group))
        pins[match.group(1)] = arcs
    if not pins:
        fail_input(f"{path} holds no pin")
    return pins


def read_arrivals(path):
    # Read each clock's mean arrival at its registers, which views.tcl writes beside the model
    arrivals = {}
    with open(path) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                clock, port, arrival = line.split()
                arrivals[clock] = float(arrival)
    if not arrivals:
        fail_input(f"{path} gives no clock")
    return arrivals


def check(liberty_path, sdc, constants):
    # Compare every budgeted port's arc with its budget, the tied outputs aside
    clocks, uncertainty, budgets, loads = sdc
    pins = read_liberty(liberty_path)
    arrivals = read_arrivals(re.sub(r"\.lib$", "_clocks.txt", liberty_path))
    print(f"Checking {liberty_path}: {len(pins)} pins, {len(budgets)} budgeted ports")
    misses = []
    worst = {}
    for port, (kind, clock, delay) in sorted(budgets.items()):
        if port in constants:
            continue
        if clock not in clocks or clock not in arrivals:
            misses.append(f"{port}: clock {clock} is not defined in both the SDC and the arrivals")
            continue
        period, clock_pin = clocks[clock]
        margin = uncertainty.get(clock, 0.0)
        wanted = ("setup_rising", "setup_falling") if kind == "input" else ("rising_edge", "falling_edge")
        found = [group for arc_kind, related, group in pins.get(port, []) if arc_kind in wanted and related == clock_pin]
        if not found:
            misses.append(f"{port}: no {wanted[0]} arc to {clock_pin}")
            continue
        if kind == "input":
            arc = max(max(values(group, "rise_constraint")[1][0], values(group, "fall_constraint")[1][0]) for group in found)
            arrival = arrivals[clock]
            used = arc + delay + margin + arrival
        else:
            load = loads.get(port, 0.0)
            arc = max(max(at_load(values(group, "cell_rise"), load), at_load(values(group, "cell_fall"), load)) for group in found)
            arrival = arrivals[clock]
            used = arc + delay + margin - arrival
        slack = period - used
        group_name = re.sub(r"\[\d+\]$", "", port).split("_")[0] + f" {kind}s"
        if group_name not in worst or slack < worst[group_name][0]:
            worst[group_name] = (slack, port, arc, delay, margin, arrival, period)
        if slack < 0:
            misses.append(f"{port}: {used:.1f} ps of its {period:.1f} ps period, {slack:.1f} ps over")
    for group_name, (slack, port, arc, delay, margin, arrival, period) in sorted(worst.items()):
        print(f"  {group_name:14s} worst {port}: arc {arc:.1f}, budget {delay:.1f}, uncertainty {margin:.1f}, "
              f"arrival {arrival:.1f}, period {period:.1f}, slack {slack:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port arcs with the mode's port budgets")
    parser.add_argument("sdc", help="hand-off SDC of the mode that the models were written for")
    parser.add_argument("configuration", help="sign-off configuration, whose allowed constant outputs have no arc")
    parser.add_argument("liberty", nargs="+", help="timing models, one per corner")
    options = parser.parse_args()
    print("Inputs: setup arc + input delay + setup uncertainty + mean clock arrival, against the period")
    print("Outputs: clock-to-output at the SDC load + output delay + setup uncertainty - mean clock arrival, against the period")
    try:
        sdc = read_sdc(options.sdc)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        fail_input(f"{options.sdc} could not be read: {error!r}")
    if not sdc[2]:
        fail_input(f"{options.sdc} budgets no port")
    # Take the allowances of the configuration and of each file that it includes
    allowed = []
    pending = [options.configuration]
    while pending:
        with open(pending.pop(), "rb") as configuration:
            config = tomllib.load(configuration)
        allowed += config.get("allow", [])
        included = config.get("include", [])
        pending += [included] if isinstance(included, str) else included
    constants = {name for entry in allowed if entry.get("what") == "constant_output" for name in entry["names"]}
    print(f"Leaving out {len(constants)} tied outputs that {options.configuration} allows")
    failed = False
    for path in options.liberty:
        try:
            misses = check(path, sdc, constants)
        except (OSError, AttributeError, TypeError, ValueError) as error:
            fail_input(f"{path} could not be read: {error!r}")
        if misses:
            failed = True
            print(f"FAIL {path}: {len(misses)} ports")
            for miss in misses[:10]:
                print(f"  {miss}")
        else:
            print(f"PASS {path}: every budgeted port fits its period")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
