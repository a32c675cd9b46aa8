# Bad floorplan for the floorplan check, made from a placed DEF
# Turn the north-west staging macro upright, so that its pins face the west edge.
/g_channel\\\[0\\\]\.u_stage_port\.g_macro\\\[0\\\]\.u_ram\.u_macro fakeram7_64x256 /s/ FN ;$/ N ;/
# Move mac_valid from the west edge to the east edge.
/^ *- mac_valid + NET mac_valid/,/;/s/PLACED ( [0-9-]* /PLACED ( 214261 /
# Swap the XOR2 of the first spare group, at the south-west corner, for an XNOR2, so that the
# group is incomplete and the corner's cells lie beyond the reach of any other group.
/^ *- spare_g000_xor2 XOR2x2_ASAP7_75t_R /s/XOR2x2_ASAP7_75t_R/XNOR2x2_ASAP7_75t_R/
