rtl/utx_encoder.v
rtl/utx_enc_sched.v
rtl/utx_enc_control.v
rtl/utx_enc_table.v
rtl/utx_enc_column.v
rtl/utx_enc_rotator.v
rtl/utx_enc_acc_port.v
rtl/utx_enc_rmw.v
rtl/utx_acc_ram.v
rtl/utx_table_ram.v
sim/models/fakeregfile_64x64.v
sim/models/fakeram7_256x32.v
