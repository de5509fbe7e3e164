"""Reads the two hand-off netlists back and checks them against each other and against the LEF:
- both hold one module rdo_estimator with the same signal ports, and the LEF has exactly those signal pins;
- the netlist without supply pins has no supply port and no supply connection;
- the netlist with supply pins adds the inout ports VDD and VSS, holds every instance of the other with the same
  cell, adds only physical cells (fill, decap, tap), and connects every instance to both VDD and VSS.
The SPEF and the netlist's link are checked by check_views_sdc.tcl, which reads them with the hand-off SDC.

Usage: check_views_netlist.py --netlist V --pwr V --lef LEF
"""
import argparse
import re
import sys

DESIGN = "rdo_estimator"
SUPPLIES = ("VDD", "VSS")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

failures = 0


def verdict(ok, what):
    global failures
    print(("PASS  " if ok else "FAIL  ") + what)
    failures += 0 if ok else 1


def read(path):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if modules != [DESIGN]:
        raise ValueError(f"{path}: modules {modules}, expected [{DESIGN}]")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M):
        bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else [None]
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
    instances = {}
    supplies = {}
    for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        if cell in KEYWORDS:
            continue
        instances[name] = cell
        supplies[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
                          if pin in SUPPLIES}
    return ports, instances, supplies


def lef_pins(path):
    pins = {}
    current = None
    for line in open(path):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            current = match.group(1)
            pins[current] = None
        match = re.match(r"^\s*USE\s+(\w+)", line)
        if match and current:
            pins[current] = match.group(1)
    return pins


def main():
    parser = argparse.ArgumentParser()
    for option in ("--netlist", "--pwr", "--lef"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()

    ports, instances, supplies = read(args.netlist)
    pwr_ports, pwr_instances, pwr_supplies = read(args.pwr)
    lef = lef_pins(args.lef)

    signal = {p: d for p, d in ports.items() if p not in SUPPLIES}
    verdict(len(signal) == len(ports) and not any(supplies.values()),
            f"netlist without supply pins: {len(ports)} ports, {len(instances)} instances, no supply port or "
            f"connection ({sum(1 for s in supplies.values() if s)} instances connect a supply)")
    pwr_signal = {p: d for p, d in pwr_ports.items() if p not in SUPPLIES}
    verdict(pwr_signal == signal, f"netlist with supply pins has the same {len(pwr_signal)} signal ports "
                                  f"({len(set(pwr_signal.items()) ^ set(signal.items()))} differ)")
    verdict(all(pwr_ports.get(s) == "inout" for s in SUPPLIES),
            f"supply ports of the netlist with supply pins: {[(s, pwr_ports.get(s)) for s in SUPPLIES]}")
    missing = [name for name, cell in instances.items() if pwr_instances.get(name) != cell]
    verdict(not missing, f"every one of {len(instances)} instances is in the netlist with supply pins with its cell "
                         f"({len(missing)} missing or changed: {missing[:3]})")
    added = [cell for name, cell in pwr_instances.items() if name not in instances]
    logical = sorted({cell for cell in added if not PHYSICAL.match(cell)})
    verdict(not logical, f"{len(added)} instances added with supply pins, all fill, decap or tap cells "
                         f"({len(logical)} other cells: {logical[:3]})")
    unpowered = [name for name, pins in pwr_supplies.items() if pins != {"VDD": "VDD", "VSS": "VSS"}]
    verdict(not unpowered, f"every one of {len(pwr_instances)} instances connects VDD to VDD and VSS to VSS "
                           f"({len(unpowered)} do not: {unpowered[:3]})")
    lef_signal = {p for p, use in lef.items() if use not in ("POWER", "GROUND")}
    verdict(lef_signal == set(signal) and lef.get("VDD") == "POWER" and lef.get("VSS") == "GROUND",
            f"LEF pins equal the netlist ports ({len(lef_signal ^ set(signal))} differ), VDD and VSS supply pins")
    print(f"FIGURE netlist {args.netlist}: {len(signal)} ports, {len(instances)} instances; with supply pins "
          f"{len(pwr_instances)} instances ({len(added)} physical), VDD and VSS on every one")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a netlist that can't be read is a failure, never a pass
        print(f"FAIL  {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)
