# Tile sign-off, revision 1
include = "signoff/tia_tile.limits.toml"
design = "designs/tia_tile_rev1.json"

# The tile is large, so every tool gets four times its usual time
patience = 4

# The routed tile after the revision 1 ECO, and the patched RTL synthesized for
# the equivalence check
[files]
synth = "build/flow/tia_tile/results/ihp-sg13g2/tia_tile/rev1/1_2_yosys.v"
odb = "build/flow/tia_tile/results/ihp-sg13g2/tia_tile/rev1/6_final.odb"
gds = "build/flow/tia_tile/results/ihp-sg13g2/tia_tile/rev1/6_final.gds"

# The ECO starts from the rebuilt 1.0 tile after its setup ECO, and keeps its
# ports, pins, outline, placement and clock tree. The flag flop is a new sink
# of the core clock tree.
[frozen]
start = "build/flow/tia_tile/results/ihp-sg13g2/tia_tile/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["*restarted*"]
reason = "the restarted flag flop is the one register the change adds, on a leaf net of the core clock tree"

# Size of the change, set before the ECO ran: 17 logic cells and the flag flop,
# with room for hold buffers and antenna diodes on the new nets
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 4

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened partition, placed four times
[[macro]]
name = "tia_channel"
lef = "build/views/tia_channel/tia_channel.lef"
gds = "build/views/tia_channel/tia_channel.gds"
lib = { slow = "build/views/tia_channel/tia_channel_slow.lib", typical = "build/views/tia_channel/tia_channel_typ.lib", fast = "build/views/tia_channel/tia_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tia_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_tile.sdc"]

# Ports that the specification leaves without a budget (scan, test controls, and every port
# in shift mode), timed on core_clk with the partition's share of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan is stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

# Clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done_level", "u_reg_port.request_level"]
reason = "request and done levels of the register port's handshake, two flops each way"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted at once and released through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
modes = ["func"]
reason = "register port reset, asserted at once and released through two cfg_clk stages"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_we", "u_reg_port.port_wdata", "u_reg_port.port_addr"]
to = ["u_reg_port.access_we", "u_reg_port.access_wdata", "u_reg_port.access_addr"]
reason = "request held on cfg_clk and taken on core_clk when the synchronized request level starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_tile_csr.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held on core_clk and taken on cfg_clk when the synchronized done level ends the access"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan inputs carry no data in functional mode, where scan_en holds every chain in capture"

[[crossing]]
scheme = "other"
from = ["fwd_rst_n*"]
to = ["u_channel*.fwd_rst_n"]
reason = "each partition synchronizes its lane reset in two fwd_clk stages, judged at the partition's own level"
