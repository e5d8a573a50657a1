include = "signoff/wue.limits.toml"
design = "design.json"

# A fix in metal alone on the handed-off block: one spare buffer joins the
# net of the worst hold endpoint at the fast corner (make spare-trial). It
# is not released.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/wue/base/1_2_yosys.v"
odb = "$flow/results/asap7/wue/spare_trial/6_final.odb"
gds = "$flow/results/asap7/wue/spare_trial/6_final.gds"

[frozen]
start = "$flow/results/asap7/wue/recovered/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the fix reconnects a spare buffer that the base layers already hold and routes its nets on M2 to M4, so cells, fill, pins and the layers from V4 up stay as released"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_models.sv"]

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
reason = "scan flops are swapped in after synthesis, and the chains are stitched by placement and again in clock-tree order once the tree is built"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer in both clock domains, and in shift the pins are timed inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.status_toggle", "u_register_file.request", "u_register_file.status_ack"]
reason = "four-phase request and status toggle handshakes between clk_cfg and clk_core, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.request_mode", "u_register_file.request_seed", "u_register_file.request_step", "u_register_file.request_beta", "u_register_file.request_lr"]
reason = "operands and mode held stable by clk_cfg while request is 1 (writes are refused while busy), captured by clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mode_control.status_mode", "u_mode_control.status_next_row", "u_mode_control.status_request_ack"]
reason = "status word held by clk_core from its toggle until the acknowledge returns, captured by clk_cfg only on the synchronized toggle"
