include = "signoff/dedup_bank.limits.toml"
design = "designs/dedup_bank.json"

[files]
synth = "build/dedup_bank/1_synth.v"
odb = "build/dedup_bank/6_final.odb"
gds = "build/dedup_bank/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dedup_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_bank_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# PORT BUDGETS
# The top's side of each pin, as the bank's constraints derive it from the placed top: no input
# minimum above 45 ps and no maximum under 500 ps.
[[timing.port]]
name = "clk_core"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
input_ns = [0.045, 0.500]
output_ns = [0.0, 0.500]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chain after synthesis"

# BENCH
# The bank is tested where it stands in the top. The top's bench has two runs beyond the twelve
# that its design files can hold, and they run here as well.
[[extra_bench]]
top = "dedup_tb"
files = [
  "rtl/dedup_synchronizer.sv",
  "rtl/dedup_clear_synchronizer.sv",
  "rtl/dedup_reset_synchronizer.sv",
  "rtl/dedup_ingress.sv",
  "rtl/dedup_hash.sv",
  "rtl/dedup_crossbar.sv",
  "rtl/dedup_spill_control.sv",
  "rtl/dedup_merge.sv",
  "rtl/dedup_output_fifo.sv",
  "rtl/dedup_top.sv",
  "tb/dedup_tb.sv",
]
plusargs = ["+test=drain_beside +seed=13", "+test=marker_reset +seed=14"]

# COVERAGE
[[coverage.exclude]]
module = "dedup_scan_engine"
text = ["default: begin"]
reason = "the state register takes only the six codes of scan_state_t, so no input reaches the default arm"
