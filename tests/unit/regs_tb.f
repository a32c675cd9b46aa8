rtl/utx_sync2.v
rtl/utx_reset_sync.v
rtl/utx_ahb_regs.v
rtl/utx_core_regs.v
tests/unit/regs_tb.sv
