-f tests/unit/ingress_rtl.f
tests/unit/ingress_tb.sv
