# Clock domains of the registers

# Domain of each sequential cell, by instance name
# The first pattern that matches wins, and a cell that none matches fails the audit.
set register_domains {
    u_occ_core.g_trunk*                    core
    u_occ_core.*                           core_control
    u_occ_pma.g_trunk*                     pma
    u_occ_pma.*                            pma_control
    u_occ_h.g_trunk*                       hclk
    u_occ_h.*                              hclk_control

    u_core_rst_sync.*                      core
    u_pma_rst_core_sync.*                  core
    u_h_rst_core_sync.*                    core
    u_pma_rst_sync.*                       pma
    u_core_rst_pma_sync.*                  pma
    u_h_rst_sync.*                         hclk
    u_core_rst_h_sync.*                    hclk
    u_pma_rst_h_sync.*                     hclk

    u_wake.g_lane*                         pma
    u_wake.u_channel_sync.*                pma
    u_wake.*                               core

    u_ahb_regs.*                           hclk
    u_core_regs.*                          core
    u_ingress.*                            core
    u_encoder.*                            core

    u_lane_path_*.u_gearbox.*              pma
    u_lane_path_*.u_fifo.u_write_sync.*    pma
    u_lane_path_*.u_fifo.read_binary*      pma
    u_lane_path_*.u_fifo.read_gray*        pma
    u_lane_path_*.u_underrun_sync.toggle*  pma
    u_lane_path_*.*                        core

    # Spare flip-flops, each on the core trunk nearest to it, with its data input tied
    spare_*                                spare
}

# Clock of each domain, by mode
# Each controller's state, count, select and window registers and its scan_en synchronizer
# run on the free functional clock ahead of the mux, so they keep that clock in shift. The
# trunk gates take the mux output, and so does every register behind them. That includes the
# reset synchronizers, which are clocked by the always-on trunk of the receiving domain, and
# the lane_tx_en flip-flops, which sit on the lane trunks.
set domain_clocks {
    core          {func core_clk_occ  capture core_clk_occ  shift test_clk_core}
    pma           {func pma_clk_occ   capture pma_clk_occ   shift test_clk_pma}
    hclk          {func hclk_occ      capture hclk_occ      shift test_clk_h}
    core_control  {func core_clk      capture core_clk      shift core_clk}
    pma_control   {func pma_clk       capture pma_clk       shift pma_clk}
    hclk_control  {func hclk          capture hclk          shift hclk}
    spare         {func core_clk_occ  capture core_clk_occ  shift test_clk_core}
}

# Expected findings, each as mode, finding, pin or clock pattern and reason
# The findings are no_clock, wrong_clock, gate_held_open and no_uncertainty. An
# entry that explains nothing fails the audit.
set explained_findings {
}
