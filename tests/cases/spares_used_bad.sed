# Bad list of used spares for the floorplan check, made from the ECO's list
# Drop the row of the first NOR2, so that a connected spare is left unlisted.
0,/^spare_g[0-9]*_nor2\t/{//d}
