# belukha_ec sign-off: what every layout of the block shares (modes, macro, scan, crossings)

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is stitched in the layout. In function the enable and test mode are low and
# the chains' ports carry nothing.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; func holds scan_en and scan_mode low"

# Crossings, in mode func
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.aligned"]
reason = "a lane's aligned flag is a level that arms the load in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "four-phase request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack"]
reason = "four-phase answer into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.g_entry*"]
reason = "elastic buffer entries, read only once written a cycle before, under a select that the synchronized aligned flags start"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_*"]
reason = "request fields held from before req rises until the answer, read after the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata*", "u_regfile.ack_err"]
reason = "answer held from before ack rises until req falls, read after the synchronized ack"

[[allow]]
what = "unread_input"
names = ["apb_prot", "scan_mode"]
reason = "APB4 protection attributes are accepted and ignored; scan_mode marks test mode for the chip's test controller, and the block needs no bypass because its reset synchronizers are on the chains"
