"""Reads a Liberty model of rdo_estimator back and checks it against the netlist, the scan chains and the port
budgets, then writes the wrapper that check_views_lib.tcl times and Yosys elaborates.

Checks, each printed as PASS or FAIL:
- the file parses completely (an unparsed token fails), one library rdo_estimator_<corner> in ps and fF with one
  cell rdo_estimator;
- the model's signal pins are the netlist's ports with their directions, and VDD and VSS are pg_pins;
- core_clk and cfg_clk are clock pins with min and max clock-tree paths;
- every input has setup_rising and hold_rising arcs and every output one rising_edge arc, related to exactly its
  own clock or clocks: s_axil_* and cfg_rst_n to cfg_clk; scan_in[k] and scan_out[k] to the clock of chain k;
  scan_en to both clocks; every other port to core_clk. Ports that the netlist ties to a constant or never reads
  have no arc, and nothing else may lack one. No input-to-output arc is expected.
- the budgets: per port group, input setup (from the clock pin) plus the clock insertion plus the external delay
  plus the setup uncertainty must fit the period, the input hold plus the hold uncertainty must stay within the
  insertion, and the clock-to-output delay at the SDC load, less the insertion, plus the external delay and the
  uncertainty must fit the period. The insertion is the mean of the model's min and max clock-tree paths for the
  rising edge: the parent's registers are balanced to the block's. Budgets: streams and core_rst_n 380 ps outside
  in 941 ps, AXI4-Lite 941 ps in 1882 ps, cfg_rst_n 380 ps in 1882 ps, scan data ports 380 ps in 941 ps on the clock
  of their chain, scan_en (held in both modes) 5000 ps in the 10 ns shift period; uncertainty 28 ps setup, 8 ps
  hold. The figure of scan_en at a functional period is printed too, as a note.

Usage: check_views_lib.py --lib LIB --corner ss|ff --netlist V --chains scan_chains.txt --out DIR
"""
import argparse
import os
import re
import sys

DESIGN = "rdo_estimator"
CLOCKS = {"core_clk": 941.0, "cfg_clk": 1882.0}
UNCERTAINTY = {"setup": 28.0, "hold": 8.0}           # constraints/rdo_estimator_func.sdc
KIT_FLOP = "DFFHQNx1_ASAP7_75t_L"

failures = 0


def verdict(ok, what):
    global failures
    print(("PASS  " if ok else "FAIL  ") + what)
    failures += 0 if ok else 1


# LIBERTY PARSER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, [], []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            result.append(("str", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            result.append(("punct", match.group(2)))
        elif match.group(3) is not None:
            result.append(("word", match.group(3)))
    return result


def parse(text):
    items = tokens(text)
    index = 0

    def peek(offset=0):
        return items[index + offset] if index + offset < len(items) else ("end", "")

    def take(kind=None, value=None):
        nonlocal index
        item = peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise ValueError(f"expected {value or kind} at token {index}, found {item[1]!r}")
        index += 1
        return item

    def statements(group):
        while peek()[1] != "}":
            if peek()[0] == "end":
                raise ValueError(f"group {group.kind} not closed")
            name = take("word")[1]
            if peek()[1] == ":":
                take("punct", ":")
                value = take()[1]
                if peek()[1] == ";":
                    take()
                group.attrs[name] = value
            elif peek()[1] == "(":
                take("punct", "(")
                args = []
                while peek()[1] != ")":
                    item = take()
                    if item[1] != ",":
                        args.append(item[1])
                take("punct", ")")
                if peek()[1] == "{":
                    take()
                    child = Group(name, args)
                    statements(child)
                    take("punct", "}")
                    group.groups.append(child)
                else:
                    if peek()[1] == ";":
                        take()
                    group.complex.append((name, args))
            else:
                raise ValueError(f"unexpected {peek()[1]!r} after {name} in {group.kind}")

    root = Group("root", [])
    take("word", "library")
    take("punct", "(")
    library = Group("library", [take()[1]])
    take("punct", ")")
    take("punct", "{")
    statements(library)
    take("punct", "}")
    if peek()[0] != "end":
        raise ValueError(f"text after the library group: {peek()[1]!r}")
    root.groups.append(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_value(group, load):
    """A scalar or a one-axis table, read at load by linear interpolation (clamped at the ends)."""
    values = []
    index = []
    for name, args in group.complex:
        if name == "values":
            for arg in args:
                values += numbers(arg)
        if name == "index_1":
            index = numbers(args[0])
    if not index:
        if len(values) != 1:
            raise ValueError(f"{group.kind} has {len(values)} values and no index")
        return values[0]
    if len(index) != len(values):
        raise ValueError(f"{group.kind}: {len(index)} indices, {len(values)} values")
    if load <= index[0]:
        lo = 0
    elif load >= index[-1]:
        lo = len(index) - 2
    else:
        lo = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1, y0, y1 = index[lo], index[lo + 1], values[lo], values[lo + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + DESIGN + r"\b", text)
    if not header:
        raise ValueError(f"no module {DESIGN} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if "assign " in text:
        raise ValueError("the netlist has assign statements, which this check does not follow")
    connections = {}
    for statement in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = statement.groups()
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                connections.setdefault(net.strip(), []).append((cell, instance, pin))
    return ports, connections


def constant_output(net, connections, instance_nets, depth=0):
    """True when the net is driven by a tie cell, directly or through buffers and inverters."""
    for cell, instance, pin in connections.get(net, []):
        if cell.startswith("TIE"):
            return True
        if re.match(r"(BUF|INV|HB)", cell) and pin == "Y" and depth < 8:
            source = instance_nets.get((instance, "A"))
            return source is not None and constant_output(source, connections, instance_nets, depth + 1)
    return False


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)\s*$", line)
        if match:
            number, clock, _, scan_in, scan_out = match.groups()
            chains[scan_in] = clock
            chains[scan_out] = clock
    if not chains:
        raise ValueError(f"no chain lines in {path}")
    return chains


def expected_clocks(port, chains):
    if port in chains:
        return {chains[port]}
    if port == "scan_en":
        return {"core_clk", "cfg_clk"}
    if port.startswith("s_axil_") or port == "cfg_rst_n":
        return {"cfg_clk"}
    return {"core_clk"}


def budget_group(port, direction):
    """Group name, external delay, period of the capturing or launching clock, SDC load."""
    if port.startswith(("s_axis_coef_", "m_axis_res_")):
        return f"stream {direction}s", 380.0, 941.0, 4.0
    if port.startswith("s_axil_"):
        return f"AXI4-Lite {direction}s", 941.0, 1882.0, 10.0
    if port in ("core_rst_n", "cfg_rst_n"):
        return port, 380.0, CLOCKS["core_clk" if port == "core_rst_n" else "cfg_clk"], 0.0
    # scan_en is held in both modes, at 0 in func and at 1 in shift, so it only changes between shift cycles: its
    # budget is that of constraints/rdo_estimator_shift.sdc, 5000 ps outside in a 10 ns period.
    if port == "scan_en":
        return "scan_en (shift budget)", 5000.0, 10000.0, 0.0
    # The scan data ports get the func budget, 380 ps against a core_clk period, on the clock of their chain.
    return f"scan {direction}s", 380.0, 941.0, 10.0


def main():
    parser = argparse.ArgumentParser()
    for option in ("--lib", "--corner", "--netlist", "--chains", "--out"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = parse(open(args.lib).read())
    ports, connections = read_netlist(args.netlist)
    chains = read_chains(args.chains)

    name = library.args[0]
    verdict(name == f"{DESIGN}_{args.corner}", f"library {name}, expected {DESIGN}_{args.corner}")
    verdict(library.attrs.get("time_unit") == "1ps", f"time unit {library.attrs.get('time_unit')}, expected 1ps")
    cap_unit = dict(library.complex).get("capacitive_load_unit")
    verdict(cap_unit == ["1", "fF"], f"capacitance unit {cap_unit}, expected (1,fF)")
    cells = library.sub("cell")
    verdict([c.args[0] for c in cells] == [DESIGN], f"cells {[c.args[0] for c in cells]}, expected [{DESIGN}]")
    if len(cells) != 1:
        return
    cell = cells[0]
    pins = {}
    for pin in cell.sub("pin") + [p for bus in cell.sub("bus") for p in bus.sub("pin")]:
        pins[pin.args[0]] = pin
    pg_pins = {p.args[0]: p.attrs.get("pg_type") for p in cell.sub("pg_pin")}

    # PORTS
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    verdict(not missing, f"every one of {len(ports)} netlist ports is a pin of the model ({len(missing)} missing: {missing[:4]})")
    verdict(not extra, f"no model pin outside the netlist ({len(extra)}: {extra[:4]})")
    directions = [p for p in ports if p in pins and pins[p].attrs.get("direction") != ports[p]]
    verdict(not directions, f"pin directions equal the netlist's ({len(directions)} differ: {directions[:4]})")
    verdict(pg_pins == {"VDD": "primary_power", "VSS": "primary_ground"}, f"supply pg_pins {pg_pins}")

    # CLOCKS
    insertion = {}
    for clock in CLOCKS:
        pin = pins.get(clock)
        paths = {}
        for timing in (pin.sub("timing") if pin else []):
            kind = timing.attrs.get("timing_type")
            rise = timing.sub("cell_rise")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and rise:
                paths[kind] = table_value(rise[0], 0.0)
        ok = pin is not None and pin.attrs.get("clock") == "true" and len(paths) == 2
        verdict(ok, f"{clock} is a clock pin with min and max clock-tree paths {paths}")
        if ok:
            insertion[clock] = (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2

    # ARCS
    instance_nets = {(instance, pin): net for net, entries in connections.items() for _, instance, pin in entries}
    exempt = set()
    for port, direction in ports.items():
        if port in CLOCKS:
            continue
        if direction == "input" and port not in connections:
            exempt.add(port)
        if direction == "output" and constant_output(port, connections, instance_nets):
            exempt.add(port)

    groups = {}
    wrong = []
    expect_lines = []
    for port in sorted(ports):
        direction = ports[port]
        if port in CLOCKS or port not in pins:
            continue
        arcs = {}
        for timing in pins[port].sub("timing"):
            arcs.setdefault(timing.attrs.get("timing_type"), []).append(timing)
        related = {t.attrs.get("related_pin") for ts in arcs.values() for t in ts}
        expected = set() if port in exempt else expected_clocks(port, chains)
        kinds = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}[direction]
        if port in exempt:
            if arcs:
                wrong.append(f"{port} is constant or unread in the netlist but has arcs {sorted(arcs)}")
        else:
            if set(arcs) != kinds:
                wrong.append(f"{port}: arcs {sorted(arcs)}, expected {sorted(kinds)}")
            if related != expected:
                wrong.append(f"{port}: related to {sorted(related)}, expected {sorted(expected)}")
            for kind in kinds:
                if kind in arcs and {t.attrs.get("related_pin") for t in arcs[kind]} != expected:
                    wrong.append(f"{port}: {kind} related to "
                                 f"{sorted(t.attrs.get('related_pin') for t in arcs[kind])}, expected {sorted(expected)}")
        expect_lines.append(f"{port} {direction} {'exempt' if port in exempt else ','.join(sorted(expected))}")

        # BUDGETS
        if port in exempt or not set(arcs) == kinds or related != expected:
            continue
        group, external, period, load = budget_group(port, direction)
        entry = groups.setdefault(group, {"ports": 0, "setup": None, "hold": None, "margin": None,
                                          "hold_margin": None, "worst": ""})
        entry["ports"] += 1
        for clock in expected:
            if clock not in insertion:
                continue
            mine = [t for ts in arcs.values() for t in ts if t.attrs.get("related_pin") == clock]
            if direction == "input":
                setup = max(table_value(g, 0.0) for t in mine if t.attrs["timing_type"] == "setup_rising"
                            for g in t.sub("rise_constraint") + t.sub("fall_constraint"))
                hold = max(table_value(g, 0.0) for t in mine if t.attrs["timing_type"] == "hold_rising"
                           for g in t.sub("rise_constraint") + t.sub("fall_constraint"))
                margin = period - UNCERTAINTY["setup"] - external - (setup + insertion[clock])
                hold_margin = insertion[clock] - hold - UNCERTAINTY["hold"]
                value, hold_value = setup, hold
            else:
                delay = max(table_value(g, load) for t in mine for g in t.sub("cell_rise") + t.sub("cell_fall"))
                margin = period - UNCERTAINTY["setup"] - external - (delay - insertion[clock])
                hold_margin = delay - insertion[clock] - UNCERTAINTY["hold"]
                value, hold_value = delay, None
            if entry["margin"] is None or margin < entry["margin"]:
                entry.update(margin=margin, setup=value, worst=f"{port}/{clock}")
            if entry["hold_margin"] is None or hold_margin < entry["hold_margin"]:
                entry.update(hold_margin=hold_margin, hold=hold_value)
        entry.update(external=external, period=period, load=load, direction=direction)

    for line in wrong[:20]:
        print(f"FAIL  {line}")
    verdict(not wrong, f"arcs and related clocks of {len(expect_lines)} ports as expected "
                       f"({len(exempt)} constant or unread ports without arcs, {len(wrong)} problems)")

    print(f"FIGURE lib {args.corner} {args.lib}: clock insertion " +
          ", ".join(f"{c} {v:.1f} ps" for c, v in insertion.items()))
    for group, entry in sorted(groups.items()):
        if entry["margin"] is None:
            verdict(False, f"{group}: no figures")
            continue
        if entry["direction"] == "input":
            text = (f"{group} ({entry['ports']}): worst setup {entry['setup']:.1f} ps at {entry['worst']}; "
                    f"setup + insertion + {entry['external']:.0f} external + {UNCERTAINTY['setup']:.0f} within "
                    f"{entry['period']:.0f} ps by {entry['margin']:.1f} ps; worst hold {entry['hold']:.1f} ps, "
                    f"{entry['hold_margin']:.1f} ps inside the insertion")
        else:
            text = (f"{group} ({entry['ports']}): worst clock-to-output {entry['setup']:.1f} ps at "
                    f"{entry['load']:.0f} fF ({entry['worst']}); less insertion, + {entry['external']:.0f} external + "
                    f"{UNCERTAINTY['setup']:.0f} within {entry['period']:.0f} ps by {entry['margin']:.1f} ps; "
                    f"{entry['hold_margin']:.1f} ps over the hold uncertainty")
        verdict(entry["margin"] >= 0 and entry["hold_margin"] >= 0, text)
        print(f"FIGURE lib {args.corner} {text}")
        if group.startswith("scan_en"):
            at_speed = 941.0 - UNCERTAINTY["setup"] - 380.0 - (entry["setup"] + insertion["core_clk"])
            print(f"NOTE  scan_en against a 380 ps budget in one core_clk period: {at_speed:.1f} ps"
                  + (", so it must not change within a functional cycle" if at_speed < 0 else ""))

    # WRAPPER
    # Kit flops launch every input and capture every output of one instance, on the port's own clock (scan_en on
    # core_clk, where the func SDC budgets it). A tied-off output is left open, since no path reaches it.
    lines = [f"// Generated by scripts/check_views_lib.py: kit flops around one {DESIGN}, for the model check.",
             "module rdo_views_wrapper (input core_clk, input cfg_clk);"]
    body = []
    connections_out = []
    for number, port in enumerate(sorted(ports)):
        if port in CLOCKS:
            connections_out.append(f"    .{port}({port})")
            continue
        clock = "core_clk" if port == "scan_en" else sorted(expected_clocks(port, chains))[0]
        net = f"w{number}"
        lines.append(f"  wire {net};")
        if ports[port] == "input":
            body.append(f"  {KIT_FLOP} launch_{number} (.CLK({clock}), .D({net}), .QN({net}));")
        elif port not in exempt:
            body.append(f"  {KIT_FLOP} capture_{number} (.CLK({clock}), .D({net}), .QN());")
        connections_out.append(f"    .{escape_port(port)}({net})")
    # Bus bits are connected through one concatenation per bus.
    lines += body
    lines.append(f"  {DESIGN} u_block (")
    lines.append(",\n".join(bus_connections(ports, connections_out)))
    lines.append("  );")
    lines.append("endmodule")
    with open(os.path.join(args.out, "wrapper.v"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as output:
        output.write("\n".join(expect_lines) + "\n")
    seq_lib = seq_library(args.corner)
    with open(os.path.join(args.out, "wrapper.ys"), "w") as output:
        output.write(f"read_liberty -lib {seq_lib}\nread_liberty -lib {os.path.abspath(args.lib)}\n"
                     f"read_verilog {os.path.join(os.path.abspath(args.out), 'wrapper.v')}\n"
                     "hierarchy -check -top rdo_views_wrapper\nstat\n")


def escape_port(port):
    return port


def bus_connections(ports, items):
    """Turns .bus[3](w) items into one .bus({...}) per bus, msb first."""
    buses = {}
    plain = []
    for item in items:
        match = re.match(r"\s*\.(\w+)\[(\d+)\]\((\w+)\)", item)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = match.group(3)
        else:
            plain.append(item)
    for bus, bits in sorted(buses.items()):
        nets = ", ".join(bits[bit] for bit in sorted(bits, reverse=True))
        plain.append(f"    .{bus}({{{nets}}})")
    return plain


def seq_library(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    names = [n for n in os.listdir(platform) if n.startswith(f"asap7sc7p5t_SEQ_LVT_{corner.upper()}_nldm")]
    if len(names) != 1:
        raise ValueError(f"{len(names)} SEQ LVT {corner} libraries in {platform}")
    return os.path.join(platform, names[0])


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a model that can't be read is a failure, never a pass
        print(f"FAIL  {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)
