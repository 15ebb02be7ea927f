# Sign-off settings that both speed grades, the release and a metal fix share
# axi_clk is divided from clk's root outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and the interface ignores the protection type"

# Resets and the handshake's own reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.stages"]
modes = ["func"]
reason = "bridge reset, asserted asynchronously and released through the two-flop reset synchronizer on axi_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n", "rst_n"]
to = ["u_handshake_sync.meta"]
modes = ["func"]
reason = "the AND of both resets is sampled by a two-flop synchronizer on axi_clk; its output clears the toggle handshake synchronously on both sides"
