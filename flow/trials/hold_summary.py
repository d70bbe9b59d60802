"""Trial T25: count the endpoints with negative hold slack in a report of
report_checks -endpoint_path_count 1 (flow/trials/grt_hold_probe.tcl),
by endpoint kind, and list the worst. Stops on a path without a slack."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
paths = text.split('Startpoint:')[1:]
if not paths:
    sys.exit(f'{sys.argv[1]}: no paths')
rows = []
for path in paths:
    end = re.search(r'Endpoint: (\S+)', path)
    slack = re.search(r'(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)', path)
    if not end or not slack:
        sys.exit(f'{sys.argv[1]}: a path without endpoint or slack')
    rows.append((float(slack.group(1)), path.split()[0], end.group(1)))
negative = [row for row in rows if row[0] < 0]
print(f'{len(rows)} endpoints reported, {len(negative)} negative, '
      f'sum {sum(row[0] for row in negative):.3f} ns')
kinds = collections.Counter(re.sub(r'\d+', 'N', re.sub(r'\[\d+\]', '[]', row[2])) for row in negative)
for kind, count in kinds.most_common(8):
    print(f'{count:5d} {kind}')
for row in sorted(negative)[:5]:
    print(f'{row[0]:7.3f} {row[1]} -> {row[2]}')
