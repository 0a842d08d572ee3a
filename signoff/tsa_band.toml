include = "signoff/tsa_band.limits.toml"
design = "designs/tsa_band.json"

[files]
synth = "build/tsa_band/synth.v"
odb = "build/tsa_band/final.odb"
gds = "build/tsa_band/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
lib = "build/platform/asap7/signoff/fakeram7_128x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
lib = "build/platform/asap7/signoff/fakeram7_256x32.lib"

[[mode]]
name = "func"
sdc = ["constraints/tsa_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_band_shift.sdc"]

# port budgets of the partition, derived from the top's budgets in the plan (Partition port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "reply_valid"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "reply_data*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "reply_ready"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

# the top samples rsp_valid only two cycles after its own reads, so the partition's
# configuration port is checked on its own as well; wrap_meet drives the partition's ports through
# wrap flags that meet after an empty slot
[[extra_bench]]
top = "tsa_band_port_tb"
files = ["tests/tsa_band_port_tb.sv"]
plusargs = ["+test=config_ports", "+test=wrap_meet"]
