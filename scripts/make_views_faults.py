"""Writes one bad copy of each hand-off view, for views-check-fault; each check must reject its copy.

- rdo_estimator.lef: the pin s_axis_coef_tvalid removed
- rdo_estimator_ss.lib: s_axil_awvalid related to core_clk instead of cfg_clk
- rdo_estimator.sdc: the first resolved input delay replaced by the helper call it came from
- rdo_estimator_pwr.v: the supply port VSS no longer declared
- model/: the C model with the best-so-far flag left out of the result word
- rdo_estimator.gds (with --gds, in a Python with the klayout module): one SRAM instance deleted

Usage: make_views_faults.py --views DIR --out DIR [--gds]
"""
import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, what, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"make_views_faults: {what} not found")
    return result


def write(path, text):
    with open(path, "w") as output:
        output.write(text)
    print(f"bad copy {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def read(name):
        return open(os.path.join(args.views, name)).read()

    if args.gds:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(os.path.join(args.views, "rdo_estimator.gds"))
        top = layout.cell("rdo_estimator")
        srams = [inst for inst in top.each_inst() if inst.cell.name == "fakeram_256x64"]
        if not srams:
            sys.exit("make_views_faults: no SRAM instance in the GDS")
        srams[0].delete()
        layout.write(os.path.join(args.out, "rdo_estimator.gds"))
        print(f"bad copy {os.path.join(args.out, 'rdo_estimator.gds')}")
        return

    write(os.path.join(args.out, "rdo_estimator.lef"),
          replace_once(read("rdo_estimator.lef"), r"\n  PIN s_axis_coef_tvalid\n.*?\n  END s_axis_coef_tvalid\n", "\n",
                       "pin s_axis_coef_tvalid", re.S))
    write(os.path.join(args.out, "rdo_estimator_ss.lib"),
          replace_once(read("rdo_estimator_ss.lib"),
                       r'(pin\("s_axil_awvalid"\) \{.*?related_pin : )"cfg_clk"', r'\1"core_clk"',
                       "related_pin of s_axil_awvalid", re.S))
    write(os.path.join(args.out, "rdo_estimator.sdc"),
          replace_once(read("rdo_estimator.sdc"), r"^set_input_delay -clock core_clk -max \S+ (.*)$",
                       r"set_input_delay {*}[at_mean_arrival core_clk] -max 380 \1", "an input delay on core_clk",
                       re.M))
    pwr = read("rdo_estimator_pwr.v")
    pwr = replace_once(pwr, r"^\s*VSS,\n", "", "VSS in the port list", re.M)
    write(os.path.join(args.out, "rdo_estimator_pwr.v"),
          replace_once(pwr, r"^\s*inout VSS;\n", "", "the VSS declaration", re.M))
    os.makedirs(os.path.join(args.out, "model"), exist_ok=True)
    write(os.path.join(args.out, "model", "rdo_model.h"), read("model/rdo_model.h"))
    write(os.path.join(args.out, "model", "rdo_model.c"),
          replace_once(read("model/rdo_model.c"), r"put_field\(result, 27, 1, \(uint64_t\)result->best_so_far\);",
                       "put_field(result, 27, 1, 0);", "the best-so-far field"))


if __name__ == "__main__":
    main()
