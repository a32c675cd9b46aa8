rtl/utx_ingress.v
rtl/utx_timebase.v
rtl/utx_grant_sched.v
rtl/utx_grant_capacity.v
rtl/utx_splitter.v
rtl/utx_env_queue.v
rtl/utx_idle_del.v
rtl/utx_packer.v
rtl/utx_buffer_ctrl.v
rtl/utx_stage_port.v
rtl/utx_stage_ram.v
sim/models/fakeram7_64x256.v
rtl/utx_macro_clock_gate.v
sim/models/ICGx5_ASAP7_75t_SL.v
