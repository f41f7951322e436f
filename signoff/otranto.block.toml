# The block's sign-off configuration shared by signoff/otranto.toml (the block's layout) and
# signoff/otranto_extra.toml (the kit's extra DRC rules alone). Each of them names its own design
# description, netlist and layout, since an included file cannot be overridden.
include = "signoff/otranto.limits.toml"
patience = 3

# the sign-off command fits runs of about 150,000 cells at 130 nm on this machine, so the netlist is
# held to 0.75 of the locked cell ceiling
[limits]
size_ratio = 0.75

[[mode]]
name = "func"
sdc = ["constraints/otranto_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otranto_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flip-flop synchronizer in its own clock; in the other clock it clears only the first stage of a two-flip-flop synchronizer, whose clean output clears that side of the crossing synchronously, so both assertion and release are synchronized in the receiving clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive the flip-flops directly, so that shifting zeros through a synchronizer cannot clear its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request", "u_ring.u_crossing.acknowledge"]
reason = "the request and acknowledge toggles of the two-phase handshake between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_queue.slot*", "u_ring.u_crossing.read_value*"]
reason = "the queue head and the read value are held stable while their toggle is pending, and are taken under the synchronized toggle"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "time_count*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# the scan ports have half a period of clk in func, and the shift clock's 40 ns period in shift
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.921]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.921]
