include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 4

# The ECO changes no function, so equivalence is proved against the frozen design's synthesized netlist.
[files]
synth = "build/tsu/synth/tsu.v"
odb = "build/tsu_eco/final/tsu.odb"
gds = "build/tsu_eco/final/tsu.gds"

# FROZEN DESIGN
# Only sizes and buffers may change. Added cells are not start cells, but resized cells that legalization moves and
# buffers that repair removes count against placement: eco/eco.tcl lists them, and make eco-signoff-run writes that
# list below before the sign-off run. The clock tree is not kept as built: the ECO drives the far pins of clock leaf
# nets that miss the clock slew limit through new buffers (flow/clock_leaf_split.tcl), as route repair does.
[frozen]
start = "build/tsu/final/tsu.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement", "ports"]

# UPDATED KIT
# Every corner is extracted with the kit update's rules.
# except and reason: written by eco/frozen_except.py from the ECO run; do not edit by hand.

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis by our own placement script"

# CROSSINGS
# The APB slave carries each access into clk by a four-phase request and acknowledge, each through a two-flop
# synchronizer; the held address, write data and read data stay stable while the handshake crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase APB handshake: the pclk request and the clk acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_regs.u_core_state_sync.stage1"]
reason = "core reset state seen from pclk: the synchronized core reset is a level held at least 32 clk cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two-flop synchronizers in clk and, for the APB view, in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_word", "u_regs.hold_write", "u_regs.hold_write_data"]
reason = "APB address, direction and write data held in pclk from the request until the acknowledge returns; clk samples them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "read data held in clk from the acknowledge until the request falls; pclk samples it only after the synchronized acknowledge rises"

# POWER
# Feed points model the chip's bump array: each rail's bumps 50 um apart, VSS offset from VDD by 25 um in x, each on a
# 16 um pad that joins its rail's M9 straps at four points apiece (scripts/feed_points.tcl writes these two lines).
[power]
sources.VDD = [["M9", 48.080, 20.385], ["M9", 48.080, 24.385], ["M9", 48.080, 28.385], ["M9", 48.080, 32.385], ["M9", 42.080, 20.385], ["M9", 42.080, 24.385], ["M9", 42.080, 28.385], ["M9", 42.080, 32.385], ["M9", 36.080, 20.385], ["M9", 36.080, 24.385], ["M9", 36.080, 28.385], ["M9", 36.080, 32.385], ["M9", 48.080, 70.385], ["M9", 48.080, 74.385], ["M9", 48.080, 78.385], ["M9", 48.080, 82.385], ["M9", 42.080, 70.385], ["M9", 42.080, 74.385], ["M9", 42.080, 78.385], ["M9", 42.080, 82.385], ["M9", 36.080, 70.385], ["M9", 36.080, 74.385], ["M9", 36.080, 78.385], ["M9", 36.080, 82.385], ["M9", 48.080, 120.385], ["M9", 48.080, 124.385], ["M9", 48.080, 128.385], ["M9", 48.080, 132.385], ["M9", 42.080, 120.385], ["M9", 42.080, 124.385], ["M9", 42.080, 128.385], ["M9", 42.080, 132.385], ["M9", 36.080, 120.385], ["M9", 36.080, 124.385], ["M9", 36.080, 128.385], ["M9", 36.080, 132.385], ["M9", 48.080, 170.385], ["M9", 48.080, 174.385], ["M9", 48.080, 178.385], ["M9", 48.080, 182.385], ["M9", 42.080, 170.385], ["M9", 42.080, 174.385], ["M9", 42.080, 178.385], ["M9", 42.080, 182.385], ["M9", 36.080, 170.385], ["M9", 36.080, 174.385], ["M9", 36.080, 178.385], ["M9", 36.080, 182.385], ["M9", 96.080, 20.385], ["M9", 96.080, 24.385], ["M9", 96.080, 28.385], ["M9", 96.080, 32.385], ["M9", 90.080, 20.385], ["M9", 90.080, 24.385], ["M9", 90.080, 28.385], ["M9", 90.080, 32.385], ["M9", 84.080, 20.385], ["M9", 84.080, 24.385], ["M9", 84.080, 28.385], ["M9", 84.080, 32.385], ["M9", 96.080, 70.385], ["M9", 96.080, 74.385], ["M9", 96.080, 78.385], ["M9", 96.080, 82.385], ["M9", 90.080, 70.385], ["M9", 90.080, 74.385], ["M9", 90.080, 78.385], ["M9", 90.080, 82.385], ["M9", 84.080, 70.385], ["M9", 84.080, 74.385], ["M9", 84.080, 78.385], ["M9", 84.080, 82.385], ["M9", 96.080, 120.385], ["M9", 96.080, 124.385], ["M9", 96.080, 128.385], ["M9", 96.080, 132.385], ["M9", 90.080, 120.385], ["M9", 90.080, 124.385], ["M9", 90.080, 128.385], ["M9", 90.080, 132.385], ["M9", 84.080, 120.385], ["M9", 84.080, 124.385], ["M9", 84.080, 128.385], ["M9", 84.080, 132.385], ["M9", 96.080, 170.385], ["M9", 96.080, 174.385], ["M9", 96.080, 178.385], ["M9", 96.080, 182.385], ["M9", 90.080, 170.385], ["M9", 90.080, 174.385], ["M9", 90.080, 178.385], ["M9", 90.080, 182.385], ["M9", 84.080, 170.385], ["M9", 84.080, 174.385], ["M9", 84.080, 178.385], ["M9", 84.080, 182.385], ["M9", 144.080, 20.385], ["M9", 144.080, 24.385], ["M9", 144.080, 28.385], ["M9", 144.080, 32.385], ["M9", 138.080, 20.385], ["M9", 138.080, 24.385], ["M9", 138.080, 28.385], ["M9", 138.080, 32.385], ["M9", 144.080, 70.385], ["M9", 144.080, 74.385], ["M9", 144.080, 78.385], ["M9", 144.080, 82.385], ["M9", 138.080, 70.385], ["M9", 138.080, 74.385], ["M9", 138.080, 78.385], ["M9", 138.080, 82.385], ["M9", 144.080, 120.385], ["M9", 144.080, 124.385], ["M9", 144.080, 128.385], ["M9", 144.080, 132.385], ["M9", 138.080, 120.385], ["M9", 138.080, 124.385], ["M9", 138.080, 128.385], ["M9", 138.080, 132.385], ["M9", 144.080, 170.385], ["M9", 144.080, 174.385], ["M9", 144.080, 178.385], ["M9", 144.080, 182.385], ["M9", 138.080, 170.385], ["M9", 138.080, 174.385], ["M9", 138.080, 178.385], ["M9", 138.080, 182.385], ["M9", 198.080, 20.385], ["M9", 198.080, 24.385], ["M9", 198.080, 28.385], ["M9", 198.080, 32.385], ["M9", 192.080, 20.385], ["M9", 192.080, 24.385], ["M9", 192.080, 28.385], ["M9", 192.080, 32.385], ["M9", 186.080, 20.385], ["M9", 186.080, 24.385], ["M9", 186.080, 28.385], ["M9", 186.080, 32.385], ["M9", 198.080, 70.385], ["M9", 198.080, 74.385], ["M9", 198.080, 78.385], ["M9", 198.080, 82.385], ["M9", 192.080, 70.385], ["M9", 192.080, 74.385], ["M9", 192.080, 78.385], ["M9", 192.080, 82.385], ["M9", 186.080, 70.385], ["M9", 186.080, 74.385], ["M9", 186.080, 78.385], ["M9", 186.080, 82.385], ["M9", 198.080, 120.385], ["M9", 198.080, 124.385], ["M9", 198.080, 128.385], ["M9", 198.080, 132.385], ["M9", 192.080, 120.385], ["M9", 192.080, 124.385], ["M9", 192.080, 128.385], ["M9", 192.080, 132.385], ["M9", 186.080, 120.385], ["M9", 186.080, 124.385], ["M9", 186.080, 128.385], ["M9", 186.080, 132.385], ["M9", 198.080, 170.385], ["M9", 198.080, 174.385], ["M9", 198.080, 178.385], ["M9", 198.080, 182.385], ["M9", 192.080, 170.385], ["M9", 192.080, 174.385], ["M9", 192.080, 178.385], ["M9", 192.080, 182.385], ["M9", 186.080, 170.385], ["M9", 186.080, 174.385], ["M9", 186.080, 178.385], ["M9", 186.080, 182.385], ["M9", 246.080, 20.385], ["M9", 246.080, 24.385], ["M9", 246.080, 28.385], ["M9", 246.080, 32.385], ["M9", 240.080, 20.385], ["M9", 240.080, 24.385], ["M9", 240.080, 28.385], ["M9", 240.080, 32.385], ["M9", 234.080, 20.385], ["M9", 234.080, 24.385], ["M9", 234.080, 28.385], ["M9", 234.080, 32.385], ["M9", 246.080, 70.385], ["M9", 246.080, 74.385], ["M9", 246.080, 78.385], ["M9", 246.080, 82.385], ["M9", 240.080, 70.385], ["M9", 240.080, 74.385], ["M9", 240.080, 78.385], ["M9", 240.080, 82.385], ["M9", 234.080, 70.385], ["M9", 234.080, 74.385], ["M9", 234.080, 78.385], ["M9", 234.080, 82.385], ["M9", 246.080, 120.385], ["M9", 246.080, 124.385], ["M9", 246.080, 128.385], ["M9", 246.080, 132.385], ["M9", 240.080, 120.385], ["M9", 240.080, 124.385], ["M9", 240.080, 128.385], ["M9", 240.080, 132.385], ["M9", 234.080, 120.385], ["M9", 234.080, 124.385], ["M9", 234.080, 128.385], ["M9", 234.080, 132.385], ["M9", 246.080, 170.385], ["M9", 246.080, 174.385], ["M9", 246.080, 178.385], ["M9", 246.080, 182.385], ["M9", 240.080, 170.385], ["M9", 240.080, 174.385], ["M9", 240.080, 178.385], ["M9", 240.080, 182.385], ["M9", 234.080, 170.385], ["M9", 234.080, 174.385], ["M9", 234.080, 178.385], ["M9", 234.080, 182.385]]
sources.VSS = [["M9", 21.080, 20.385], ["M9", 21.080, 24.385], ["M9", 21.080, 28.385], ["M9", 21.080, 32.385], ["M9", 15.080, 20.385], ["M9", 15.080, 24.385], ["M9", 15.080, 28.385], ["M9", 15.080, 32.385], ["M9", 9.080, 20.385], ["M9", 9.080, 24.385], ["M9", 9.080, 28.385], ["M9", 9.080, 32.385], ["M9", 21.080, 70.385], ["M9", 21.080, 74.385], ["M9", 21.080, 78.385], ["M9", 21.080, 82.385], ["M9", 15.080, 70.385], ["M9", 15.080, 74.385], ["M9", 15.080, 78.385], ["M9", 15.080, 82.385], ["M9", 9.080, 70.385], ["M9", 9.080, 74.385], ["M9", 9.080, 78.385], ["M9", 9.080, 82.385], ["M9", 21.080, 120.385], ["M9", 21.080, 124.385], ["M9", 21.080, 128.385], ["M9", 21.080, 132.385], ["M9", 15.080, 120.385], ["M9", 15.080, 124.385], ["M9", 15.080, 128.385], ["M9", 15.080, 132.385], ["M9", 9.080, 120.385], ["M9", 9.080, 124.385], ["M9", 9.080, 128.385], ["M9", 9.080, 132.385], ["M9", 21.080, 170.385], ["M9", 21.080, 174.385], ["M9", 21.080, 178.385], ["M9", 21.080, 182.385], ["M9", 15.080, 170.385], ["M9", 15.080, 174.385], ["M9", 15.080, 178.385], ["M9", 15.080, 182.385], ["M9", 9.080, 170.385], ["M9", 9.080, 174.385], ["M9", 9.080, 178.385], ["M9", 9.080, 182.385], ["M9", 69.080, 20.385], ["M9", 69.080, 24.385], ["M9", 69.080, 28.385], ["M9", 69.080, 32.385], ["M9", 63.080, 20.385], ["M9", 63.080, 24.385], ["M9", 63.080, 28.385], ["M9", 63.080, 32.385], ["M9", 69.080, 70.385], ["M9", 69.080, 74.385], ["M9", 69.080, 78.385], ["M9", 69.080, 82.385], ["M9", 63.080, 70.385], ["M9", 63.080, 74.385], ["M9", 63.080, 78.385], ["M9", 63.080, 82.385], ["M9", 69.080, 120.385], ["M9", 69.080, 124.385], ["M9", 69.080, 128.385], ["M9", 69.080, 132.385], ["M9", 63.080, 120.385], ["M9", 63.080, 124.385], ["M9", 63.080, 128.385], ["M9", 63.080, 132.385], ["M9", 69.080, 170.385], ["M9", 69.080, 174.385], ["M9", 69.080, 178.385], ["M9", 69.080, 182.385], ["M9", 63.080, 170.385], ["M9", 63.080, 174.385], ["M9", 63.080, 178.385], ["M9", 63.080, 182.385], ["M9", 123.080, 20.385], ["M9", 123.080, 24.385], ["M9", 123.080, 28.385], ["M9", 123.080, 32.385], ["M9", 117.080, 20.385], ["M9", 117.080, 24.385], ["M9", 117.080, 28.385], ["M9", 117.080, 32.385], ["M9", 111.080, 20.385], ["M9", 111.080, 24.385], ["M9", 111.080, 28.385], ["M9", 111.080, 32.385], ["M9", 123.080, 70.385], ["M9", 123.080, 74.385], ["M9", 123.080, 78.385], ["M9", 123.080, 82.385], ["M9", 117.080, 70.385], ["M9", 117.080, 74.385], ["M9", 117.080, 78.385], ["M9", 117.080, 82.385], ["M9", 111.080, 70.385], ["M9", 111.080, 74.385], ["M9", 111.080, 78.385], ["M9", 111.080, 82.385], ["M9", 123.080, 120.385], ["M9", 123.080, 124.385], ["M9", 123.080, 128.385], ["M9", 123.080, 132.385], ["M9", 117.080, 120.385], ["M9", 117.080, 124.385], ["M9", 117.080, 128.385], ["M9", 117.080, 132.385], ["M9", 111.080, 120.385], ["M9", 111.080, 124.385], ["M9", 111.080, 128.385], ["M9", 111.080, 132.385], ["M9", 123.080, 170.385], ["M9", 123.080, 174.385], ["M9", 123.080, 178.385], ["M9", 123.080, 182.385], ["M9", 117.080, 170.385], ["M9", 117.080, 174.385], ["M9", 117.080, 178.385], ["M9", 117.080, 182.385], ["M9", 111.080, 170.385], ["M9", 111.080, 174.385], ["M9", 111.080, 178.385], ["M9", 111.080, 182.385], ["M9", 171.080, 20.385], ["M9", 171.080, 24.385], ["M9", 171.080, 28.385], ["M9", 171.080, 32.385], ["M9", 165.080, 20.385], ["M9", 165.080, 24.385], ["M9", 165.080, 28.385], ["M9", 165.080, 32.385], ["M9", 159.080, 20.385], ["M9", 159.080, 24.385], ["M9", 159.080, 28.385], ["M9", 159.080, 32.385], ["M9", 171.080, 70.385], ["M9", 171.080, 74.385], ["M9", 171.080, 78.385], ["M9", 171.080, 82.385], ["M9", 165.080, 70.385], ["M9", 165.080, 74.385], ["M9", 165.080, 78.385], ["M9", 165.080, 82.385], ["M9", 159.080, 70.385], ["M9", 159.080, 74.385], ["M9", 159.080, 78.385], ["M9", 159.080, 82.385], ["M9", 171.080, 120.385], ["M9", 171.080, 124.385], ["M9", 171.080, 128.385], ["M9", 171.080, 132.385], ["M9", 165.080, 120.385], ["M9", 165.080, 124.385], ["M9", 165.080, 128.385], ["M9", 165.080, 132.385], ["M9", 159.080, 120.385], ["M9", 159.080, 124.385], ["M9", 159.080, 128.385], ["M9", 159.080, 132.385], ["M9", 171.080, 170.385], ["M9", 171.080, 174.385], ["M9", 171.080, 178.385], ["M9", 171.080, 182.385], ["M9", 165.080, 170.385], ["M9", 165.080, 174.385], ["M9", 165.080, 178.385], ["M9", 165.080, 182.385], ["M9", 159.080, 170.385], ["M9", 159.080, 174.385], ["M9", 159.080, 178.385], ["M9", 159.080, 182.385], ["M9", 219.080, 20.385], ["M9", 219.080, 24.385], ["M9", 219.080, 28.385], ["M9", 219.080, 32.385], ["M9", 213.080, 20.385], ["M9", 213.080, 24.385], ["M9", 213.080, 28.385], ["M9", 213.080, 32.385], ["M9", 219.080, 70.385], ["M9", 219.080, 74.385], ["M9", 219.080, 78.385], ["M9", 219.080, 82.385], ["M9", 213.080, 70.385], ["M9", 213.080, 74.385], ["M9", 213.080, 78.385], ["M9", 213.080, 82.385], ["M9", 219.080, 120.385], ["M9", 219.080, 124.385], ["M9", 219.080, 128.385], ["M9", 219.080, 132.385], ["M9", 213.080, 120.385], ["M9", 213.080, 124.385], ["M9", 213.080, 128.385], ["M9", 213.080, 132.385], ["M9", 219.080, 170.385], ["M9", 219.080, 174.385], ["M9", 219.080, 178.385], ["M9", 219.080, 182.385], ["M9", 213.080, 170.385], ["M9", 213.080, 174.385], ["M9", 213.080, 178.385], ["M9", 213.080, 182.385], ["M9", 273.080, 20.385], ["M9", 273.080, 24.385], ["M9", 273.080, 28.385], ["M9", 273.080, 32.385], ["M9", 267.080, 20.385], ["M9", 267.080, 24.385], ["M9", 267.080, 28.385], ["M9", 267.080, 32.385], ["M9", 261.080, 20.385], ["M9", 261.080, 24.385], ["M9", 261.080, 28.385], ["M9", 261.080, 32.385], ["M9", 273.080, 70.385], ["M9", 273.080, 74.385], ["M9", 273.080, 78.385], ["M9", 273.080, 82.385], ["M9", 267.080, 70.385], ["M9", 267.080, 74.385], ["M9", 267.080, 78.385], ["M9", 267.080, 82.385], ["M9", 261.080, 70.385], ["M9", 261.080, 74.385], ["M9", 261.080, 78.385], ["M9", 261.080, 82.385], ["M9", 273.080, 120.385], ["M9", 273.080, 124.385], ["M9", 273.080, 128.385], ["M9", 273.080, 132.385], ["M9", 267.080, 120.385], ["M9", 267.080, 124.385], ["M9", 267.080, 128.385], ["M9", 267.080, 132.385], ["M9", 261.080, 120.385], ["M9", 261.080, 124.385], ["M9", 261.080, 128.385], ["M9", 261.080, 132.385], ["M9", 273.080, 170.385], ["M9", 273.080, 174.385], ["M9", 273.080, 178.385], ["M9", 273.080, 182.385], ["M9", 267.080, 170.385], ["M9", 267.080, 174.385], ["M9", 267.080, 178.385], ["M9", 267.080, 182.385], ["M9", 261.080, 170.385], ["M9", 261.080, 174.385], ["M9", 261.080, 178.385], ["M9", 261.080, 182.385]]

# OUTLINE
# Fixed at RTL freeze, 282.906 x 202.770 um; the bounds allow for rounding only.
[[goal]]
figure = "die_width_um"
min = 282.90
max = 282.91

[[goal]]
figure = "die_height_um"
min = 202.76
max = 202.78

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
  "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awlen", "axi_awsize",
  "axi_awburst", "axi_awid[3]", "axi_wstrb"]
reason = "a spill is one 64-beat INCR burst of 32-byte beats with every strobe set, to a 2 KB-aligned run, and AWID is a lane index below 8"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arid[3]"]
reason = "a refetch is one 8-beat INCR burst of 32-byte beats, so it starts on a 256-byte boundary, and ARID is a lane index below 8"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, and the widest register, SPILL_BASE, holds 29 bits"

# CHANGED-INSTANCE SHARE
# Cells added, removed and resized over the frozen design's placed standard cells, which are the ECO's less those added
# and plus those removed.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.08
