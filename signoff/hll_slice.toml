include = "signoff/hll_slice.limits.toml"
design = "designs/hll_slice.json"

[files]
synth = "build/hll_slice/synth/hll_slice.v"
def = "build/hll_slice/final/hll_slice.def"
gds = "build/hll_slice/final/hll_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/hll_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hll_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "hll_partition"
lef = "build/hll_partition/views/hll_partition.lef"
gds = "build/hll_partition/final/hll_partition.gds"
lib = { slow = "build/hll_partition/views/hll_partition_SS.lib", fast = "build/hll_partition/views/hll_partition_FF.lib", typical = "build/hll_partition/views/hll_partition_TT.lib" }
