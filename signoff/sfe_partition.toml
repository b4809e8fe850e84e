include = "signoff/sfe_partition.limits.toml"
design = "designs/sfe_partition.json"
patience = 2

[files]
synth = "build/sfe_partition/flow/results/asap7/sfe_partition/base/1_synth.v"
odb = "build/sfe_partition/flow/results/asap7/sfe_partition/base/6_final.odb"
gds = "build/sfe_partition/flow/results/asap7/sfe_partition/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sfe_partition_bist.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x128 = 4.0
