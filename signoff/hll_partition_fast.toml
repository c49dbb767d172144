include = "signoff/hll_partition_fast.limits.toml"
design = "designs/hll_partition_fast.json"

# Build folder, which the landing checks move
[vars]
build = "build"

[files]
synth = "$build/fast/hll_partition/synth/hll_partition.v"
def = "$build/fast/hll_partition/final/hll_partition.def"
gds = "$build/fast/hll_partition/final/hll_partition.gds"

# Updated kit from synthesis on: cell LEF without the banned cells
[platform]
lef = [
    "$build/kit_update/views/lef/asap7_tech_1x_201209.lef",
    "$build/kit_update/views/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$build/kit_update/views/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$build/kit_update/views/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Updated kit: Liberty without the banned cells, and 12% more capacitance on
# M1 to M4. The SLVT sequential files are left out, since they hold no cell.
[[corner]]
name = "SS"
role = "slow"
rcx = "$build/kit_update/views/rcx_patterns.rules"
lib = [
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_*_SS_nldm_211120.lib.gz",
    "$build/kit_update/views/lib/asap7sc7p5t_INVBUF_*_SS_nldm_220122.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$build/kit_update/views/rcx_patterns.rules"
lib = [
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_*_TT_nldm_211120.lib.gz",
    "$build/kit_update/views/lib/asap7sc7p5t_INVBUF_*_TT_nldm_220122.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$build/kit_update/views/rcx_patterns.rules"
lib = [
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$build/kit_update/views/lib/asap7sc7p5t_*_FF_nldm_211120.lib.gz",
    "$build/kit_update/views/lib/asap7sc7p5t_INVBUF_*_FF_nldm_220122.lib.gz",
]

[[mode]]
name = "func"
sdc = ["constraints/hll_partition_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hll_partition_fast/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# Port budgets
[[timing.port]]
name = ["key_*", "epoch_swap", "hash_*", "merge_valid", "merge_data*", "drained", "init_done"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["rst_n", "merge_start"]
input_ns = [0.0, 0.25]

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
