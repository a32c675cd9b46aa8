# Hand-off SPEF without one net, made from a SPEF of the views
# Drop the parasitics of the net that the name map numbers 3, the core_clk port's in this layout.
/^\*D_NET \*3 /,/^\*END/d
