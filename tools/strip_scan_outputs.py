#!/usr/bin/env python3
"""Copy a netlist with the scan_out port turned into a wire, for the equivalence job."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out,\s*", "", header)
body = text[header_end:]
body, count = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("strip_scan_outputs: no scan_out output in " + source)
open(target, "w").write(header + body)
print("strip_scan_outputs: scan_out is a wire in " + target)
