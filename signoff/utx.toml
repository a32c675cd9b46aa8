# utx sign-off configuration

include = "signoff/utx.limits.toml"
design = "design.json"

# Release 1.1 is the ECO's build on release 1.0's base; -D flow=FOLDER judges another build
[vars]
flow = "build/eco"
base = "build/base"

[files]
synth = "$flow/synth/utx.v"
def = "$flow/final/utx.def"
gds = "$flow/final/utx.gds"

# The SoC feeds the grid from bumps on a 43.2 um pitch, each over an M9 strap of its net where
# that strap crosses an M8 strap of the same net (every second strap each way)
[power]
mode = "func"
sources.VDD = [
    ["M9", 5.95, 5.95], ["M9", 49.15, 5.95], ["M9", 92.35, 5.95], ["M9", 135.55, 5.95], ["M9", 178.75, 5.95],
    ["M9", 5.95, 49.15], ["M9", 49.15, 49.15], ["M9", 92.35, 49.15], ["M9", 135.55, 49.15], ["M9", 178.75, 49.15],
    ["M9", 5.95, 92.35], ["M9", 49.15, 92.35], ["M9", 92.35, 92.35], ["M9", 135.55, 92.35], ["M9", 178.75, 92.35],
    ["M9", 5.95, 135.55], ["M9", 49.15, 135.55], ["M9", 92.35, 135.55], ["M9", 135.55, 135.55], ["M9", 178.75, 135.55],
]
sources.VSS = [
    ["M9", 3.35, 3.35], ["M9", 46.55, 3.35], ["M9", 89.75, 3.35], ["M9", 132.95, 3.35], ["M9", 176.15, 3.35],
    ["M9", 3.35, 46.55], ["M9", 46.55, 46.55], ["M9", 89.75, 46.55], ["M9", 132.95, 46.55], ["M9", 176.15, 46.55],
    ["M9", 3.35, 89.75], ["M9", 46.55, 89.75], ["M9", 89.75, 89.75], ["M9", 132.95, 89.75], ["M9", 176.15, 89.75],
    ["M9", 3.35, 132.95], ["M9", 46.55, 132.95], ["M9", 89.75, 132.95], ["M9", 132.95, 132.95], ["M9", 176.15, 132.95],
]

[[mode]]
name = "func"
sdc = ["constraints/utx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/utx_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells NONSEQ from SEQ only by htrans[1], since it accepts both alike"

# Functional clocks in shift, where they run the clock controllers alone
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["pma_clk"]
modes = ["shift"]
period_ns = 1.241212
uncertainty_ns = [0.008, 0.037236]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Drive and load of the interface
[[timing.port]]
name = ["mac_*", "grant_*", "h*", "scan_*", "test_mode", "core_clk", "core_rst_n", "pma_clk", "pma_rst_n", "test_clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lane*"]
load_ff = 4

# In shift every data port is on test_clk, with the scan budget
[[timing.port]]
name = ["mac_*", "grant_*", "lane*", "h*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Crossings, in the order of the specification's table

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_path_*.u_fifo.write_gray*", "u_lane_path_*.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_lane_path_*.u_fifo.memory*"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_wake.wake_ch*"]
reason = "channel wake into the lane domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_path_*.u_underrun_sync.toggle*"]
reason = "lane underrun events as a toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctl_req*", "u_ahb_regs.win_req*", "u_core_regs.ctl_ack*", "u_core_regs.win_ack*"]
reason = "request and acknowledge toggles of the register handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctl_enable*", "u_ahb_regs.ctl_lead_window*", "u_ahb_regs.ctl_sp_words*",
        "u_ahb_regs.win_table*", "u_ahb_regs.win_index*", "u_ahb_regs.win_write*", "u_ahb_regs.win_wdata*",
        "u_core_regs.win_rdata*"]
reason = "control fields, table words and counter values, held until the far side acknowledges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pma_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through a reset synchronizer of every domain that sees it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pma_rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay still during scan test"

[[crossing]]
scheme = "other"
from = ["u_occ_*"]
modes = ["shift"]
reason = "each controller opens its gates only after its mux has selected test_clk, which the tester holds low for 16 functional cycles"

# The scan run needs the RTL's flip-flops in shift mode, which the stitched
# netlist replaces with its chains, so it runs as a bench of its own that gate
# simulation leaves out.
[[extra_bench]]
top = "utx_tb"
files = ["tb/utx_tb_pkg.sv", "tb/utx_tb_ahb.sv", "tb/utx_tb_mac.sv", "tb/utx_tb_grant.sv", "tb/utx_tb_lane.sv", "tb/utx_tb_rx.sv", "tb/utx_tb.sv"]
plusargs = ["+test=scan"]

# Coverage exclusions, each unreachable from the ports
[[coverage.exclude]]
module = "utx_core_regs"
text = ["default: begin"]
reason = "the window state machine assigns only IDLE, COUNTER and TABLE, so its fourth code is never reached"

[[coverage.exclude]]
module = "utx_occ"
text = ["default: begin"]
reason = "the clock controller assigns only its seven named states, so code 7 is never reached"

[[coverage.exclude]]
module = "utx_enc_control"
text = ["if (cycle_count != 16'hFFFF) begin"]
reason = "the cycle count restarts with every codeword, which ends within 256 table entries and the framers' parity reads, far below the 65,535 at which the count would hold"

[[coverage.exclude]]
module = "utx_framer"
text = ["state <= cfg_sp_words == 8'd0 ? S_DELIM : S_SYNC;"]
reason = "SP_WORDS resets to 32 in both register domains and a write below 4 is raised to 4, so the framer never sees a count of 0"

# Outline at RTL freeze: 3:2, long sides north and south, sized for 54% utilization of the
# placed, scan-stitched design
[[goal]]
figure = "die_width_um"
min = 214.0
max = 214.2

[[goal]]
figure = "die_height_um"
min = 143.5
max = 143.7

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52

# Release 1.1 is a functional ECO: the ports, the pin shapes and their order, the outline and
# every cell of release 1.0's layout stay as they were, but for the gates of the changed
# registers' old next-state logic, which the patch leaves without a load and removes
[frozen]
start = "$base/final/utx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the old next-state logic of the registers that release 1.1 changes, removed once the new logic replaced it"
# Removed cells, written by make eco-frozen-list from the ECO's list of removed cells
except = [
    "_087415_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087417_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087419_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087393_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087395_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087397_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer4522",  # BUFx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088688_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088706_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer2744",  # BUFx3_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087551_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087558_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087563_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer4733",  # INVx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer2790",  # BUFx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088641_",  # OA211x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088437_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088431_",  # AND3x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087477_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087483_",  # AO32x1_ASAP7_75t_SL, gate whose outputs reach no load after the patch
    "_088308_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088690_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088707_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer5394",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087574_",  # AO32x1_ASAP7_75t_SL, gate whose outputs reach no load after the patch
    "_087577_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087584_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer2680",  # BUFx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088477_",  # AO32x1_ASAP7_75t_L, gate whose outputs reach no load after the patch
    "_088443_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088433_",  # AND3x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087506_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087536_",  # AO32x1_ASAP7_75t_L, gate whose outputs reach no load after the patch
    "_087392_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087394_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087396_",  # AO332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087414_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087416_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087418_",  # AO332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087475_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087479_",  # AO21x1_ASAP7_75t_SL, gate whose outputs reach no load after the patch
    "_087482_",  # OA331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087505_",  # OA331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087533_",  # OR2x2_ASAP7_75t_L, gate whose outputs reach no load after the patch
    "_087535_",  # OA331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087549_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087557_",  # AO332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087562_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087573_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087576_",  # FAx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087583_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087600_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087644_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088302_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088307_",  # OR5x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088429_",  # AO21x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088430_",  # NOR2x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088442_",  # AND3x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088639_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088640_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088687_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088689_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer4732",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "rebuffer5393",  # INVx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_055708_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_083361_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087391_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087413_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087474_",  # AO331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087480_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087481_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087504_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087534_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087548_",  # OA331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087556_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087561_",  # OA332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087571_",  # AO221x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087582_",  # OA332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087599_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087649_",  # OA211x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088301_",  # OR4x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088303_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088304_",  # XOR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088306_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088428_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087379_",  # AO221x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087390_",  # NAND2x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087412_",  # AO331x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087473_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087503_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087547_",  # INVx2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087554_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087560_",  # AO21x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087570_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087579_",  # AO221x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087581_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087598_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087650_",  # OA211x2_ASAP7_75t_L, gate whose outputs reach no load after the patch
    "_088298_",  # NAND2x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088299_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088300_",  # XNOR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088305_",  # AND5x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087378_",  # AO221x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087387_",  # OA211x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087401_",  # AO33x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087411_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087546_",  # OA21x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087553_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087555_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087559_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087569_",  # OR2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087578_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087580_",  # AND2x2_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_088297_",  # AND5x1_ASAP7_75t_L, gate whose outputs reach no load after the patch
    "rebuffer4675",  # BUFx3_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087377_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087386_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087399_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087403_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087404_",  # AO32x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087410_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087472_",  # AND5x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087545_",  # AO332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087550_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087552_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087566_",  # NOR2x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087568_",  # OA332x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087572_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087575_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087471_",  # AND4x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087495_",  # NAND2x1_ASAP7_75t_R, gate whose outputs reach no load after the patch
    "_087567_",  # INVx1_ASAP7_75t_R, gate whose outputs reach no load after the patch
]
# End of the removed cells
