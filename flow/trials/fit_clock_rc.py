#!/usr/bin/env python3
"""Trial T24: fit the extracted resistance and capacitance of clock nets to
their routed length by layer and width, vias and loads (least squares).

Usage: fit_clock_rc.py NETS   (written by flow/trials/clock_net_rc.py)

Prints ohm/um and fF/um for each layer and width, ohm a via and fF a load,
the fit's median and worst error in resistance, and the eight wide-rule
nets of highest resistance with their fitted values.
"""
import sys

import numpy as np


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    rows = []
    keys = set()
    for number, line in enumerate(open(sys.argv[1]), 1):
        fields = line.split()
        if len(fields) < 6:
            sys.exit(f"{sys.argv[1]}:{number}: unreadable line")
        values = {}
        for field in fields[2:]:
            key, value = field.split("=")
            values[key] = float(value)
        values["name"] = fields[0]
        values["kind"] = fields[1]
        rows.append(values)
        keys |= {key for key in values if key.startswith("Metal")}
    if not rows:
        sys.exit("no nets")
    keys = sorted(keys)
    lengths_vias = np.array([[row.get(key, 0) for key in keys] + [row["vias"]] for row in rows])
    lengths_loads = np.array([[row.get(key, 0) for key in keys] + [row["loads"]] for row in rows])
    resistance = np.array([row["R"] for row in rows])
    capacitance = np.array([row["C"] for row in rows])
    r_fit = np.linalg.lstsq(lengths_vias, resistance, rcond=None)[0]
    c_fit = np.linalg.lstsq(lengths_loads, capacitance, rcond=None)[0]
    print(f"{len(rows)} clock nets")
    for key, r_value, c_value in zip(keys, r_fit, c_fit):
        print(f"{key:14s} R {r_value:8.4f} ohm/um   C {c_value * 1000:7.4f} fF/um")
    print(f"{'via, load':14s} R {r_fit[-1]:8.4f} ohm/via  C {c_fit[-1] * 1000:7.4f} fF/load")
    error = lengths_vias @ r_fit - resistance
    print(f"resistance fit: median error {np.median(abs(error)):.2f} ohm, worst {max(abs(error)):.2f} ohm")
    wide = [index for index, row in enumerate(rows) if row["kind"] == "wide"]
    for index in sorted(wide, key=lambda index: -resistance[index])[:8]:
        print(f"{rows[index]['name']}: R {resistance[index]:.0f} ohm (fit {lengths_vias[index] @ r_fit:.0f}),"
              f" C {capacitance[index] * 1000:.1f} fF (fit {lengths_loads[index] @ c_fit * 1000:.1f}),"
              f" {rows[index]['vias']:.0f} vias")


if __name__ == "__main__":
    main()
