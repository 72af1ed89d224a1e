# Crossings of the commit and snapshot transfers of revision 2, the 1.2 GHz grade and the
# low-power part

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.snapshot_request*"]
reason = "status snapshot request, a level on clk_core taken by a two-stage synchronizer on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.snapshot_ack*"]
reason = "status snapshot acknowledge, a level on clk_cfg taken by a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold_set*"]
reason = "held configuration set, written only by an accepted commit while the core sees no request, and loaded only under commit_take, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.snapshot_held*"]
reason = "held status snapshot, still from its request until the core sees the acknowledge, and loaded on a rise of the synchronized request"
