#!/usr/bin/env python3
# Frozen exceptions of the ECO

import argparse
import sys

BEGIN = "# Removed cells, written by make eco-frozen-list from the ECO's list of removed cells"
END = "# End of the removed cells"

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

# Read the removed cells, leaving out fill, which the frozen placement does not judge
names = []
with open(args.removed) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"eco frozen: {args.removed}:{number}: unparsed line")
        name, master, reason = fields
        if reason.startswith("fill"):
            continue
        names.append((name.replace("\\", ""), master, reason))
if not names:
    sys.exit(f"eco frozen: {args.removed} lists no removed cell")

# Replace the list between the markers of the configuration
text = open(args.config).read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    sys.exit(f"eco frozen: {args.config} needs one pair of markers")
head, rest = text.split(BEGIN, 1)
tail = rest.split(END, 1)[1]
block = [BEGIN, "except = ["]
for name, master, reason in names:
    block.append(f'    "{name}",  # {master}, {reason}')
block.append("]")
block.append(END)
open(args.config, "w").write(head + "\n".join(block) + tail)
print(f"eco frozen: {len(names)} removed cells listed in {args.config}")
