import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"WORST ENDPOINTS FAIL {message}")
    sys.exit(1)


def group_name(pin):
    name = re.sub(r"\[\d+\]", "[*]", pin)
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"\b_\d+_\b", "_N_", name)


parser = argparse.ArgumentParser(description="worst setup endpoints of one sign-off timing view, by start and end point")
parser.add_argument("view", help="sign-off timing folder of one mode and corner, holding sta.tsv")
parser.add_argument("--count", type=int, default=100)
parser.add_argument("--list", type=int, default=20, help="endpoints listed one by one")
args = parser.parse_args()

# setup rows of the sign-off facts
facts = Path(args.view) / "sta.tsv"
if not facts.is_file():
    fail(f"no {facts}")
rows = []
for number, line in enumerate(facts.read_text().splitlines(), 1):
    fields = line.split("\t")
    if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
        continue
    if len(fields) != 7:
        fail(f"{facts}:{number}: {len(fields)} fields in a slack row, 7 expected")
    try:
        slack = float(fields[4])
    except ValueError:
        fail(f"{facts}:{number}: slack '{fields[4]}' is not a number")
    rows.append((slack, fields[6], fields[5]))
if not rows:
    fail(f"{facts} holds no setup slack rows")
rows.sort()
worst = rows[:args.count]

print(f"{len(worst)} worst of {len(rows)} setup endpoints in {args.view}")
print()
print(f"{'slack ns':>9}  endpoint  <-  startpoint")
for slack, start, end in worst[:args.list]:
    print(f"{slack:9.3f}  {end}  <-  {start}")

# groups by start and end point
groups = collections.defaultdict(list)
for slack, start, end in worst:
    groups[(group_name(start), group_name(end))].append(slack)
print()
print(f"{'count':>5} {'worst':>7} {'best':>7}  startpoints  ->  endpoints")
for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
    print(f"{len(slacks):5d} {min(slacks):7.3f} {max(slacks):7.3f}  {start}  ->  {end}")
