#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Delivered SDC, LEF pins and integration tables
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Commands that a written SDC may hold: SDC's own and the object queries inside them
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_clock_sense",
    "set_propagated_clock", "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_max_time_borrow", "set_multicycle_path", "set_case_analysis", "set_drive",
    "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout", "set_max_transition",
    "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number", "set_resistance",
    "set_timing_derate", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "set_min_porosity", "set_voltage", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_max_dynamic_power", "set_max_leakage_power", "create_voltage_area",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}

# A file path: a slash, home or environment reference that starts a word
MACHINE_PATH = re.compile(r"(^|[\s{\"'=(])(~|\$|\.\.?/|/[A-Za-z_])")

TAP_LAYER = "TopMetal2"
TAP_COUNT = 5
TOLERANCE_UM = 0.005


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Delivered SDC
# ------------------------------------------------------------------

def sdc_statements(text):
    statement = []
    first_line = 1
    for number, line in enumerate(text.splitlines(), 1):
        if not statement:
            first_line = number
        if line.endswith("\\"):
            statement.append(line[:-1])
            continue
        statement.append(line)
        yield first_line, " ".join(statement)
        statement = []
    if statement:
        yield first_line, " ".join(statement)


def strip_braces(text):
    # Braced words are literal names, which may hold brackets and dollar signs
    previous = None
    while previous != text:
        previous = text
        text = re.sub(r"\{[^{}]*\}", "{}", text)
    return text


def check_sdc(path):
    faults = []
    text = Path(path).read_text()
    for number, statement in sdc_statements(text):
        stripped = statement.strip()
        if not stripped:
            continue
        match = MACHINE_PATH.search(strip_braces(stripped) if not stripped.startswith("#") else stripped)
        if match:
            faults.append(f"{path}:{number}: names a file or variable: {stripped[:100]}")
            continue
        if stripped.startswith("#"):
            continue
        plain = strip_braces(stripped)
        command = plain.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"{path}:{number}: {command} is no SDC command")
        for query in re.findall(r"\[\s*(\S+)", plain):
            if query not in SDC_QUERIES:
                faults.append(f"{path}:{number}: [{query} ...] is no SDC object query")
        if plain.count("[") != plain.count("]") or stripped.count("{") != stripped.count("}"):
            faults.append(f"{path}:{number}: unbalanced brackets or braces")
    if not any(statement.strip().startswith("create_clock") for _, statement in sdc_statements(text)):
        faults.append(f"{path}: no create_clock")
    return faults


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise CheckError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_netlist_declarations(path, top):
    declarations = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if match:
                kind, width, name = match.groups()
                declarations.append((name, kind.upper(), width.strip() if width else ""))
            elif declarations and not line.strip().startswith(("input", "output", "inout")):
                break
    if not declarations:
        raise CheckError(f"{path}: no ports of module {top}")
    return declarations


def read_netlist_ports(path, top):
    ports = {}
    for name, direction, width in read_netlist_declarations(path, top):
        if not width:
            ports[name] = direction
            continue
        msb, lsb = map(int, width[1:-1].split(":"))
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


# ------------------------------------------------------------------
# Integration document tables
# ------------------------------------------------------------------

def read_table(path, caption):
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. table:: {caption}"]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} tables captioned '{caption}', expected one")
    borders = []
    index = starts[0] + 1
    while index < len(lines) and len(borders) < 3:
        if re.fullmatch(r"\s*=+(\s+=+)*\s*", lines[index]):
            borders.append(index)
        index += 1
    if len(borders) != 3:
        raise CheckError(f"{path}: table '{caption}' is not a simple table with a header")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (start, end) in enumerate(columns):
            stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
            cells.append(line[start:stop].strip())
        rows.append(cells)
    return rows


def read_pin_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("pin\t"):
            continue
        words = line.split("\t")
        if len(words) != 7:
            raise CheckError(f"{path}:{number}: expected 7 columns, found {len(words)}")
        table[words[0]] = (words[1], words[2], *map(float, words[3:]))
    if not table:
        raise CheckError(f"{path}: no pins")
    return table


def check_pin_table(pins, table, doc_path):
    faults = []

    # Every signal pin exactly where the table puts it
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(table) - set(signals)):
        faults.append(f"pin table lists {name}, which the LEF lacks")
    for name in sorted(set(signals) - set(table)):
        faults.append(f"LEF pin {name} is not in the pin table")
    for name in sorted(set(table) & set(signals)):
        edge, layer, *box = table[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name}: LEF has {len(shapes)} shapes, the table one")
            continue
        lef_layer, *lef_box = shapes[0]
        if lef_layer != layer or any(abs(a - b) > TOLERANCE_UM for a, b in zip(lef_box, box)):
            faults.append(f"{name}: LEF has {lef_layer} {' '.join(f'{value:.3f}' for value in lef_box)}, "
                          f"the table {layer} {' '.join(f'{value:.3f}' for value in box)}")

    # The document's west and south tables print the table's centres
    for caption, edge, axis in (("West-edge pins, north to south", "west", 1),
                                ("South-edge pins, west to east", "south", 0)):
        listed = {}
        for row in read_table(doc_path, caption):
            for name, centre in zip(row[0::2], row[1::2]):
                if name:
                    listed[name] = float(centre)
        expected = {name: (entry[2 + axis] + entry[4 + axis]) / 2 for name, entry in table.items() if entry[0] == edge}
        for name in sorted(set(expected) ^ set(listed)):
            faults.append(f"{doc_path}: '{caption}' and the pin table differ on {name}")
        for name in sorted(set(expected) & set(listed)):
            if abs(expected[name] - listed[name]) > TOLERANCE_UM:
                faults.append(f"{doc_path}: '{caption}' gives {name} at {listed[name]:.2f}, "
                              f"the pin table {expected[name]:.2f}")
    return faults


def check_pins(lef_path, doc_path, netlist_path, top, table_path):
    faults = []
    width, height, pins = read_lef(lef_path)
    table = read_pin_table(table_path)
    faults += check_pin_table(pins, table, doc_path)

    # East-edge order, north to south
    east = []
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if abs(x1 - width) < TOLERANCE_UM:
                east.append(((y0 + y1) / 2, name))
    east_lef = sorted(east, reverse=True)
    order = {}
    for row in read_table(doc_path, "East-edge pins, north to south"):
        for position, name, centre in zip(row[0::3], row[1::3], row[2::3]):
            if position:
                order[int(position)] = (float(centre), name)
    east_doc = [order[position] for position in sorted(order)]
    if sorted(order) != list(range(1, len(order) + 1)):
        faults.append(f"{doc_path}: east-edge table numbers are not 1 to {len(order)}")
    for position, (lef_pin, doc_pin) in enumerate(zip(east_lef, east_doc), 1):
        if lef_pin[1] != doc_pin[1] or abs(lef_pin[0] - doc_pin[0]) > TOLERANCE_UM:
            faults.append(f"east edge position {position}: LEF has {lef_pin[1]} at y {lef_pin[0]:.2f}, "
                          f"document has {doc_pin[1]} at y {doc_pin[0]:.2f}")
    if len(east_lef) != len(east_doc):
        faults.append(f"east edge: LEF has {len(east_lef)} pins, document lists {len(east_doc)}")

    # Supply taps
    taps_lef = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer != TAP_LAYER:
                faults.append(f"{name} has a shape on {layer}, taps are on {TAP_LAYER} only")
            elif abs(y1 - height) > TOLERANCE_UM:
                faults.append(f"{name} tap at x {x0} does not reach the north edge")
            taps_lef.append((x0, x1, y0, y1, name))
    taps_lef.sort()
    for net in ("VDD", "VSS"):
        count = sum(1 for tap in taps_lef if tap[4] == net)
        if count != TAP_COUNT:
            faults.append(f"{net} has {count} tap shapes in the LEF, expected {TAP_COUNT}")
    nets_west_to_east = [tap[4] for tap in taps_lef]
    if any(first == second for first, second in zip(nets_west_to_east, nets_west_to_east[1:])):
        faults.append(f"taps do not alternate: {' '.join(nets_west_to_east)}")
    taps_doc = []
    for row in read_table(doc_path, "Supply taps on TopMetal2, west to east"):
        taps_doc.append((float(row[2]), float(row[3]), float(row[4]), float(row[5]), row[1]))
    if len(taps_doc) != len(taps_lef):
        faults.append(f"LEF has {len(taps_lef)} taps, document lists {len(taps_doc)}")
    for number, (lef_tap, doc_tap) in enumerate(zip(taps_lef, taps_doc), 1):
        same_net = lef_tap[4] == doc_tap[4]
        same_box = all(abs(a - b) < TOLERANCE_UM for a, b in zip(lef_tap[:4], doc_tap[:4]))
        if not (same_net and same_box):
            faults.append(f"tap {number}: LEF has {lef_tap[4]} at x {lef_tap[0]:.2f} to {lef_tap[1]:.2f}, "
                          f"y {lef_tap[2]:.2f} to {lef_tap[3]:.2f}; document has {doc_tap[4]} at "
                          f"x {doc_tap[0]:.2f} to {doc_tap[1]:.2f}, y {doc_tap[2]:.2f} to {doc_tap[3]:.2f}")

    # Signal pins against the delivered netlist's ports
    if netlist_path:
        ports = read_netlist_ports(netlist_path, top)
        signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
        for name in sorted(set(ports) - set(signals)):
            faults.append(f"netlist port {name} has no LEF pin")
        for name in sorted(set(signals) - set(ports)):
            faults.append(f"LEF pin {name} is no netlist port")
        for name in sorted(set(ports) & set(signals)):
            if ports[name] != signals[name]:
                faults.append(f"{name}: LEF direction {signals[name]}, netlist {ports[name]}")

    summary = (f"{len(pins)} LEF pins, {len(table)} as in the pin table, {len(east_lef)} on the east edge, {len(taps_lef)} supply taps on {TAP_LAYER}")
    return faults, summary


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks of the delivered views")
    parser.add_argument("--sdc", nargs="*", default=[], help="delivered SDC files")
    parser.add_argument("--lef", help="LEF abstract")
    parser.add_argument("--doc", default="doc/integration.rst", help="integration notes with the pin and tap tables")
    parser.add_argument("--netlist", help="delivered netlist, whose top ports the LEF must match")
    parser.add_argument("--pins", default="flow/pin_table.tsv", help="pin table that the layout places pins from")
    parser.add_argument("--top", default="cwmb")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not arguments.sdc and not arguments.lef:
        print("FAIL: nothing to check (give --sdc or --lef)")
        return 1
    failed = False
    try:
        for path in arguments.sdc:
            faults = check_sdc(path)
            for fault in faults:
                print(f"FAIL: {fault}")
            if faults:
                failed = True
            else:
                print(f"PASS: {path} stands alone")
        if arguments.lef:
            faults, summary = check_pins(arguments.lef, arguments.doc, arguments.netlist, arguments.top,
                                         arguments.pins)
            for fault in faults:
                print(f"FAIL: {fault}")
            if faults:
                failed = True
            else:
                print(f"PASS: {arguments.lef} agrees with {arguments.doc}: {summary}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
