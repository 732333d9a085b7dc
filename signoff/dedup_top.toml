include = "signoff/dedup_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dedup_top/rtl_synth/dedup_top/1_synth.v"
odb = "build/dedup_top/6_final.odb"
gds = "build/dedup_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dedup_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "dedup_bank"
lef = "build/views/dedup_bank/dedup_bank.lef"
gds = "build/dedup_bank/6_final.gds"
lib = { slow = "build/views/dedup_bank/dedup_bank_SS.lib", typical = "build/views/dedup_bank/dedup_bank_TT.lib", fast = "build/views/dedup_bank/dedup_bank_FF.lib" }

# PORT BUDGETS
# In functional mode the scan ports are held by the chip's test controller from registers beside
# the pins, 100 ps each way. In shift mode the tester drives and samples every port within 2 ns of
# the 10 ns edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo*write_gray[*", "u_output_fifo*read_gray[*"]
reason = "Gray pointers of the output FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo*marker_parity*"]
reason = "one-bit count of the end-of-pass markers taken at the fabric port, through a two-flop synchronizer; only one marker is outstanding at a time, so no toggle is missed"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo*follow_request*"]
stages = 5
reason = "reset handshake request of the output FIFO, a level held until answered; five flops of dedup_clear_synchronizer, cleared asynchronously by the read side's reset, so that the read side copies the write pointer only after the pointer's two-flop synchronizer has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo*follow_done*", "u_output_fifo*read_reset_seen*"]
reason = "answer of the reset handshake and the read side's reset flag, levels through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo*g_word*"]
reason = "FIFO words, read only while the read pointer trails the synchronized write pointer, which the read side copies after every reset before it reads again"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around the synchronizers, and the tester holds them inactive while shifting"

# POWER
# The unit is fed from the chip's bump array of 16 um bumps, each rail on a 50 um pitch, with the
# VSS bumps staggered half a pitch from the VDD bumps. Each bump lands on an M9 strap of its rail
# (1.6 um wide, 25 um apart), given here as three points 6 um apart along the strap under the pad.
[power]
sources.VDD = [
  ["M9", 9.28, 19.0], ["M9", 9.28, 25.0], ["M9", 9.28, 31.0], ["M9", 9.28, 69.0], ["M9", 9.28, 75.0], ["M9", 9.28, 81.0],
  ["M9", 9.28, 119.0], ["M9", 9.28, 125.0], ["M9", 9.28, 131.0], ["M9", 9.28, 169.0], ["M9", 9.28, 175.0], ["M9", 9.28, 181.0],
  ["M9", 9.28, 219.0], ["M9", 9.28, 225.0], ["M9", 9.28, 231.0], ["M9", 9.28, 269.0], ["M9", 9.28, 275.0], ["M9", 9.28, 281.0],
  ["M9", 59.28, 19.0], ["M9", 59.28, 25.0], ["M9", 59.28, 31.0], ["M9", 59.28, 69.0], ["M9", 59.28, 75.0], ["M9", 59.28, 81.0],
  ["M9", 59.28, 119.0], ["M9", 59.28, 125.0], ["M9", 59.28, 131.0], ["M9", 59.28, 169.0], ["M9", 59.28, 175.0], ["M9", 59.28, 181.0],
  ["M9", 59.28, 219.0], ["M9", 59.28, 225.0], ["M9", 59.28, 231.0], ["M9", 59.28, 269.0], ["M9", 59.28, 275.0], ["M9", 59.28, 281.0],
  ["M9", 109.28, 19.0], ["M9", 109.28, 25.0], ["M9", 109.28, 31.0], ["M9", 109.28, 69.0], ["M9", 109.28, 75.0], ["M9", 109.28, 81.0],
  ["M9", 109.28, 119.0], ["M9", 109.28, 125.0], ["M9", 109.28, 131.0], ["M9", 109.28, 169.0], ["M9", 109.28, 175.0], ["M9", 109.28, 181.0],
  ["M9", 109.28, 219.0], ["M9", 109.28, 225.0], ["M9", 109.28, 231.0], ["M9", 109.28, 269.0], ["M9", 109.28, 275.0], ["M9", 109.28, 281.0],
  ["M9", 159.28, 19.0], ["M9", 159.28, 25.0], ["M9", 159.28, 31.0], ["M9", 159.28, 69.0], ["M9", 159.28, 75.0], ["M9", 159.28, 81.0],
  ["M9", 159.28, 119.0], ["M9", 159.28, 125.0], ["M9", 159.28, 131.0], ["M9", 159.28, 169.0], ["M9", 159.28, 175.0], ["M9", 159.28, 181.0],
  ["M9", 159.28, 219.0], ["M9", 159.28, 225.0], ["M9", 159.28, 231.0], ["M9", 159.28, 269.0], ["M9", 159.28, 275.0], ["M9", 159.28, 281.0],
  ["M9", 209.28, 19.0], ["M9", 209.28, 25.0], ["M9", 209.28, 31.0], ["M9", 209.28, 69.0], ["M9", 209.28, 75.0], ["M9", 209.28, 81.0],
  ["M9", 209.28, 119.0], ["M9", 209.28, 125.0], ["M9", 209.28, 131.0], ["M9", 209.28, 169.0], ["M9", 209.28, 175.0], ["M9", 209.28, 181.0],
  ["M9", 209.28, 219.0], ["M9", 209.28, 225.0], ["M9", 209.28, 231.0], ["M9", 209.28, 269.0], ["M9", 209.28, 275.0], ["M9", 209.28, 281.0],
  ["M9", 259.28, 19.0], ["M9", 259.28, 25.0], ["M9", 259.28, 31.0], ["M9", 259.28, 69.0], ["M9", 259.28, 75.0], ["M9", 259.28, 81.0],
  ["M9", 259.28, 119.0], ["M9", 259.28, 125.0], ["M9", 259.28, 131.0], ["M9", 259.28, 169.0], ["M9", 259.28, 175.0], ["M9", 259.28, 181.0],
  ["M9", 259.28, 219.0], ["M9", 259.28, 225.0], ["M9", 259.28, 231.0], ["M9", 259.28, 269.0], ["M9", 259.28, 275.0], ["M9", 259.28, 281.0],
  ["M9", 309.28, 19.0], ["M9", 309.28, 25.0], ["M9", 309.28, 31.0], ["M9", 309.28, 69.0], ["M9", 309.28, 75.0], ["M9", 309.28, 81.0],
  ["M9", 309.28, 119.0], ["M9", 309.28, 125.0], ["M9", 309.28, 131.0], ["M9", 309.28, 169.0], ["M9", 309.28, 175.0], ["M9", 309.28, 181.0],
  ["M9", 309.28, 219.0], ["M9", 309.28, 225.0], ["M9", 309.28, 231.0], ["M9", 309.28, 269.0], ["M9", 309.28, 275.0], ["M9", 309.28, 281.0],
  ["M9", 359.28, 19.0], ["M9", 359.28, 25.0], ["M9", 359.28, 31.0], ["M9", 359.28, 69.0], ["M9", 359.28, 75.0], ["M9", 359.28, 81.0],
  ["M9", 359.28, 119.0], ["M9", 359.28, 125.0], ["M9", 359.28, 131.0], ["M9", 359.28, 169.0], ["M9", 359.28, 175.0], ["M9", 359.28, 181.0],
  ["M9", 359.28, 219.0], ["M9", 359.28, 225.0], ["M9", 359.28, 231.0], ["M9", 359.28, 269.0], ["M9", 359.28, 275.0], ["M9", 359.28, 281.0],
  ["M9", 409.28, 19.0], ["M9", 409.28, 25.0], ["M9", 409.28, 31.0], ["M9", 409.28, 69.0], ["M9", 409.28, 75.0], ["M9", 409.28, 81.0],
  ["M9", 409.28, 119.0], ["M9", 409.28, 125.0], ["M9", 409.28, 131.0], ["M9", 409.28, 169.0], ["M9", 409.28, 175.0], ["M9", 409.28, 181.0],
  ["M9", 409.28, 219.0], ["M9", 409.28, 225.0], ["M9", 409.28, 231.0], ["M9", 409.28, 269.0], ["M9", 409.28, 275.0], ["M9", 409.28, 281.0],
  ["M9", 459.28, 19.0], ["M9", 459.28, 25.0], ["M9", 459.28, 31.0], ["M9", 459.28, 69.0], ["M9", 459.28, 75.0], ["M9", 459.28, 81.0],
  ["M9", 459.28, 119.0], ["M9", 459.28, 125.0], ["M9", 459.28, 131.0], ["M9", 459.28, 169.0], ["M9", 459.28, 175.0], ["M9", 459.28, 181.0],
  ["M9", 459.28, 219.0], ["M9", 459.28, 225.0], ["M9", 459.28, 231.0], ["M9", 459.28, 269.0], ["M9", 459.28, 275.0], ["M9", 459.28, 281.0],
  ["M9", 509.28, 19.0], ["M9", 509.28, 25.0], ["M9", 509.28, 31.0], ["M9", 509.28, 69.0], ["M9", 509.28, 75.0], ["M9", 509.28, 81.0],
  ["M9", 509.28, 119.0], ["M9", 509.28, 125.0], ["M9", 509.28, 131.0], ["M9", 509.28, 169.0], ["M9", 509.28, 175.0], ["M9", 509.28, 181.0],
  ["M9", 509.28, 219.0], ["M9", 509.28, 225.0], ["M9", 509.28, 231.0], ["M9", 509.28, 269.0], ["M9", 509.28, 275.0], ["M9", 509.28, 281.0],
  ["M9", 559.28, 19.0], ["M9", 559.28, 25.0], ["M9", 559.28, 31.0], ["M9", 559.28, 69.0], ["M9", 559.28, 75.0], ["M9", 559.28, 81.0],
  ["M9", 559.28, 119.0], ["M9", 559.28, 125.0], ["M9", 559.28, 131.0], ["M9", 559.28, 169.0], ["M9", 559.28, 175.0], ["M9", 559.28, 181.0],
  ["M9", 559.28, 219.0], ["M9", 559.28, 225.0], ["M9", 559.28, 231.0], ["M9", 559.28, 269.0], ["M9", 559.28, 275.0], ["M9", 559.28, 281.0],
  ["M9", 609.28, 19.0], ["M9", 609.28, 25.0], ["M9", 609.28, 31.0], ["M9", 609.28, 69.0], ["M9", 609.28, 75.0], ["M9", 609.28, 81.0],
  ["M9", 609.28, 119.0], ["M9", 609.28, 125.0], ["M9", 609.28, 131.0], ["M9", 609.28, 169.0], ["M9", 609.28, 175.0], ["M9", 609.28, 181.0],
  ["M9", 609.28, 219.0], ["M9", 609.28, 225.0], ["M9", 609.28, 231.0], ["M9", 609.28, 269.0], ["M9", 609.28, 275.0], ["M9", 609.28, 281.0],
]
sources.VSS = [
  ["M9", 31.08, 44.0], ["M9", 31.08, 50.0], ["M9", 31.08, 56.0], ["M9", 31.08, 94.0], ["M9", 31.08, 100.0], ["M9", 31.08, 106.0],
  ["M9", 31.08, 144.0], ["M9", 31.08, 150.0], ["M9", 31.08, 156.0], ["M9", 31.08, 194.0], ["M9", 31.08, 200.0], ["M9", 31.08, 206.0],
  ["M9", 31.08, 244.0], ["M9", 31.08, 250.0], ["M9", 31.08, 256.0], ["M9", 31.08, 294.0], ["M9", 31.08, 300.0], ["M9", 31.08, 306.0],
  ["M9", 81.08, 44.0], ["M9", 81.08, 50.0], ["M9", 81.08, 56.0], ["M9", 81.08, 94.0], ["M9", 81.08, 100.0], ["M9", 81.08, 106.0],
  ["M9", 81.08, 144.0], ["M9", 81.08, 150.0], ["M9", 81.08, 156.0], ["M9", 81.08, 194.0], ["M9", 81.08, 200.0], ["M9", 81.08, 206.0],
  ["M9", 81.08, 244.0], ["M9", 81.08, 250.0], ["M9", 81.08, 256.0], ["M9", 81.08, 294.0], ["M9", 81.08, 300.0], ["M9", 81.08, 306.0],
  ["M9", 131.08, 44.0], ["M9", 131.08, 50.0], ["M9", 131.08, 56.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0],
  ["M9", 131.08, 144.0], ["M9", 131.08, 150.0], ["M9", 131.08, 156.0], ["M9", 131.08, 194.0], ["M9", 131.08, 200.0], ["M9", 131.08, 206.0],
  ["M9", 131.08, 244.0], ["M9", 131.08, 250.0], ["M9", 131.08, 256.0], ["M9", 131.08, 294.0], ["M9", 131.08, 300.0], ["M9", 131.08, 306.0],
  ["M9", 181.08, 44.0], ["M9", 181.08, 50.0], ["M9", 181.08, 56.0], ["M9", 181.08, 94.0], ["M9", 181.08, 100.0], ["M9", 181.08, 106.0],
  ["M9", 181.08, 144.0], ["M9", 181.08, 150.0], ["M9", 181.08, 156.0], ["M9", 181.08, 194.0], ["M9", 181.08, 200.0], ["M9", 181.08, 206.0],
  ["M9", 181.08, 244.0], ["M9", 181.08, 250.0], ["M9", 181.08, 256.0], ["M9", 181.08, 294.0], ["M9", 181.08, 300.0], ["M9", 181.08, 306.0],
  ["M9", 231.08, 44.0], ["M9", 231.08, 50.0], ["M9", 231.08, 56.0], ["M9", 231.08, 94.0], ["M9", 231.08, 100.0], ["M9", 231.08, 106.0],
  ["M9", 231.08, 144.0], ["M9", 231.08, 150.0], ["M9", 231.08, 156.0], ["M9", 231.08, 194.0], ["M9", 231.08, 200.0], ["M9", 231.08, 206.0],
  ["M9", 231.08, 244.0], ["M9", 231.08, 250.0], ["M9", 231.08, 256.0], ["M9", 231.08, 294.0], ["M9", 231.08, 300.0], ["M9", 231.08, 306.0],
  ["M9", 281.08, 44.0], ["M9", 281.08, 50.0], ["M9", 281.08, 56.0], ["M9", 281.08, 94.0], ["M9", 281.08, 100.0], ["M9", 281.08, 106.0],
  ["M9", 281.08, 144.0], ["M9", 281.08, 150.0], ["M9", 281.08, 156.0], ["M9", 281.08, 194.0], ["M9", 281.08, 200.0], ["M9", 281.08, 206.0],
  ["M9", 281.08, 244.0], ["M9", 281.08, 250.0], ["M9", 281.08, 256.0], ["M9", 281.08, 294.0], ["M9", 281.08, 300.0], ["M9", 281.08, 306.0],
  ["M9", 331.08, 44.0], ["M9", 331.08, 50.0], ["M9", 331.08, 56.0], ["M9", 331.08, 94.0], ["M9", 331.08, 100.0], ["M9", 331.08, 106.0],
  ["M9", 331.08, 144.0], ["M9", 331.08, 150.0], ["M9", 331.08, 156.0], ["M9", 331.08, 194.0], ["M9", 331.08, 200.0], ["M9", 331.08, 206.0],
  ["M9", 331.08, 244.0], ["M9", 331.08, 250.0], ["M9", 331.08, 256.0], ["M9", 331.08, 294.0], ["M9", 331.08, 300.0], ["M9", 331.08, 306.0],
  ["M9", 381.08, 44.0], ["M9", 381.08, 50.0], ["M9", 381.08, 56.0], ["M9", 381.08, 94.0], ["M9", 381.08, 100.0], ["M9", 381.08, 106.0],
  ["M9", 381.08, 144.0], ["M9", 381.08, 150.0], ["M9", 381.08, 156.0], ["M9", 381.08, 194.0], ["M9", 381.08, 200.0], ["M9", 381.08, 206.0],
  ["M9", 381.08, 244.0], ["M9", 381.08, 250.0], ["M9", 381.08, 256.0], ["M9", 381.08, 294.0], ["M9", 381.08, 300.0], ["M9", 381.08, 306.0],
  ["M9", 431.08, 44.0], ["M9", 431.08, 50.0], ["M9", 431.08, 56.0], ["M9", 431.08, 94.0], ["M9", 431.08, 100.0], ["M9", 431.08, 106.0],
  ["M9", 431.08, 144.0], ["M9", 431.08, 150.0], ["M9", 431.08, 156.0], ["M9", 431.08, 194.0], ["M9", 431.08, 200.0], ["M9", 431.08, 206.0],
  ["M9", 431.08, 244.0], ["M9", 431.08, 250.0], ["M9", 431.08, 256.0], ["M9", 431.08, 294.0], ["M9", 431.08, 300.0], ["M9", 431.08, 306.0],
  ["M9", 481.08, 44.0], ["M9", 481.08, 50.0], ["M9", 481.08, 56.0], ["M9", 481.08, 94.0], ["M9", 481.08, 100.0], ["M9", 481.08, 106.0],
  ["M9", 481.08, 144.0], ["M9", 481.08, 150.0], ["M9", 481.08, 156.0], ["M9", 481.08, 194.0], ["M9", 481.08, 200.0], ["M9", 481.08, 206.0],
  ["M9", 481.08, 244.0], ["M9", 481.08, 250.0], ["M9", 481.08, 256.0], ["M9", 481.08, 294.0], ["M9", 481.08, 300.0], ["M9", 481.08, 306.0],
  ["M9", 531.08, 44.0], ["M9", 531.08, 50.0], ["M9", 531.08, 56.0], ["M9", 531.08, 94.0], ["M9", 531.08, 100.0], ["M9", 531.08, 106.0],
  ["M9", 531.08, 144.0], ["M9", 531.08, 150.0], ["M9", 531.08, 156.0], ["M9", 531.08, 194.0], ["M9", 531.08, 200.0], ["M9", 531.08, 206.0],
  ["M9", 531.08, 244.0], ["M9", 531.08, 250.0], ["M9", 531.08, 256.0], ["M9", 531.08, 294.0], ["M9", 531.08, 300.0], ["M9", 531.08, 306.0],
  ["M9", 581.08, 44.0], ["M9", 581.08, 50.0], ["M9", 581.08, 56.0], ["M9", 581.08, 94.0], ["M9", 581.08, 100.0], ["M9", 581.08, 106.0],
  ["M9", 581.08, 144.0], ["M9", 581.08, 150.0], ["M9", 581.08, 156.0], ["M9", 581.08, 194.0], ["M9", 581.08, 200.0], ["M9", 581.08, 206.0],
  ["M9", 581.08, 244.0], ["M9", 581.08, 250.0], ["M9", 581.08, 256.0], ["M9", 581.08, 294.0], ["M9", 581.08, 300.0], ["M9", 581.08, 306.0],
  ["M9", 631.08, 44.0], ["M9", 631.08, 50.0], ["M9", 631.08, 56.0], ["M9", 631.08, 94.0], ["M9", 631.08, 100.0], ["M9", 631.08, 106.0],
  ["M9", 631.08, 144.0], ["M9", 631.08, 150.0], ["M9", 631.08, 156.0], ["M9", 631.08, 194.0], ["M9", 631.08, 200.0], ["M9", 631.08, 206.0],
  ["M9", 631.08, 244.0], ["M9", 631.08, 250.0], ["M9", 631.08, 256.0], ["M9", 631.08, 294.0], ["M9", 631.08, 300.0], ["M9", 631.08, 306.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"

# BENCH
# design.json holds the bench's limit of twelve runs, so these runs of the same bench stand here,
# where coverage and mutants run them.
[[extra_bench]]
top = "dedup_tb"
files = ["tb/dedup_tb.sv"]
plusargs = [
  "+test=drain_beside +seed=13",
  "+test=marker_reset +seed=14",
  "+test=fifo_reset_test_mode +seed=15",
  "+test=fifo_reset_slow_core +seed=16 +period_ns=4.321",
  "+test=fifo_reset_slow_core +seed=17 +part=b +period_ns=4.321",
  "+test=fifo_reset_slow_core +seed=18 +part=c +period_ns=4.321",
]

# COVERAGE
[[coverage.exclude]]
module = "dedup_scan_engine"
text = ["default: begin"]
reason = "the state register takes only the six codes of scan_state_t, so no input reaches the default arm"

[[coverage.exclude]]
module = "dedup_spill_control"
text = ["default: begin"]
reason = "the state register takes only the six codes of state_t, so no input reaches the default arm"
