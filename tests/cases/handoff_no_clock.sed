# Hand-off SDC without a clock, made from a generated utx_func.sdc
# Drop the core clock, so that core_clk_occ has no master and the core domain goes untimed.
/^create_clock -name core_clk /d
