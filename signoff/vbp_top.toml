include = ["signoff/vbp_top.limits.toml", "signoff/vbp_top.bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/vbp_top/synth.v"
odb = "build/vbp_top/final.odb"
gds = "build/vbp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbp_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "vbp_tile"
lef = "build/vbp_tile/views/vbp_tile.lef"
gds = "build/vbp_tile/final.gds"
lib = { slow = "build/vbp_tile/views/vbp_tile_SS.lib", typical = "build/vbp_tile/views/vbp_tile_TT.lib", fast = "build/vbp_tile/views/vbp_tile_FF.lib" }

# The top's scan stitching rewires the tiles' scan inputs after placement. Inside a tile each one reaches only the
# scan input of its chain's first flop, which the tile's scan_en (the top's, held at 0 here) leaves unselected.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the top's flops and the tiles' scan inputs"

[[allow]]
what = "unread_input"
names = ["sin_tlast"]
reason = "sin_tlast is taken with each beat and has no use, since the beat count ends a stream (Interface, sample stream)"

# Each chain that passes between the top's tree and a tile's tree does so through a latch that is open while the
# launching clock is low, which adds half a shift cycle of hold margin.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# clock-domain crossings: the ring write handshake and the core reset seen by the ring node
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "core_reset_n"]
modes = ["func"]
reason = "each reset, and the core reset where the ring node sees it, clears a two-stage synchronizer asynchronously and is released through it in the receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "core_reset_n"]
modes = ["shift"]
reason = "in test mode both resets and the ring node's view of the core reset bypass their synchronizers, and scan shift holds the resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_request", "u_config.write_acknowledge"]
gated_by = ["core_reset_n"]
reason = "the write request and its acknowledge each cross through a two-flop vbp_sync; the core reset clears the request synchronizer's stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_data", "u_ring.write_select"]
reason = "held from before the request rises until after the acknowledge, and taken only when the core's request synchronizer shows the request"
