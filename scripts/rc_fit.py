#!/usr/bin/env python3
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read(path):
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# stack:"):
            sys.exit(f"{path}: no stack line")
        stack = [name.split("(")[0] for name in header.split(":", 1)[1].split()]
        rows = []
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 6 + len(stack):
                sys.exit(f"{path}: unparsed line {line.strip()[:80]}")
            rows.append(fields)
    columns = [stack.index(layer) for layer in LAYERS]
    kinds = np.array([row[1] for row in rows])
    values = np.array([[float(value) for value in row[2:6]] for row in rows])
    lengths = np.array([[float(row[6 + column]) for column in columns] for row in rows])
    return kinds, values, lengths


def fit(target, lengths):
    solution, *_ = np.linalg.lstsq(lengths, target, rcond=None)
    return np.clip(solution, 0.0, None)


def error(estimate, target):
    keep = target > 0
    ratio = estimate[keep] / target[keep]
    return np.mean(ratio), np.median(ratio)


def main():
    kinds, values, lengths = read(sys.argv[1])
    routed = (lengths.sum(axis=1) > 1.0) & (kinds == "signal")
    grt_cap = values[routed, 1]
    rcx_cap = values[routed, 3]
    lengths = lengths[routed]
    print(f"# {routed.sum()} routed signal nets")

    # The estimate's net resistance is not read back by record_wire_rc, so only capacitance is fitted and the
    # platform's resistance stays.
    cap = fit(rcx_cap, lengths)
    mean_before, median_before = error(grt_cap, rcx_cap)
    mean_after, median_after = error(lengths @ cap, rcx_cap)
    print(f"# capacitance estimate over extracted: mean {mean_before:.3f} median {median_before:.3f} before, "
          f"mean {mean_after:.3f} median {median_after:.3f} after the fit")
    for layer, layer_cap in zip(LAYERS, cap):
        # F/um to fF/um
        print(f"set_layer_rc -layer {layer} -capacitance {layer_cap * 1e15:.5E}")


if __name__ == "__main__":
    main()
