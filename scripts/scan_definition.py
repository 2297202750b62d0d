#!/usr/bin/env python3
# Scan chain definition of lic_engine

import argparse
import sys

from view_files import Netlist, ViewError, plain_name, read_cells, read_sdc, trace_back


def read_chain_file(path):
    """{chain: (clock, [flop names in shift order])} from the layout's chain file."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ViewError(f"{path}:{number}: unread line: {line.strip()}")
        chain, position, clock, name = int(words[0]), int(words[1]), words[2], plain_name(words[3])
        clock_seen, flops = chains.setdefault(chain, (clock, []))
        if clock != clock_seen or position != len(flops):
            raise ViewError(f"{path}:{number}: chain {chain} breaks its clock or order")
        flops.append(name)
    return chains


def scan_pins(cell):
    """(scan input, output, output inverts) of a scan flop's cell, or None for any other cell."""
    pins = cell["pins"]
    if "SI" not in pins or "SE" not in pins:
        return None
    outputs = [(name, pin.get("function", "")) for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(outputs) != 1:
        raise ViewError(f"a scan flop with {len(outputs)} outputs")
    name, function = outputs[0]
    return "SI", name, function.replace(" ", "").startswith("IQN")


def trace_chain(netlist, cells, index):
    """Flops of chain index from scan_in to scan_out, each with the inverters met before it, and those before
    scan_out."""
    scan_out = f"scan_out[{index}]"
    source, pin, inverters = trace_back(netlist, cells, scan_out)
    tail_inverters = inverters
    flops = []
    while source != "port":
        master, pins = netlist.instances[source]
        flop = scan_pins(cells[master])
        if flop is None or pin != flop[1]:
            raise ViewError(f"{scan_out}: the path meets {source}/{pin} ({master}), not a scan flop's output")
        next_source, next_pin, inverters = trace_back(netlist, cells, pins[flop[0]])
        flops.append((source, flop[2], inverters))
        if len(flops) > len(netlist.instances):
            raise ViewError(f"{scan_out}: the chain loops")
        source, pin = next_source, next_pin
    if pin != f"scan_in[{index}]":
        raise ViewError(f"{scan_out}: the chain starts at {pin}, not scan_in[{index}]")
    flops.reverse()
    return flops, tail_inverters


def clock_port(netlist, cells, flop):
    source, pin, inverters = trace_back(netlist, cells, netlist.instances[flop][1]["CLK"], through_clock_gates=True)
    if source != "port" or inverters:
        raise ViewError(f"{flop}: clock from {source}/{pin} through {len(inverters)} inverters, not from a clock port")
    return pin


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definition from the chain file and netlist.")
    parser.add_argument("--chains", required=True, help="chain file of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+", help="Liberty files of the kit's cells")
    arguments = parser.parse_args()

    try:
        print(f"scan definition: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        masters = {master for master, _ in netlist.instances.values()}
        cells = read_cells(arguments.liberty, masters)
        netlist.connect(cells)
        listed = read_chain_file(arguments.chains)
        shift_clocks, shift_cases = read_sdc(arguments.shift_sdc)
        _, func_cases = read_sdc(arguments.func_sdc)

        scan_flops = {name for name, (master, _) in netlist.instances.items()
                      if master in cells and scan_pins(cells[master]) is not None}
        periods = {period for period, _ in shift_clocks.values()}
        if len(periods) != 1:
            raise ViewError(f"the shift mode's clocks have periods {sorted(periods)} ps, not one")
        for port in ("scan_mode", "scan_en"):
            if port not in shift_cases or port not in func_cases:
                raise ViewError(f"the shift or functional constraints set no level on {port}")

        chains = []
        seen = set()
        for index in sorted(listed):
            clock, names = listed[index]
            flops, tail_inverters = trace_chain(netlist, cells, index)
            traced = [name for name, _, _ in flops]
            if traced != names:
                first = next((position for position, (a, b) in enumerate(zip(traced, names)) if a != b),
                             min(len(traced), len(names)))
                raise ViewError(f"chain {index}: the netlist and the chain file part at position {first} "
                                f"({len(traced)} flops traced, {len(names)} listed)")

            # Check that one clock shifts the whole chain
            # Shift hold between the two clocks is not timed, so a flop of the other clock would shift unchecked.
            if clock not in shift_clocks:
                raise ViewError(f"chain {index}: listed on {clock}, which the shift constraints do not define")
            mismatched = []
            for position, name in enumerate(traced):
                port = clock_port(netlist, cells, name)
                if port != clock:
                    mismatched.append((position, name, port))
            if mismatched:
                position, name, port = mismatched[0]
                ports = sorted({port for _, _, port in mismatched})
                raise ViewError(f"chain {index} on {clock} holds {len(mismatched)} flops of {', '.join(ports)}, "
                                f"the first at position {position}: {name}")

            parity = 0
            entries = []
            inverters = []
            for name, inverting, before in flops:
                parity ^= len(before) % 2
                inverters.extend(before)
                entries.append((name, parity))
                if inverting:
                    parity ^= 1
            parity ^= len(tail_inverters) % 2
            inverters.extend(tail_inverters)
            seen.update(traced)
            chains.append((index, clock, entries, inverters, parity))
            print(f"scan definition: chain {index} on {clock}, {len(entries)} flops, "
                  f"{len(inverters)} inverters besides the flops, scan_out {'inverted' if parity else 'true'}")
        if seen != scan_flops:
            raise ViewError(f"{len(scan_flops - seen)} scan flops of the netlist are in no chain")
    except (ViewError, OSError, KeyError) as error:
        print(f"scan definition: FAIL: {error}")
        sys.exit(1)

    period_ns = periods.pop() / 1000.0
    lines = [
        "# lic_engine scan chains",
        "",
        "# Levels of the test ports. scan_mode stays high for the whole test, and scan_en is low for the capture",
        "# cycles, in which the block works as in functional use with the reset pins acting directly.",
        "[shift]",
        f"period_ns = {period_ns:g}",
        "clocks = [" + ", ".join(toml_string(name) for name in sorted(shift_clocks)) + "]",
        f"scan_mode = {shift_cases['scan_mode']}",
        f"scan_en = {shift_cases['scan_en']}",
        "",
        "[capture]",
        f"scan_mode = {shift_cases['scan_mode']}",
        "scan_en = 0",
        "",
        "[functional]",
        f"scan_mode = {func_cases['scan_mode']}",
        f"scan_en = {func_cases['scan_en']}",
    ]
    for index, clock, entries, inverters, parity in chains:
        lines += [
            "",
            "[[chain]]",
            f"index = {index}",
            f"scan_in = {toml_string(f'scan_in[{index}]')}",
            f"scan_out = {toml_string(f'scan_out[{index}]')}",
            f"clock = {toml_string(clock)}",
            f"length = {len(entries)}",
            "# The data inverts at the QN output of every flop and at these cells",
            "inverters = [" + ", ".join(toml_string(name) for name in inverters) + "]",
            "# 1 where scan_out gives the complement of the bit shifted in at scan_in",
            f"scan_out_parity = {parity}",
            "# Flops from scan_in to scan_out, each with 1 where it holds the complement of the bit shifted in",
            "flops = [",
        ]
        lines += [f"  [{toml_string(name)}, {bit}]," for name, bit in entries]
        lines.append("]")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    total = sum(len(entries) for _, _, entries, _, _ in chains)
    print(f"scan definition: {len(chains)} chains, {total} flops, shift at {period_ns:g} ns, wrote {arguments.out}")


if __name__ == "__main__":
    main()
