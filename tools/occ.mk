# Simulator and router commands of the clock controller netlist simulation

POPPY       ?= poppy
OCC_THREADS ?= 4

# Simulate the netlist testbench: probe folder $(1), netlist $(2), SDF $(3), log $(4)
# The timescale is forced to 1 ps everywhere, because the kit's models say 10 ps and would round
# the SDF's values. Timing checks are off: their negative limits would shift the cells' delayed
# inputs, and every asynchronous scan_en and test_mode edge would be flagged at the
# synchronizers. Setup and hold are left to static timing.
define occ_simulate
	$(POPPY) sim --timescale-override 1ns/1ps --threads $(OCC_THREADS) --build-threads $(OCC_THREADS) \
	  --top occ_netlist_tb -notimingchecks -sdf $(OCC_SDF_DELAY):occ_netlist_tb.dut=$(3) +incdir+$(1) \
	  tests/occ/occ_netlist_tb.sv $(2) $(OCC_MODELS) > $(4) 2>&1
endef

# Fail unless the SDF reached every cell and path: log $(1)
define occ_check_annotation
	@grep -m1 '^\[sdf\]' $(1) | python3 -c 'import re, sys; \
	  line = sys.stdin.read(); \
	  cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", line); \
	  paths = re.search(r"IOPATH (\d+) \((\d+) applied\)", line); \
	  wires = re.search(r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)", line); \
	  errors = re.search(r"parse errors (\d+)", line); \
	  good = cells and paths and wires and errors and cells.group(1) == cells.group(2) \
	    and cells.group(3) == cells.group(4) == "0" and paths.group(1) == paths.group(2) \
	    and wires.group(3) == "0" and errors.group(1) == "0"; \
	  print("sdf: %s cells, %s paths, %s of %s wires annotated, %s parse errors" % ( \
	    cells.group(1) if cells else "?", paths.group(2) if paths else "?", wires.group(2) if wires else "?", \
	    wires.group(1) if wires else "?", errors.group(1) if errors else "?")); \
	  sys.exit(0 if good else "sdf: annotation incomplete or unreadable")'
endef
