#!/usr/bin/env python3
"""Trial T24: compare the sink arrivals of two files written by
flow/trials/clock_sink_arrivals.tcl, sink by sink, at the slow corner.

Usage: compare_sink_arrivals.py REFERENCE TRIAL [TOLERANCE_NS]

The reference is the routed database on extracted wires. For each tree it
prints the earliest and latest sink and the skew on both, each sink's
difference (trial minus reference) by percentile, and the named branches
of the proc tree. It ends 'within' when the proc tree's earliest and
latest sinks, its skew and each named branch's latest sink are within the
tolerance (0.05 ns), and 'outside' otherwise, with exit code 1. A sink
in one file only, or an unreadable line, stops it with exit code 2.
"""
import sys

BRANCHES = {
    "bank 2 high capture registers": lambda pin: pin.replace("\\", "").startswith("u_strip.g_capture[5]."),
    "bank 1 high macro clock pin": lambda pin: pin.replace("\\", "").startswith("u_strip.u_bank_1_hi.u_mem/"),
}


def read(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            tree, pin, slow, fast, driver = fields
            sinks[pin] = (tree, float(slow), float(fast), driver)
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    reference = read(sys.argv[1])
    trial = read(sys.argv[2])
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.05
    if set(reference) != set(trial):
        only_ref = sorted(set(reference) - set(trial))
        only_trial = sorted(set(trial) - set(reference))
        print(f"sinks only in the reference: {len(only_ref)} {only_ref[:5]}")
        print(f"sinks only in the trial: {len(only_trial)} {only_trial[:5]}")
        sys.exit(2)
    outside = []
    for tree in ("proc", "pix", "fab"):
        pins = [pin for pin, value in reference.items() if value[0] == tree]
        ref = {pin: reference[pin][1] for pin in pins}
        new = {pin: trial[pin][1] for pin in pins}
        first_ref = min(pins, key=ref.get)
        last_ref = max(pins, key=ref.get)
        first_new = min(pins, key=new.get)
        last_new = max(pins, key=new.get)
        skew_ref = ref[last_ref] - ref[first_ref]
        skew_new = new[last_new] - new[first_new]
        print(f"{tree}: {len(pins)} sinks, slow corner")
        print(f"  reference {ref[first_ref]:.3f} to {ref[last_ref]:.3f} ns, skew {skew_ref:.3f}"
              f" (earliest {first_ref}, latest {last_ref})")
        print(f"  trial     {new[first_new]:.3f} to {new[last_new]:.3f} ns, skew {skew_new:.3f}"
              f" (earliest {first_new}, latest {last_new})")
        differences = [new[pin] - ref[pin] for pin in pins]
        print("  trial minus reference: " + ", ".join(
            f"p{int(100 * f)} {percentile(differences, f):+.3f}" for f in (0.0, 0.05, 0.5, 0.95, 1.0)))
        if tree != "proc":
            continue
        checks = [
            ("earliest sink", new[first_new] - ref[first_ref]),
            ("latest sink", new[last_new] - ref[last_ref]),
            ("skew", skew_new - skew_ref),
        ]
        for name, test in BRANCHES.items():
            members = [pin for pin in pins if test(pin)]
            if not members:
                print(f"  branch {name}: no sinks")
                sys.exit(2)
            latest_ref = max(ref[pin] for pin in members)
            latest_new = max(new[pin] for pin in members)
            print(f"  branch {name}: {len(members)} sinks, reference latest {latest_ref:.3f},"
                  f" trial latest {latest_new:.3f} ns (driver {trial[max(members, key=new.get)][3]})")
            checks.append((f"branch {name}", latest_new - latest_ref))
        late = sorted(pins, key=lambda pin: new[pin] - ref[pin])
        for pin in late[:3] + late[-3:]:
            print(f"  sink {pin}: reference {ref[pin]:.3f}, trial {new[pin]:.3f}, driver {trial[pin][3]}")
        for name, difference in checks:
            state = "within" if abs(difference) <= tolerance else "outside"
            print(f"  {name}: trial minus reference {difference:+.3f} ns, {state} {tolerance} ns")
            if state == "outside":
                outside.append(name)
    if outside:
        print(f"outside: {', '.join(outside)}")
        sys.exit(1)
    print("within: earliest, latest, skew and the named branches of the proc tree")


if __name__ == "__main__":
    main()
