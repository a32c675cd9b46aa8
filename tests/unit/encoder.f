-f tests/unit/encoder_rtl.f
tests/unit/encoder_tb.sv
