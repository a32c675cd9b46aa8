# Netlist line that the patch comparison does not know, for its self-test
/^  wire _000001_;$/a\  supply0 ground;
