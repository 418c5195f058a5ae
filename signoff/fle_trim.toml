include = "signoff/fle_trim.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, delivered with matched arrivals
related_clocks = [["clk", "axi_clk"]]

[vars]
rev = "trim"

[files]
synth = "build/fle/base/1_synth.v"
odb = "build/fle/$rev/final.odb"
gds = "build/fle/$rev/final.gds"

# FROZEN
# The trim is an ECO on the base revision's final database. The east pins move west with the edge, and
# scripts/check_kept_edges.tcl checks their order, layer, y and shift.
[frozen]
start = "build/fle/base/final.odb"
keep = ["logic", "placement", "pins", "pin_order"]
except = ["fid_*", "ntf_*"]
reason = "the free-ID and notify pins stand on the east edge of the south leg, which moves west by the strip"

# GOALS
[[goal]]
figure = "die_area_um2"        # box of the trimmed L: 257 less 6% (241.58) x 195 um = 47,108 um2
min = 47000.0
max = 47200.0

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fle_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "chip resets, asserted and released through two-flop synchronizers in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives reset directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL holds the scan ports with outputs tied low"

# POWER
[power]
workload = "test=workload,seed=1"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, clocked by the launching tree"

[[allow]]
what = "constant_output"
names = ["ntf_data[20]", "ntf_data[21]", "ntf_data[22]", "ntf_data[23]", "ntf_data[26]", "ntf_data[27]", "ntf_data[28]", "ntf_data[29]", "ntf_data[30]", "ntf_data[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "reserved bits of the notify word, 0 by the specification, and the low bit of the AXI responses, which are only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["fid_data[20]", "fid_data[21]", "fid_data[22]", "fid_data[23]", "fid_data[24]", "fid_data[25]", "fid_data[26]", "fid_data[27]", "fid_data[28]", "fid_data[29]", "fid_data[30]", "fid_data[31]"]
reason = "reserved bits of the free-ID word, which the specification says the engine ignores"
