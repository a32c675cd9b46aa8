sim/models/ICGx2_ASAP7_75t_R.v
sim/models/INVx2_ASAP7_75t_R.v
sim/models/AO22x2_ASAP7_75t_R.v
rtl/utx_sync2.v
rtl/utx_reset_sync.v
rtl/utx_clock_gate.v
rtl/utx_clock_mux.v
rtl/utx_occ.v
rtl/utx_wake.v
tests/unit/occ_tb.sv
