# utx sign-off configuration

include = "signoff/utx.limits.toml"
design = "design.json"

# Release 1.7 is laid out afresh from rtl/ in build/flow. base is release 1.3's build, which
# make release-1.3 makes from its own release commit, and whose pins and outline releases 1.4 to 1.6 kept. -D flow=FOLDER judges another build, and
# -D stage=place its placed layout
[vars]
flow = "build/flow"
stage = "final"
base = "build/release-1.3/source/build/flow"

[files]
synth = "$flow/synth/utx.v"
def = "$flow/$stage/utx.def"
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
scheme = "reset"
from = ["u_core_rst_sync.stage*", "u_pma_rst_sync.stage*", "u_h_rst_sync.stage*"]
modes = ["func"]
reason = "each domain's own synchronizer clears the other domains' views of its reset at once (the hclk domain's only the core's view), and those views are released through reset synchronizers of their own after the domain has left reset"

[[crossing]]
scheme = "other"
from = ["u_core_rst_sync.stage*", "u_pma_rst_sync.stage*", "u_h_rst_sync.stage*"]
modes = ["shift", "capture"]
reason = "test_mode passes each reset pin straight to the views, and the resets stay still during scan test"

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

# Release 1.8 may change every cell and layer inside the outline, but keeps the ports, pins, pin
# order and outline that releases 1.3 to 1.7 share
[frozen]
start = "$base/final/utx.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 is a base-layer revision that keeps the ports, pins, pin order and outline of releases 1.3 to 1.7, so its abstract stays theirs"
