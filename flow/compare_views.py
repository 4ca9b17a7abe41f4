#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py  Liberty port timing against sign-off's
# ------------------------------------------------------------------

# Each corner's Liberty model is timed as a chip would time it: a wrapper
# instantiates the block, and the ports get sign-off's own clocks, derates,
# drivers, loads and budgets, read from its timing folder of the functional
# mode. Sign-off counts the budgets from the clock arrival at a reference
# register inside the block, which the model has no pin for, so that arrival
# is added to each budget, derated as sign-off derates it (late for setup,
# early for hold).
#
# Sign-off lists each endpoint's worst path only, so a port whose worst path
# ends where another start is worse has no figure of its own there. A flat
# session on sign-off's netlist and parasitics with the project's constraints
# gives every port's worst slack. It must equal sign-off's figure wherever
# sign-off has one, and never be better than it.

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import CheckError, read_netlist_declarations  # noqa: E402

CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
PORT_PATTERN = re.compile(r"^(mac|phy)_")
AGREEMENT_PS = 0.5


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram_dir = os.environ.get("SRAM_DIR", f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.ref/sg13g2_sram")
    parser = argparse.ArgumentParser(description="Liberty port timing against sign-off's port timing")
    parser.add_argument("--signoff", default="build/signoff/cwmb", help="sign-off output folder")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--design", default="cwmb")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=list(CELL_CORNERS))
    parser.add_argument("--cell-lib", default=f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_%s.lib",
                        help="the kit's cell Liberty, %%s standing for the corner's name")
    parser.add_argument("--sram-lib", default=f"{sram_dir}/lib/%s_%s.lib", help="SRAM Liberty, macro and corner")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("SRAM_MACROS", "").split())
    parser.add_argument("--timer", default="sta", help="timer that runs both sessions")
    parser.add_argument("--work", default="build/views/compare")
    parser.add_argument("--tolerance-ps", type=float, default=5.0, help="PHY ports, model slack over the flat slack")
    parser.add_argument("--mac-tolerance-ps", type=float, default=20.0,
                        help="MAC ports, whose clock runs far from its pin to the first tree buffer")
    parser.add_argument("--pessimism-ps", type=float, default=60.0,
                        help="any port, model slack under the flat slack")
    parser.add_argument("--table", help="write the comparison table to this file as well")
    return parser.parse_args()


# ------------------------------------------------------------------
# Sign-off's constraints and port slacks
# ------------------------------------------------------------------

def read_signoff(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    constraints = defaultdict(list)
    references = {}
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc":
            constraints[fields[1]].append(fields[2:])
        elif fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "slack":
            check, value, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            if check in ("setup", "hold"):
                key = (startpoint, check)
            elif check in ("output setup", "output hold"):
                key = (endpoint, check.split()[1])
            else:
                continue
            if PORT_PATTERN.match(key[0]):
                slacks[key] = min(value, slacks.get(key, value))
    if not references or not slacks:
        raise CheckError(f"{path} has no reference arrivals or no port slacks")
    return constraints, references, slacks


def option(fields, name):
    return fields[fields.index(name) + 1] if name in fields else None


def object_name(field, kind):
    if not field.startswith(kind + ":"):
        raise CheckError(f"unexpected object {field}, expected {kind}")
    return field[len(kind) + 1:]


def model_constraints(constraints, references):
    derate = {}
    for fields in constraints["set_timing_derate"]:
        derate[fields[0].lstrip("-")] = float(fields[-1])
    if set(derate) != {"early", "late"}:
        raise CheckError(f"derates not understood: {constraints['set_timing_derate']}")

    # Sign-off's derates apply to the model as to any cell: its clock-to-output arcs are nominal, while its setup and
    # hold arcs already hold the derated paths inside, and a timer never derates a check arc
    lines = ["set_cmd_units -time ns -capacitance fF"]
    for fields in constraints["set_timing_derate"]:
        lines.append("set_timing_derate " + " ".join(fields))
    for fields in constraints["create_clock"]:
        lines.append(f"create_clock -name {option(fields, '-name')} -period {option(fields, '-period')} "
                     f"[get_ports {object_name(fields[-1], 'ports')}]")
    lines.append("set_propagated_clock [all_clocks]")
    for fields in constraints["set_clock_uncertainty"]:
        lines.append(f"set_clock_uncertainty {fields[0]} {fields[1]} [get_clocks {fields[2]}]")
    for fields in constraints["set_driving_cell"]:
        port = object_name(fields[-1], "ports")
        lines.append(f"set_driving_cell -lib_cell {option(fields, '-lib_cell')} -pin {option(fields, '-pin')} "
                     f"[get_ports {{{port}}}]")
    for fields in constraints["set_load"]:
        lines.append(f"set_load -pin_load {fields[-2]} [get_ports {{{object_name(fields[-1], 'ports')}}}]")

    # Budgets moved from the reference register's clock arrival to the clock at the port
    for command in ("set_input_delay", "set_output_delay"):
        for fields in constraints[command]:
            port = object_name(fields[-1], "ports")
            if not PORT_PATTERN.match(port):
                continue
            clock = object_name(option(fields, "-clock"), "clocks")
            if "-reference_pin" not in fields:
                raise CheckError(f"{command} on {port} has no reference pin")
            late = "-max" in fields
            arrival = references[clock] * (derate["late"] if late else derate["early"])
            value = float(fields[0])
            value = value + arrival if command == "set_input_delay" else value - arrival
            lines.append(f"{command} {value:.6f} -clock {clock} {'-max' if late else '-min'} -add_delay "
                         f"[get_ports {{{port}}}]")
    return lines


# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------

def write_wrapper(path, design, declarations):
    ports = [name for name, _, _ in declarations]
    lines = [f"module {design}_model_top ({', '.join(ports)});"]
    for name, direction, width in declarations:
        lines.append(f"  {direction.lower()} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {design} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_bits(declarations):
    bits = []
    for name, direction, width in declarations:
        if not PORT_PATTERN.match(name):
            continue
        if not width:
            bits.append((name, direction))
            continue
        msb, lsb = map(int, width[1:-1].split(":"))
        bits += [(f"{name}[{bit}]", direction) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    return bits


def run_session(arguments, name, prologue, ports, work):
    script = work / f"{name}.tcl"
    result = work / f"{name}.tsv"
    log = work / f"{name}.log"
    result.unlink(missing_ok=True)
    text = prologue + [f"set result [open {result} w]"]
    for port, direction in ports:
        side = "-from" if direction == "INPUT" else "-to"
        for check, delay in (("setup", "max"), ("hold", "min")):
            text.append(f"set ends [find_timing_paths {side} [get_ports {{{port}}}] -path_delay {delay}]")
            text.append(f"if {{[llength $ends] == 0}} {{puts $result \"{port}\\t{check}\\tnone\"}} "
                        f"else {{puts $result \"{port}\\t{check}\\t[get_property [lindex $ends 0] slack]\"}}")
    text += ["close $result", "exit"]
    script.write_text("\n".join(text) + "\n")

    with open(log, "w") as output:
        status = subprocess.run([arguments.timer, "-no_splash", "-exit", str(script)], stdout=output,
                                stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0 or not result.is_file():
        raise CheckError(f"session {name} failed, see {log}")
    problems = [line for line in log.read_text().splitlines() if re.search(r"\bError\b|ERROR|not found", line)]
    if problems:
        raise CheckError(f"session {name}: {problems[0]}")

    slacks = {}
    for line in result.read_text().splitlines():
        port, check, value = line.split("\t")
        slacks[(port, check)] = None if value == "none" else float(value)
    if len(slacks) != 2 * len(ports):
        raise CheckError(f"session {name} gave {len(slacks)} of {2 * len(ports)} port slacks")
    return slacks


def model_prologue(arguments, corner, wrapper, constraint_lines):
    return [
        f"read_liberty {arguments.cell_lib % CELL_CORNERS[corner]}",
        f"read_liberty {arguments.views}/{arguments.design}_{corner}.lib",
        f"read_verilog {wrapper}",
        f"link_design {arguments.design}_model_top",
        *constraint_lines,
    ]


def flat_prologue(arguments, corner, constraints):
    signoff = Path(arguments.signoff)
    netlist = signoff / "layout" / "final.v"
    parasitics = signoff / "parasitics" / f"{CELL_CORNERS[corner]}.spef"
    for path in (netlist, parasitics):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    if not arguments.macros:
        raise CheckError("no SRAM macros named (--macros or SRAM_MACROS)")
    return [
        f"read_liberty {arguments.cell_lib % CELL_CORNERS[corner]}",
        *[f"read_liberty {arguments.sram_lib % (macro, SRAM_CORNERS[corner])}" for macro in arguments.macros],
        f"read_verilog {netlist}",
        f"link_design {arguments.design}",
        f"read_spef {parasitics}",
        "set ::clock_tree_built 1",
        f"source constraints/{arguments.mode}.sdc",
        *signoff_budgets(constraints),
    ]


# The SDC picks its reference register again in each session, and two registers within a picosecond of the mean
# arrival can swap between sessions, so the flat session takes each port budget with sign-off's own reference pin
def signoff_budgets(constraints):
    lines = []
    for command in ("set_input_delay", "set_output_delay"):
        for fields in constraints[command]:
            port = object_name(fields[-1], "ports")
            if not PORT_PATTERN.match(port):
                continue
            if "-reference_pin" not in fields:
                raise CheckError(f"{command} on {port} has no reference pin")
            clock = object_name(option(fields, "-clock"), "clocks")
            pin = object_name(option(fields, "-reference_pin"), "pins")
            lines.append(f"{command} {float(fields[0]):.6f} -clock {clock} {'-max' if '-max' in fields else '-min'} "
                         f"-reference_pin [get_pins {{{pin}}}] [get_ports {{{port}}}]")
    return lines


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def group_of(port):
    base = port.split("[")[0]
    return base + "[*]" if "[" in port else base


def tolerance_of(arguments, port):
    return arguments.mac_tolerance_ps if port.startswith("mac_") else arguments.tolerance_ps


def compare_corner(arguments, corner, declarations, work, table):
    faults = []
    tsv = Path(arguments.signoff) / "timing" / arguments.mode / CELL_CORNERS[corner] / "sta.tsv"
    constraints, references, signoff_slacks = read_signoff(tsv)
    ports = port_bits(declarations)
    wrapper = work / "wrapper.v"
    write_wrapper(wrapper, arguments.design, declarations)
    model = run_session(arguments, f"model_{corner}",
                        model_prologue(arguments, corner, wrapper, model_constraints(constraints, references)),
                        ports, work)
    flat = run_session(arguments, f"flat_{corner}", flat_prologue(arguments, corner, constraints), ports, work)

    # The flat session against sign-off's own figures
    matched = 0
    for key, signoff in signoff_slacks.items():
        if flat.get(key) is None:
            faults.append(f"{corner} {key[1]} at {key[0]}: sign-off has {signoff:.4f} ns, the flat session none")
        elif flat[key] > signoff + AGREEMENT_PS / 1000.0:
            faults.append(f"{corner} {key[1]} at {key[0]}: flat session {flat[key]:.4f} ns is better than "
                          f"sign-off's {signoff:.4f} ns")
        elif abs(flat[key] - signoff) <= AGREEMENT_PS / 1000.0:
            matched += 1
    print(f"{corner}: flat session equals sign-off within {AGREEMENT_PS} ps at {matched} of {len(signoff_slacks)} "
          f"port checks that sign-off lists, and is worse at the rest")

    # The model against the flat session
    rows = defaultdict(lambda: {"signoff": None, "flat": None, "model": None, "difference": 0.0, "port": "",
                                "ports": 0, "beyond": 0})
    for (port, check), flat_slack in sorted(flat.items()):
        model_slack = model[(port, check)]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            faults.append(f"{corner} {check} at {port}: model {model_slack}, flat {flat_slack}")
            continue
        row = rows[(group_of(port), check)]
        signoff = signoff_slacks.get((port, check))
        if signoff is not None:
            row["signoff"] = signoff if row["signoff"] is None else min(row["signoff"], signoff)
        row["flat"] = flat_slack if row["flat"] is None else min(row["flat"], flat_slack)
        row["model"] = model_slack if row["model"] is None else min(row["model"], model_slack)
        difference = (model_slack - flat_slack) * 1000.0
        if abs(difference) >= abs(row["difference"]):
            row["difference"] = difference
            row["port"] = port
        row["ports"] += 1
        # A model that reads more slack than the block has hides a miss at the chip, so that side gets the tight
        # bound; a model that reads less only costs the chip margin
        if difference > tolerance_of(arguments, port) or -difference > arguments.pessimism_ps:
            row["beyond"] += 1
    for (group, check), row in sorted(rows.items()):
        if row["beyond"]:
            faults.append(f"{corner} {check} at {group}: {row['beyond']} of {row['ports']} ports beyond "
                          f"+{tolerance_of(arguments, row['port'])} or -{arguments.pessimism_ps} ps, "
                          f"{row['difference']:+.1f} ps at {row['port']}")
        table.append((corner, group, check, row["signoff"], row["flat"], row["model"], row["difference"], row["port"]))
    return faults


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    table = []
    try:
        declarations = read_netlist_declarations(f"{arguments.views}/{arguments.design}.v", arguments.design)
        for corner in arguments.corners:
            faults += compare_corner(arguments, corner, declarations, work, table)
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1

    lines = [f"{'Corner':<6}  {'Ports':<16}  {'Check':<5}  {'Sign-off':>8}  {'Flat':>8}  {'Liberty':>8}  "
             f"{'Liberty - flat':>14}  At port"]
    for corner, group, check, signoff, flat, model, difference, port in table:
        listed = f"{signoff:8.4f}" if signoff is not None else f"{'-':>8}"
        lines.append(f"{corner:<6}  {group:<16}  {check:<5}  {listed}  {flat:8.4f}  {model:8.4f}  "
                     f"{difference:+11.1f} ps  {port}")
    print("\n".join(lines))
    if arguments.table:
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults or not table:
        print(f"FAIL: the Liberty models read more slack than sign-off's port timing by over {arguments.tolerance_ps} ps "
              f"(PHY) or {arguments.mac_tolerance_ps} ps (MAC), or less by over {arguments.pessimism_ps} ps, "
              f"or the flat session misses sign-off's own figures")
        return 1
    print(f"PASS: no Liberty slack over sign-off's by more than {arguments.tolerance_ps} ps at a PHY port or "
          f"{arguments.mac_tolerance_ps} ps at a MAC port, nor under it by more than {arguments.pessimism_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
