# Glendive combiner macro on IHP SG13G2, release 1.2: the frame count ECO on release 1.1's layout, shared by the main and
# idle-power configurations
design = "designs/ihp_eco.json"

# The layout may be pointed at an earlier database while working (-D layout=build/ihp_eco/place.odb)
[vars]
layout = "build/ihp_eco/final.odb"

[files]
synth = "build/ihp_eco/synth.v"
odb = "$layout"
gds = "build/ihp_eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/glendive_func.sdc"]
vars = { KIT = "ihp" }

[[mode]]
name = "shift"
sdc = ["constraints/glendive_shift.sdc"]
vars = { KIT = "ihp" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] only tells SEQ from NONSEQ, and the slave treats both alike"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/request*"]
reason = "bridge request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/acknowledge*"]
reason = "bridge acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/compute_ready*"]
reason = "compute domain out of reset, a level"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bridge/u_fabric_reset_sync/*"]
reason = "fabric reset, a level that the compute side of the bridge follows"

[[crossing]]
scheme = "qualified"
from = ["u_bridge/hold_*"]
reason = "access held in hclk while the request is high, copied in clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge/resp_rdata*"]
reason = "read data held in clk while the acknowledge is high, taken in hclk once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, and the tester holds rst_n steady on the shift clock"
