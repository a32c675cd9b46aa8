rtl/utx_sync2.v
rtl/utx_reset_sync.v
sim/models/TIEHIx1_ASAP7_75t_R.v
sim/models/TIELOx1_ASAP7_75t_R.v
rtl/utx_revision_tie.v
rtl/utx_ahb_regs.v
rtl/utx_core_regs.v
tests/unit/regs_tb.sv
