include = "signoff/hll_partition.limits.toml"
design = "designs/hll_partition.json"

[files]
synth = "build/hll_partition/synth/hll_partition.v"
def = "build/hll_partition/final/hll_partition.def"
gds = "build/hll_partition/final/hll_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/hll_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hll_partition/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# Port budgets
[[timing.port]]
name = ["key_*", "epoch_swap", "hash_*", "merge_valid", "merge_data*", "drained", "init_done"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]

[[timing.port]]
name = ["rst_n", "merge_start"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL only declares the scan ports"
