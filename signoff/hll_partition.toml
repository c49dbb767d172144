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
