"""Trial: compare the wire capacitance of nets in two outputs of
flow/trials/wire_capacitance.tcl, an estimate and the extracted wires.

Usage: python3 flow/trials/compare_wire_capacitance.py ESTIMATE EXTRACTED
Prints the median ratio, extracted to estimate, by the estimate's size,
and the ratio on the nets whose extracted wire and pin capacitance passes
600 fF.
"""
import statistics
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected net, wire and pin capacitance")
            nets[fields[0]] = (float(fields[1]), float(fields[2]))
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    both = [net for net in extracted if net in estimate]
    if not both:
        sys.exit("no net is in both outputs")
    print(f"{len(both)} nets in both")
    for low, high in ((100, 200), (200, 300), (300, 400), (400, 600), (600, 1e9)):
        ratios = [extracted[n][0] / estimate[n][0] for n in both if low <= estimate[n][0] < high]
        if ratios:
            print(f"estimate {low:g} to {high:g} fF: {len(ratios)} nets, median ratio {statistics.median(ratios):.2f}")
    over = [n for n in both if sum(extracted[n]) > 600]
    if over:
        ratios = [extracted[n][0] / estimate[n][0] for n in over]
        print(f"{len(over)} nets over 600 fF extracted: ratio {min(ratios):.2f} to {max(ratios):.2f}, "
              f"median {statistics.median(ratios):.2f}")


main()
