include = "signoff/wue.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wue/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wue/base/6_final.odb"
gds = "build/flow/results/asap7/wue/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/wue.sdc"]
vars = { WUE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wue.sdc"]
vars = { WUE_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer in both clock domains, and in shift the pins are timed inputs"
