--timescale 1ps/1ps
rtl/utx_sync2.v
rtl/utx_reset_sync.v
rtl/utx_event_sync.v
rtl/utx_scrambler.v
rtl/utx_framer.v
rtl/utx_async_fifo.v
rtl/utx_gearbox.v
rtl/utx_lane_path.v
tests/unit/lane_tb.sv
