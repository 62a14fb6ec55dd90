include = "signoff/lutmm_tile.limits.toml"
design = "designs/lutmm_tile.json"

[files]
synth = "build/lutmm_tile/synth/lutmm_tile.v"
odb = "build/lutmm_tile/final.odb"
gds = "build/lutmm_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lutmm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutmm_tile.shift.sdc"]

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for SDFHx1 and placement stitches the chains, whose ports the RTL leaves unused"

# Port budgets in the functional mode, derived from the top's in the specification's timing budget table
[[timing.port]]
name = ["wt_valid", "wt_plane", "wt_scale", "wt_zero"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cmd_*", "core_reset"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["wt_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["part_valid", "part_data"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The tile outline at RTL freeze, 76.896 x 129.600 um from 54% utilization, as a bound from here on
[[goal]]
figure = "die_area_um2"
max = 9965.8

# Power in the steady window of the sustained 1-bit run, which drives the tile as the top does in that use
[power]
workload = "test=sustained"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
