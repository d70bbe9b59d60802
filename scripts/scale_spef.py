#!/usr/bin/env python3
# Scale a SPEF's capacitance (each net's total, ground and coupling
# capacitors), leaving its resistance as extracted: sign-off's slow and
# fast corners scale the extracted capacitance alone

import sys


def scale(source, target, factor):
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section == "*D_NET" and len(fields) == 3:
                    line = "%s %s %.6g\n" % (fields[0], fields[1], float(fields[2]) * factor)
            elif section == "*CAP" and len(fields) >= 3:
                fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    print("scale_spef: %s times %s into %s" % (sys.argv[1], sys.argv[3], sys.argv[2]))
