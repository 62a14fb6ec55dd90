include = ["signoff/lutmm.limits.toml", "signoff/lutmm.power.toml"]
design = "design.json"

# The top's timing audits read the whole block through the tile's views and take several times a
# block's time
patience = 3

[files]
synth = "build/lutmm/synth/lutmm.v"
odb = "build/lutmm/final.odb"
gds = "build/lutmm/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lutmm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutmm.shift.sdc"]

# Scan flops and the top's own chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for SDFHx1 and placement stitches the top's chains; the tiles' chains come with their layout"

# The hardened tile, sixteen times
[[macro]]
name = "lutmm_tile"
lef = "build/lutmm_tile/views/lutmm_tile.lef"
gds = "build/lutmm_tile/final.gds"
lib = { slow = "build/lutmm_tile/views/lutmm_tile_ss.lib", fast = "build/lutmm_tile/views/lutmm_tile_ff.lib", typical = "build/lutmm_tile/views/lutmm_tile_tt.lib" }

# The top's released views (views/README.md): a rebuild must give what the chip received. The Liberty
# views are the hand-off's, with leakage and sorted timing groups, built ahead of this run: a late view
# and an early view at each corner.
[[rebuilt]]
committed = "views/lutmm.lef"
built = "build/lutmm/views/lutmm.lef"

[[rebuilt]]
committed = "views/lutmm_ss.lib"
built = "build/handoff_work/lutmm_ss.lib"

[[rebuilt]]
committed = "views/lutmm_ss_early.lib"
built = "build/handoff_work/lutmm_ss_early.lib"

[[rebuilt]]
committed = "views/lutmm_ff.lib"
built = "build/handoff_work/lutmm_ff.lib"

[[rebuilt]]
committed = "views/lutmm_ff_early.lib"
built = "build/handoff_work/lutmm_ff_early.lib"

[[rebuilt]]
committed = "views/lutmm_tt.lib"
built = "build/handoff_work/lutmm_tt.lib"

[[rebuilt]]
committed = "views/lutmm_tt_early.lib"
built = "build/handoff_work/lutmm_tt_early.lib"

# The die at RTL freeze, 645.732 x 319.140 um around sixteen tiles, as a bound from here on
[[goal]]
figure = "die_area_um2"
max = 206080.0

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["pprot*", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the interface ignores pprot, and no writable field lies in bytes 2 and 3 (BITS 2:0, PASSES 15:0, CREDITS 7:0, CONTROL in byte 0), so those bytes' data and strobes have nothing to write"

# Crossings between pclk and clk_core, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["credit_error", "credit_stall", "idle", "u_config_crossing.clear_ack_q", "u_config_crossing.clear_request_q", "u_config_crossing.load_ack_q", "u_config_crossing.load_request_q", "u_config_crossing.results_gray_q"]
reason = "the four-phase request and acknowledge flags, the status flags and the Gray-coded RESULTS count, each bit into a two-flop synchronizer (lutmm_sync), as the specification's Configuration and Status sections give"

[[crossing]]
scheme = "qualified"
from = ["hold_passes", "hold_credits", "hold_bits"]
reason = "holding flops written in the pclk domain only while the load request and its synchronized acknowledge are both low; the core copies them only on its synchronized request, so they are stable whenever the core reads them (four-phase handshake, specification, Configuration)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync_stage"]
reason = "presetn asserts asynchronously and is released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_stage"]
reason = "rst_core_n asserts asynchronously and is released through the core reset synchronizer; the logic, the result port register included, takes both edges from its registered output, core_reset (specification, Reset synchronizers)"

# Power in the steady window of the sustained 1-bit workload; the feed points come from signoff/lutmm.power.toml
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
