#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck.

The kit's antenna deck decides once, with every layer joined, whether a
gate's net has a diffusion, and then clears every ratio of that net. A
gate whose driver is joined only by a higher metal is thus cleared on the
lower layers too, although that metal is not there yet when the lower
layers are etched. The copy that this script writes credits a diffusion
(over 0.16 um2) to a layer's ratio only when the layers up to that one
join it to the gate. The copy is written from the kit's deck at run time;
no kit file is kept in the project.

Usage:
  antenna_strict.py check GDS TOPCELL WORKDIR   passes only with no marker
  antenna_strict.py selftest WORKDIR            the check must fail on a
                                                gate under a 100 x 100 um
                                                Metal1 plate
Needs klayout on the PATH and the klayout Python module (PYTHON_EXE).
"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# (text in the kit's deck, replacement): each must match exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def write_deck(workdir):
    source = os.path.join(DECKS, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit deck {source}")
    text = open(source).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck has '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        fail(f"the kit's deck sets script_dir {len(found)} times, not once")
    lines[found[0]] = f"  script_dir = '{DECKS}'"
    deck = os.path.join(workdir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def run_deck(gds, top, workdir):
    os.makedirs(workdir, exist_ok=True)
    deck = write_deck(workdir)
    report = os.path.join(workdir, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(workdir, "antenna_strict.log")
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                  "-rd", f"report={report}"], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"klayout ended with status {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    rules = [category.findtext("name") for category in categories.findall("category")]
    if not rules:
        fail(f"report {report} lists no rule")
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    print(f"antenna_strict: {gds} ({top}): {len(rules)} rules, {sum(counts.values())} markers")
    for rule in sorted(counts):
        print(f"antenna_strict:   {rule}: {counts[rule]}")
    return counts


def bad_layout(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    box(1, 0.0, 0.0, 1.0, 1.0)        # Activ
    box(5, 0.435, -0.3, 0.565, 2.0)   # GatPoly across it: a 0.13 um gate
    box(6, 0.41, 1.6, 0.57, 1.76)     # contact on the poly off the Activ
    box(8, -50.0, 1.4, 50.0, 101.4)   # Metal1 plate over the contact
    layout.write(path)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        counts = run_deck(sys.argv[2], sys.argv[3], sys.argv[4])
        if counts:
            fail(f"{sum(counts.values())} antenna markers")
        print("antenna_strict: PASS")
    elif len(sys.argv) == 3 and sys.argv[1] == "selftest":
        workdir = sys.argv[2]
        os.makedirs(workdir, exist_ok=True)
        gds = os.path.join(workdir, "antenna_bad.gds")
        bad_layout(gds)
        counts = run_deck(gds, "antenna_bad", workdir)
        if not counts:
            fail("the gate under a 100 x 100 um Metal1 plate gave no marker")
        print("antenna_strict: the bad input failed as it must")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
