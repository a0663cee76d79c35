include = "signoff/mondulkiri_sbd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en and scan_mode are held low in mission mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "aclk_rst_n", "u_csr.capture_reset"]
modes = ["func_a", "func_b"]
reason = "asynchronous reset pins, and the capture reset bit that is gated into the capture units' reset, each asserted at once and released through sbd_reset_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "aclk_rst_n"]
modes = ["scan_shift"]
reason = "in shift the reset pins still reach only the reset synchronizers, which stay out of every chain, and no scan flip-flop has a reset pin, so shifting does not depend on the reset level"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*.handover_toggle", "u_capture*.ack_toggle"]
reason = "hand-over toggle of each capture unit and its acknowledgement toggle, each through a two-stage sbd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*.release_gray"]
reason = "Gray-coded count of each capture unit's fields read to their end, stepping one bit at most each core cycle, through a three-bit two-stage sbd_sync; its bits are bound to 600 ps, inside one core_clk period, to the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture*.u_reset_sync.release_q[1]"]
reason = "state of each capture unit's sample-side reset, a level that its core side sees through a two-stage sbd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.pause_request", "u_wedge_count.paused"]
reason = "pause request and acknowledgement of a zone change, levels that each pass a two-stage sbd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.select_applied"]
reason = "filtered select of the sample clock switch, synchronized separately in afe_a and in afe_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.enable_a", "u_switch.enable_b"]
reason = "enable flip-flops of the switch, synchronized into the other source clock for the cross-coupling and into core_clk for the done status"

[[crossing]]
scheme = "qualified"
from = ["u_capture*.field_burst", "u_capture*.field_wedge", "u_capture*.field_beats", "u_capture*.field_drops"]
reason = "hand-over record, held from the toggle until the acknowledgement returns, and taken only when the synchronized toggle differs from the acknowledgement"

[[crossing]]
scheme = "qualified"
from = ["u_csr.quiet_applied"]
reason = "applied GAP.quiet, loaded only while the wedge counter acknowledges a pause and copied in the sample domain when the synchronized pause request falls"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "accesses are 32 bits wide, so address bits 1:0 are ignored, and the protection type is accepted and ignored, as the interface specifies"

# timing abstracts per mode and corner, written by make handoff from the final database
[[rebuilt]]
committed = "views/mondulkiri_sbd_*.lib"
built = "build/handoff/mondulkiri_sbd_*.lib"
