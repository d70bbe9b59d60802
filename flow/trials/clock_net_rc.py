# Trial T24: per clock net of a routed database, its detailed route's
# length by layer and width and its vias, from the database, with the total
# capacitance and resistance of the net in an extracted SPEF, one net a
# line, for flow/trials/fit_clock_rc.py.
#
#   DB=route_before_eco.odb SPEF=eco_before_1_slow.spef OUT=nets.txt \
#     openroad -python -no_init -no_splash -exit flow/trials/clock_net_rc.py
import odb, os, re, sys
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['DB'])
block = db.getChip().getBlock()
spef = os.environ['SPEF']
names = {}
totals = {}
inmap = False
cur = None
with open(spef) as f:
    for line in f:
        if line.startswith('*NAME_MAP'):
            inmap = True; continue
        if inmap:
            m = re.match(r'\*(\d+) (\S+)', line)
            if m:
                names[m.group(1)] = m.group(2); continue
            if line.strip() == '':
                continue
            inmap = False
        if line.startswith('*D_NET'):
            p = line.split()
            cur = names.get(p[1].lstrip('*'), p[1]).replace('\\', '')
            totals[cur] = [float(p[2]), 0.0, 0]
            sec = None
            continue
        if cur is None: continue
        if line.startswith('*RES'): sec = 'res'; continue
        if line.startswith('*CAP') or line.startswith('*CONN'): sec = None; continue
        if line.startswith('*END'): cur = None; continue
        if sec == 'res':
            p = line.split()
            if len(p) >= 4:
                totals[cur][1] += float(p[3]); totals[cur][2] += 1
out = open(os.environ['OUT'], 'w')
for net in block.getNets():
    if net.getSigType() != 'CLOCK': continue
    wire = net.getWire()
    if wire is None: continue
    name = net.getName().replace('\\', '')
    if name not in totals: continue
    lengths = {}
    vias = 0
    itr = odb.dbWirePathItr(); itr.begin(wire)
    path = odb.dbWirePath(); shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                vias += 1; continue
            w = min(s.getDX(), s.getDY()); l = max(s.getDX(), s.getDY())
            key = f"{shape.layer.getName()}_{w}"
            lengths[key] = lengths.get(key, 0) + l / 1000.0
    rule = net.getNonDefaultRule()
    loads = sum(1 for it in net.getITerms() if it.isInputSignal())
    c, r, nr = totals[name]
    out.write(f"{name} {'wide' if rule is not None and rule.getName()=='clock_wide' else 'other'} loads={loads} vias={vias} C={c} R={r} " +
              " ".join(f"{k}={v:.1f}" for k, v in sorted(lengths.items())) + "\n")
out.close()
