include = "signoff/lesath_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/lesath_sync.v"
odb = "build/final/lesath_sync.odb"
gds = "build/final/lesath_sync.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lesath_sync.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lesath_sync.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en_n = 0, test_mode_n = 0 }
ports = ["scan_si_n", "scan_so_s"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The instance ID follows the timestamp's budget, as the plan states.
[[timing.port]]
name = ["id_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Shift mode keeps the functional port budgets on its own 10 ns clocks.
[[timing.port]]
name = ["ddc_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["fft_*", "plc_*", "ncp_*"]
modes = ["shift"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["cell_*"]
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["ts_*", "id_*"]
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and test ports take the feedthrough budget of the timestamp in both modes.
[[timing.port]]
name = ["scan_*", "test_mode_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# In shift the reset pins reach the flops through the synchronizer bypass.
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 0.490]

# resets in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode selects the reset synchronizers' bypass, so scan drives both reset pins straight to the flops, timed with the timestamp's budget"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, sampled by the two-stage reset synchronizer of their own domain, which both asserts and releases the reset"

# apb request into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/u_slave/request"]
reason = "four-phase request level, held until the core's acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_regs/u_slave/request_write", "u_regs/u_slave/request_word", "u_regs/u_slave/request_data", "u_regs/u_slave/request_strobe"]
reason = "loaded only at an issue and held while the request level is up, and captured in clk when the synchronized request is taken"

# core status into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/u_file/core_acknowledge", "u_regs/u_file/core_idle", "u_regs/u_file/core_up"]
reason = "acknowledge, idle and reset-status levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs/u_file/core_read_data", "u_regs/u_file/core_error"]
reason = "loaded with the acknowledge and held until the request falls, and captured in pclk when the synchronized acknowledge is seen"

# instance id
[[crossing]]
scheme = "static"
from = ["id_n"]
reason = "tied to zero at the top instance and taken from the registered id_s of the instance above in the others, so it settles in the first clk cycles after power-up and never changes while the chip runs"

# registers the rtl check cannot pair by name
# what they feed rests on the check's random runs instead of its proof.
[[retimed]]
registers = ["u_ncp.u_layered.channel"]
reason = "synthesis maps the 48-word channel LLR array as a memory, whose 288 flops come out named channel[0][0] to channel[0][287], so the RTL's words do not pair with them by name"

[[retimed]]
registers = ["u_ncp.u_layered.iteration", "u_ncp.u_layered.select"]
reason = "the decoder's iteration count and one-hot group select keep their names in the netlist, but the rtl check pairs none of their bits with the RTL's, and every register they feed then fails its proof"

# outline
# release 2.0's die, 259.20 um by 129.60 um, joined at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 33593

# power and drop
# the window is the workload's sustained traffic, from the first cell to five
# cycles after the last. The feed points are where the chip's M8 straps, one
# for each rail every 28.08 um, cross the M7 pins of the same rail, as the
# integration notes place them. The two source lists are written by
# scripts/feed_points.tcl (make feed-points) from the final database.
[power]
mode = "func"
workload = "test=workload"
from_ns = 1018
to_ns = 57171
sources.VDD = [
  ["M7", 4.168, 7.02], ["M7", 4.168, 35.10], ["M7", 4.168, 63.18], ["M7", 4.168, 91.26], ["M7", 4.168, 119.34],
  ["M7", 14.968, 7.02], ["M7", 14.968, 35.10], ["M7", 14.968, 63.18], ["M7", 14.968, 91.26], ["M7", 14.968, 119.34],
  ["M7", 25.768, 7.02], ["M7", 25.768, 35.10], ["M7", 25.768, 63.18], ["M7", 25.768, 91.26], ["M7", 25.768, 119.34],
  ["M7", 36.568, 7.02], ["M7", 36.568, 35.10], ["M7", 36.568, 63.18], ["M7", 36.568, 91.26], ["M7", 36.568, 119.34],
  ["M7", 47.368, 7.02], ["M7", 47.368, 35.10], ["M7", 47.368, 63.18], ["M7", 47.368, 91.26], ["M7", 47.368, 119.34],
  ["M7", 58.168, 7.02], ["M7", 58.168, 35.10], ["M7", 58.168, 63.18], ["M7", 58.168, 91.26], ["M7", 58.168, 119.34],
  ["M7", 68.968, 7.02], ["M7", 68.968, 35.10], ["M7", 68.968, 63.18], ["M7", 68.968, 91.26], ["M7", 68.968, 119.34],
  ["M7", 79.768, 7.02], ["M7", 79.768, 35.10], ["M7", 79.768, 63.18], ["M7", 79.768, 91.26], ["M7", 79.768, 119.34],
  ["M7", 90.568, 7.02], ["M7", 90.568, 35.10], ["M7", 90.568, 63.18], ["M7", 90.568, 91.26], ["M7", 90.568, 119.34],
  ["M7", 101.368, 7.02], ["M7", 101.368, 35.10], ["M7", 101.368, 63.18], ["M7", 101.368, 91.26], ["M7", 101.368, 119.34],
  ["M7", 112.168, 7.02], ["M7", 112.168, 35.10], ["M7", 112.168, 63.18], ["M7", 112.168, 91.26], ["M7", 112.168, 119.34],
  ["M7", 122.968, 7.02], ["M7", 122.968, 35.10], ["M7", 122.968, 63.18], ["M7", 122.968, 91.26], ["M7", 122.968, 119.34],
  ["M7", 133.768, 7.02], ["M7", 133.768, 35.10], ["M7", 133.768, 63.18], ["M7", 133.768, 91.26], ["M7", 133.768, 119.34],
  ["M7", 144.568, 7.02], ["M7", 144.568, 35.10], ["M7", 144.568, 63.18], ["M7", 144.568, 91.26], ["M7", 144.568, 119.34],
  ["M7", 155.368, 7.02], ["M7", 155.368, 35.10], ["M7", 155.368, 63.18], ["M7", 155.368, 91.26], ["M7", 155.368, 119.34],
  ["M7", 166.168, 7.02], ["M7", 166.168, 35.10], ["M7", 166.168, 63.18], ["M7", 166.168, 91.26], ["M7", 166.168, 119.34],
  ["M7", 176.968, 7.02], ["M7", 176.968, 35.10], ["M7", 176.968, 63.18], ["M7", 176.968, 91.26], ["M7", 176.968, 119.34],
  ["M7", 187.768, 7.02], ["M7", 187.768, 35.10], ["M7", 187.768, 63.18], ["M7", 187.768, 91.26], ["M7", 187.768, 119.34],
  ["M7", 198.568, 7.02], ["M7", 198.568, 35.10], ["M7", 198.568, 63.18], ["M7", 198.568, 91.26], ["M7", 198.568, 119.34],
  ["M7", 209.368, 7.02], ["M7", 209.368, 35.10], ["M7", 209.368, 63.18], ["M7", 209.368, 91.26], ["M7", 209.368, 119.34],
  ["M7", 220.168, 7.02], ["M7", 220.168, 35.10], ["M7", 220.168, 63.18], ["M7", 220.168, 91.26], ["M7", 220.168, 119.34],
  ["M7", 230.968, 7.02], ["M7", 230.968, 35.10], ["M7", 230.968, 63.18], ["M7", 230.968, 91.26], ["M7", 230.968, 119.34],
  ["M7", 241.768, 7.02], ["M7", 241.768, 35.10], ["M7", 241.768, 63.18], ["M7", 241.768, 91.26], ["M7", 241.768, 119.34],
  ["M7", 252.568, 7.02], ["M7", 252.568, 35.10], ["M7", 252.568, 63.18], ["M7", 252.568, 91.26], ["M7", 252.568, 119.34],
]
sources.VSS = [
  ["M7", 3.080, 21.06], ["M7", 3.080, 49.14], ["M7", 3.080, 77.22], ["M7", 3.080, 105.30],
  ["M7", 13.880, 21.06], ["M7", 13.880, 49.14], ["M7", 13.880, 77.22], ["M7", 13.880, 105.30],
  ["M7", 24.680, 21.06], ["M7", 24.680, 49.14], ["M7", 24.680, 77.22], ["M7", 24.680, 105.30],
  ["M7", 35.480, 21.06], ["M7", 35.480, 49.14], ["M7", 35.480, 77.22], ["M7", 35.480, 105.30],
  ["M7", 46.280, 21.06], ["M7", 46.280, 49.14], ["M7", 46.280, 77.22], ["M7", 46.280, 105.30],
  ["M7", 57.080, 21.06], ["M7", 57.080, 49.14], ["M7", 57.080, 77.22], ["M7", 57.080, 105.30],
  ["M7", 67.880, 21.06], ["M7", 67.880, 49.14], ["M7", 67.880, 77.22], ["M7", 67.880, 105.30],
  ["M7", 78.680, 21.06], ["M7", 78.680, 49.14], ["M7", 78.680, 77.22], ["M7", 78.680, 105.30],
  ["M7", 89.480, 21.06], ["M7", 89.480, 49.14], ["M7", 89.480, 77.22], ["M7", 89.480, 105.30],
  ["M7", 100.280, 21.06], ["M7", 100.280, 49.14], ["M7", 100.280, 77.22], ["M7", 100.280, 105.30],
  ["M7", 111.080, 21.06], ["M7", 111.080, 49.14], ["M7", 111.080, 77.22], ["M7", 111.080, 105.30],
  ["M7", 121.880, 21.06], ["M7", 121.880, 49.14], ["M7", 121.880, 77.22], ["M7", 121.880, 105.30],
  ["M7", 132.680, 21.06], ["M7", 132.680, 49.14], ["M7", 132.680, 77.22], ["M7", 132.680, 105.30],
  ["M7", 143.480, 21.06], ["M7", 143.480, 49.14], ["M7", 143.480, 77.22], ["M7", 143.480, 105.30],
  ["M7", 154.280, 21.06], ["M7", 154.280, 49.14], ["M7", 154.280, 77.22], ["M7", 154.280, 105.30],
  ["M7", 165.080, 21.06], ["M7", 165.080, 49.14], ["M7", 165.080, 77.22], ["M7", 165.080, 105.30],
  ["M7", 175.880, 21.06], ["M7", 175.880, 49.14], ["M7", 175.880, 77.22], ["M7", 175.880, 105.30],
  ["M7", 186.680, 21.06], ["M7", 186.680, 49.14], ["M7", 186.680, 77.22], ["M7", 186.680, 105.30],
  ["M7", 197.480, 21.06], ["M7", 197.480, 49.14], ["M7", 197.480, 77.22], ["M7", 197.480, 105.30],
  ["M7", 208.280, 21.06], ["M7", 208.280, 49.14], ["M7", 208.280, 77.22], ["M7", 208.280, 105.30],
  ["M7", 219.080, 21.06], ["M7", 219.080, 49.14], ["M7", 219.080, 77.22], ["M7", 219.080, 105.30],
  ["M7", 229.880, 21.06], ["M7", 229.880, 49.14], ["M7", 229.880, 77.22], ["M7", 229.880, 105.30],
  ["M7", 240.680, 21.06], ["M7", 240.680, 49.14], ["M7", 240.680, 77.22], ["M7", 240.680, 105.30],
  ["M7", 251.480, 21.06], ["M7", 251.480, 49.14], ["M7", 251.480, 77.22], ["M7", 251.480, 105.30],
]

