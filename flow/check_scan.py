#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py  Scan chain check on a placed DEF
# ------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys

SYNC_REGEXP = r"\.(stage1_q|capture1_q|capture2_q|apply1_q|apply2_q)(\\?\[|\$|$)"
GATE_REGEXP = r"sg13g2_and2_\d+$"
GATE_PORT   = "test_mode"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# LEF: pin directions of every cell
# ------------------------------------------------------------------

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def default_lefs():
    paths = []
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    paths.append(os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    paths += sorted(glob.glob(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
    return [path for path in paths if os.path.exists(path)]


# ------------------------------------------------------------------
# DEF: components, pins and net connections
# ------------------------------------------------------------------

def def_statements(handle, section):
    # Yields each statement of a section as a list of words
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        words += stripped.split()
        if stripped.endswith(";"):
            yield words
            words = []
    raise CheckError(f"DEF section {section} has no END")


def read_def(path):
    masters = {}
    port_dirs = {}
    nets = {}
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                for statement in def_statements(handle, "COMPONENTS"):
                    if statement[0] != "-" or len(statement) < 3:
                        raise CheckError(f"unparsed component: {' '.join(statement[:6])}")
                    masters[statement[1]] = statement[2]
            elif words[0] == "PINS":
                seen.add("PINS")
                for statement in def_statements(handle, "PINS"):
                    if statement[0] != "-":
                        raise CheckError(f"unparsed pin: {' '.join(statement[:6])}")
                    direction = "INPUT"
                    if "DIRECTION" in statement:
                        direction = statement[statement.index("DIRECTION") + 1]
                    port_dirs[statement[1]] = direction
            elif words[0] == "NETS":
                seen.add("NETS")
                for statement in def_statements(handle, "NETS"):
                    if statement[0] != "-":
                        raise CheckError(f"unparsed net: {' '.join(statement[:6])}")
                    name = statement[1]
                    connections = []
                    index = 2
                    while index + 3 < len(statement) and statement[index] == "(":
                        if statement[index + 3] != ")":
                            raise CheckError(f"unparsed connection in net {name}")
                        connections.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    nets[name] = connections
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise CheckError(f"DEF {path} has no {section} section")
    return masters, port_dirs, nets


# ------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, masters, port_dirs, nets, lef_pins):
        self.masters = masters
        self.port_dirs = port_dirs
        self.lef_pins = lef_pins
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if port_dirs.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def direction(self, inst, pin):
        master = self.masters.get(inst)
        if master is None:
            raise CheckError(f"net names unknown instance {inst}")
        if master not in self.lef_pins:
            raise CheckError(f"no LEF for cell {master} of {inst}")
        if pin not in self.lef_pins[master]:
            raise CheckError(f"cell {master} has no pin {pin}")
        return self.lef_pins[master][pin]

    def cell_pins(self, inst):
        return self.lef_pins.get(self.masters[inst], {})

    def is_scan_flop(self, inst):
        pins = self.cell_pins(inst)
        return "SCD" in pins and "SCE" in pins

    def is_latch(self, inst):
        return re.match(r"sg13g2_dl[lh]", self.masters[inst]) is not None

    def is_gate(self, inst):
        return re.match(GATE_REGEXP, self.masters[inst]) is not None

    def pass_through(self, inst):
        # Input pin, output pin and inversion of a buffer, inverter or delay cell
        master = self.masters[inst]
        if "_inv_" in master:
            return ("A", "Y", True)
        if "_buf_" in master or "_dlygate" in master:
            return ("A", "X", False)
        return None

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))


# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

def net_source(netlist, net):
    # Port or cell that drives a net, followed back through buffers, delay cells and inverter pairs; a source reached
    # through an odd number of inverters is named as inverted
    inverted = False
    for _ in range(64):
        if net is None:
            return ("none", "")
        driver = netlist.driver.get(net)
        if driver is None:
            return ("net", net)
        inst, pin = driver
        if inst == "PIN":
            return ("inverted port" if inverted else "port", pin)
        through = netlist.pass_through(inst)
        if through is None or pin != through[1]:
            return ("inverted cell" if inverted else "cell", inst)
        inverted ^= through[2]
        net = netlist.net_of(inst, through[0])
    raise CheckError(f"buffer path back from {net} too deep")


def gate_other_input(netlist, inst, pin):
    # Source of the AND input beside the one that the scan path enters
    other = {"A": "B", "B": "A"}.get(pin)
    if other is None:
        return None
    return net_source(netlist, netlist.net_of(inst, other))


def scan_sinks(netlist, net, inverted=False, depth=0, gates=()):
    # Scan inputs, lock-up latch inputs and output ports reached from a net through buffers and test_mode AND gates
    sinks = []
    if depth > 64:
        raise CheckError(f"buffer path from {net} too deep")
    for inst, pin in netlist.loads.get(net, []):
        if inst == "PIN":
            if pin.startswith("test_scan_out["):
                sinks.append(("port", pin, inverted, gates))
        elif pin == "SCD" and netlist.is_scan_flop(inst):
            sinks.append(("flop", inst, inverted, gates))
        elif pin == "D" and netlist.is_latch(inst):
            sinks.append(("latch", inst, inverted, gates))
        elif netlist.is_gate(inst):
            # Any other AND is functional logic, and a scan path through it ends here
            if gate_other_input(netlist, inst, pin) == ("port", GATE_PORT):
                next_net = netlist.net_of(inst, "X")
                if next_net:
                    sinks += scan_sinks(netlist, next_net, inverted, depth + 1, gates + (inst,))
        else:
            through = netlist.pass_through(inst)
            if through and pin == through[0]:
                next_net = netlist.net_of(inst, through[1])
                if next_net:
                    sinks += scan_sinks(netlist, next_net, inverted ^ through[2], depth + 1, gates)
    return sinks


def output_gate(netlist, port):
    # The test_mode AND that drives a scan output port through buffers
    kind, name = net_source(netlist, netlist.net_of("PIN", port))
    if kind != "cell":
        raise CheckError(f"{port} is driven by {kind} {name or 'nothing'}, not by an AND with {GATE_PORT}")
    if not netlist.is_gate(name):
        raise CheckError(f"{port} is driven by {name} ({netlist.masters[name]}), not by an AND with {GATE_PORT}")
    sources = [net_source(netlist, netlist.net_of(name, pin)) for pin in ("A", "B")]
    if ("port", GATE_PORT) not in sources:
        found = " and ".join(f"{kind} {source}" for kind, source in sources)
        raise CheckError(f"{port} is driven by {name} ({netlist.masters[name]}), whose inputs come from {found}, not from {GATE_PORT}")
    return name


def clock_root(netlist, inst, pin):
    # Port and inversion that clock a pin, through buffers, inverters and clock gates
    inverted = False
    net = netlist.net_of(inst, pin)
    for _ in range(64):
        if net is None:
            return ("none", inverted)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("net:" + net, inverted)
        cell, _ = driver
        if cell == "PIN":
            return (driver[1], inverted)
        if "CLK" in netlist.cell_pins(cell) and "GCLK" in netlist.cell_pins(cell):
            net = netlist.net_of(cell, "CLK")
            continue
        through = netlist.pass_through(cell)
        if through is None:
            return ("cell:" + cell, inverted)
        inverted ^= through[2]
        net = netlist.net_of(cell, through[0])
    raise CheckError(f"clock of {inst} too deep to trace")


def trace_chain(netlist, index):
    port_in = f"test_scan_in[{index}]"
    port_out = f"test_scan_out[{index}]"
    net = netlist.net_of("PIN", port_in)
    if net is None:
        raise CheckError(f"{port_in} is not connected")
    flops = []
    latches = []
    inverted = False
    visited = set()
    while True:
        sinks = scan_sinks(netlist, net)
        if len(sinks) != 1:
            where = flops[-1] if flops else port_in
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks[:4]) or "nothing"
            raise CheckError(f"chain {index}: after {where} the scan path reaches {len(sinks)} scan inputs ({names}), expected one")
        kind, name, sink_inverted, gates = sinks[0]
        inverted ^= sink_inverted
        if kind == "port":
            if name != port_out:
                raise CheckError(f"chain {index} ends on {name}, expected {port_out}")
            if len(gates) != 1:
                raise CheckError(f"chain {index} reaches {port_out} through {len(gates)} AND gates with {GATE_PORT}, expected one")
            return flops, latches, inverted
        if gates:
            raise CheckError(f"chain {index}: the scan path from {flops[-1] if flops else port_in} to {name} passes through {gates[0]}")
        if name in visited:
            raise CheckError(f"chain {index} loops at {name}")
        visited.add(name)
        if kind == "latch":
            latches.append((len(flops), name))
        else:
            flops.append(name)
        net = netlist.net_of(name, "Q")
        if net is None:
            raise CheckError(f"chain {index}: {name} has no Q net")


def enable_tree(netlist, port, limit):
    # Scan enable pins reached from the port through buffers and inverter pairs; every net in the tree must stay under the fanout limit
    reached = set()
    worst = 0
    pending = [(netlist.net_of("PIN", port), False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        loads = netlist.loads.get(net, [])
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if inst == "PIN":
                continue
            through = netlist.pass_through(inst)
            if through and pin == through[0]:
                pending.append((netlist.net_of(inst, through[1]), inverted ^ through[2]))
            elif pin == "SCE" and not inverted:
                reached.add(inst)
    return reached, worst


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the scan chains of a placed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--off-chain", action="append", default=None,
                        help="glob of flops that stay off the chains (default: the TAP, u_test_ctrl.u_tap.*)")
    parser.add_argument("--enable-port", default="test_scan_en")
    parser.add_argument("--max-enable-fanout", type=int, default=32,
                        help="largest fanout of a scan-enable net; 0 leaves it unchecked (before repair)")
    parser.add_argument("--report", help="chain report to compare with the DEF")
    args = parser.parse_args()
    off_chain = args.off_chain or ["u_test_ctrl.u_tap.*", "u_test.u_tap.*"]

    failures = []
    try:
        lefs = args.lef or default_lefs()
        if not lefs:
            raise CheckError("no LEF files found")
        masters, port_dirs, nets = read_def(args.def_file)
        netlist = Netlist(masters, port_dirs, nets, read_lef_pins(lefs))

        # Chains
        chains = []
        for index in range(args.chains):
            try:
                chains.append((index,) + trace_chain(netlist, index))
            except CheckError as error:
                failures.append(str(error))
        # Scan outputs held low in functional mode
        gates = {}
        for index in range(args.chains):
            try:
                gates[index] = output_gate(netlist, f"test_scan_out[{index}]")
            except CheckError as error:
                failures.append(str(error))

        extra = f"test_scan_in[{args.chains}]"
        if extra in port_dirs:
            failures.append(f"{extra} exists: more than {args.chains} chains")

        # Lengths
        if len(chains) == args.chains:
            mean = sum(len(flops) for _, flops, _, _ in chains) / args.chains
            for index, flops, _, _ in chains:
                if mean == 0 or abs(len(flops) - mean) > args.tolerance * mean:
                    failures.append(f"chain {index}: {len(flops)} flops, more than {args.tolerance:.0%} from the mean {mean:.1f}")

        # Synchronizer stages at the ends, and ahead of a lock-up latch, whose data input is live in every mode
        for index, flops, latches, _ in chains:
            if flops and re.search(SYNC_REGEXP, flops[-1]):
                failures.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
            for position, latch in latches:
                if position and re.search(SYNC_REGEXP, flops[position - 1]):
                    failures.append(f"chain {index}: synchronizer stage {flops[position - 1]} drives lock-up latch {latch}")

        # Every scan flop on exactly one chain, unless it is kept off
        placed = {}
        for index, flops, _, _ in chains:
            for name in flops:
                if name in placed:
                    failures.append(f"{name} on chains {placed[name]} and {index}")
                placed[name] = index
        scan_flops = [inst for inst in masters if netlist.is_scan_flop(inst)]
        kept_off = [inst for inst in scan_flops if any(fnmatch.fnmatchcase(inst, pattern) for pattern in off_chain)]
        missing = [inst for inst in scan_flops if inst not in placed and inst not in kept_off]
        wrongly_on = [inst for inst in kept_off if inst in placed]
        if len(chains) == args.chains and missing:
            failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
        if wrongly_on:
            failures.append(f"{len(wrongly_on)} flops that must stay off are on a chain, such as {wrongly_on[0]}")

        # Clock domains and lock-up latches
        rows = []
        for index, flops, latches, inverted in chains:
            latch_after = {position: name for position, name in latches}
            domains = []
            for position, name in enumerate(flops):
                root, clock_inverted = clock_root(netlist, name, "CLK")
                if root.startswith("none"):
                    failures.append(f"chain {index}: {name} has no clock")
                domain = (root, "fall" if clock_inverted else "rise")
                if position and domain != previous_domain:
                    if previous_domain[1] == "rise" and domain[1] == "fall":
                        failures.append(f"chain {index}: rising edge {flops[position - 1]} feeds falling edge {name}")
                    elif domain[0] != previous_domain[0] and domain[1] == previous_domain[1]:
                        latch = latch_after.get(position)
                        if latch is None:
                            failures.append(f"chain {index}: no lock-up latch between {flops[position - 1]} ({previous_domain[0]}) and {name} ({domain[0]})")
                        else:
                            gate_root = clock_root(netlist, latch, "GATE_N")[0]
                            if gate_root != previous_domain[0]:
                                failures.append(f"chain {index}: lock-up latch {latch} is clocked by {gate_root}, not by the launching {previous_domain[0]}")
                if not domains or domains[-1] != domain:
                    domains.append(domain)
                previous_domain = domain
            rows.append((index, len(flops), len(latches), inverted, domains, flops[0] if flops else "-", flops[-1] if flops else "-",
                         gates.get(index, "-")))

        # Scan enable
        reached, worst = enable_tree(netlist, args.enable_port, args.max_enable_fanout)
        unreached = [name for name in placed if name not in reached]
        if unreached:
            failures.append(f"{len(unreached)} chain flops not enabled from {args.enable_port}, such as {unreached[0]}")
        if args.max_enable_fanout and worst > args.max_enable_fanout:
            failures.append(f"a {args.enable_port} net drives {worst} pins, more than {args.max_enable_fanout}: the enable is not buffered")

        # Chain report against the layout
        if args.report:
            reported = {}
            with open(args.report) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 6 and words[0].isdigit():
                        reported[int(words[0])] = (int(words[1]), words[4], words[5])
            for index, length, _, _, _, first, last, _ in rows:
                if reported.get(index) != (length, first, last):
                    failures.append(f"chain {index}: report says {reported.get(index)}, layout has {(length, first, last)}")

        # Summary
        print(f"{'chain':<6} {'length':>7} {'lockups':>8} {'inverted':>9}  domains / first / last / output gate")
        for index, length, latch_count, inverted, domains, first, last, gate in rows:
            names = ",".join(f"{root}/{edge}" for root, edge in domains)
            print(f"{index:<6} {length:>7} {latch_count:>8} {str(inverted):>9}  {names} / {first} / {last} / {gate}")
        print(f"scan flops {len(scan_flops)}, kept off {len(kept_off)}, on chains {len(placed)}; "
              f"{args.enable_port} reaches {len(reached)} scan enable pins, largest fanout {worst}"
              + ("" if args.max_enable_fanout else " (fanout not checked)"))
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan check failed: {len(failures)} problem(s)")
        return 1
    print("scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
