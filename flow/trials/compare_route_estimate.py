"""Trial: compare two outputs of flow/trials/route_estimate_gap.tcl, the
global-route estimate and the extracted wires of one run.

Usage: python3 flow/trials/compare_route_estimate.py ESTIMATE EXTRACTED
Prints, on both sides, the nets of the pins that missed a slew or
capacitance limit on either side, the worst hold endpoints at the fast
corner and the worst setup endpoints at the slow corner, and the ratio of
extracted to estimated wire capacitance, total capacitance and slew over
all nets.
"""
import statistics
import sys


def read(path):
    nets, misses, slack = {}, [], {"setup": {}, "hold": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "net" and len(fields) == 5:
                nets[fields[1]] = tuple(float(value) for value in fields[2:])
            elif fields[0] == "miss" and len(fields) == 6:
                misses.append(fields[1:])
            elif fields[0] in slack and len(fields) == 3:
                slack[fields[0]][fields[1]] = float(fields[2])
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not nets or not slack["hold"]:
        sys.exit(f"{path}: no nets or no hold endpoints")
    return nets, misses, slack


def find(nets, name):
    """A net of the other side. The route renames nets that share an
    instance's name to NAME_net."""
    for candidate in (name, name + "_net", name.removesuffix("_net")):
        if candidate in nets:
            return nets[candidate]
    return None


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return (f"{len(values)} nets: median {statistics.median(values):.2f}, 90% {pick(0.9):.2f}, "
            f"99% {pick(0.99):.2f}, 99.9% {pick(0.999):.2f}, largest {values[-1]:.2f}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    sides = (("estimate", estimate), ("extracted", extracted))

    print("Pins over a limit (net: wire fF, pin fF, largest slew ns, estimate / extracted)")
    for side, (_, misses, _) in sides:
        for kind, pin, net, limit, value in misses:
            before, after = find(estimate[0], net), find(extracted[0], net)
            show = lambda figures: "absent" if figures is None else "%.1f %.1f %.3f" % figures
            print(f"  {side} {kind} {pin} limit {limit} value {value}, net {net}: {show(before)} / {show(after)}")

    for check, count in (("hold", 12), ("setup", 6)):
        print(f"Worst {check} endpoints (slack ns, estimate / extracted)")
        for side, (_, _, slack) in sides:
            worst = sorted(slack[check].items(), key=lambda item: item[1])[:count]
            for endpoint, _ in worst:
                values = [found[2][check].get(endpoint) for _, found in sides]
                text = " / ".join("absent" if value is None else f"{value:+.3f}" for value in values)
                print(f"  worst by {side}: {endpoint} {text}")
        both = [endpoint for endpoint in extracted[2][check] if endpoint in estimate[2][check]]
        shifts = [extracted[2][check][e] - estimate[2][check][e] for e in both]
        below = [e for e in both if estimate[2][check][e] < 0.3]
        near = [extracted[2][check][e] - estimate[2][check][e] for e in below]
        print(f"  {check} slack change, extracted less estimate, over {len(both)} endpoints: "
              f"median {statistics.median(shifts):+.3f}, lowest {min(shifts):+.3f} ns")
        if near:
            print(f"  on the {len(near)} endpoints under 0.3 ns on the estimate: median {statistics.median(near):+.3f}, "
                  f"lowest {min(near):+.3f}, 1% {sorted(near)[len(near) // 100]:+.3f} ns")

    names = [n for n in extracted[0] if find(estimate[0], n) is not None]
    print(f"{len(names)} nets on both sides")
    pairs = [(n, find(estimate[0], n), extracted[0][n]) for n in names]
    print("Wire capacitance, extracted over estimate, by the estimate")
    for low, high in ((10, 50), (50, 100), (100, 200), (200, 400), (400, 1e9)):
        ratios = [x[0] / e[0] for _, e, x in pairs if low <= e[0] < high]
        if ratios:
            print(f"  {low:g} to {high:g} fF: " + quantiles(ratios))
    ratios = [((x[0] + x[1]) / (e[0] + e[1]), n, e, x) for n, e, x in pairs if e[0] + e[1] >= 20]
    print("Total capacitance, extracted over estimate, nets of 20 fF or more: " + quantiles([r[0] for r in ratios]))
    for ratio, n, e, x in sorted(ratios, reverse=True)[:8]:
        print(f"  {n}: {e[0] + e[1]:.1f} to {x[0] + x[1]:.1f} fF, ratio {ratio:.2f}")
    heavy = [r for r in ratios if r[3][0] + r[3][1] >= 150]
    if heavy:
        print("  nets of 150 fF or more extracted: " + quantiles([r[0] for r in heavy]))
    slews = [(x[2] / e[2], n, e, x) for n, e, x in pairs if e[2] > 0 and x[2] >= 0.2]
    print("Largest slew, extracted over estimate, nets of 0.2 ns or more extracted: " + quantiles([s[0] for s in slews]))
    for ratio, n, e, x in sorted(slews, reverse=True)[:8]:
        print(f"  {n}: {e[2]:.3f} to {x[2]:.3f} ns, ratio {ratio:.2f}")
    steep = [s for s in slews if s[3][2] >= 1.0]
    if steep:
        print("  nets of 1.0 ns or more extracted: " + quantiles([s[0] for s in steep]))


main()
