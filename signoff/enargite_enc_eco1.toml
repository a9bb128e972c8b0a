# ==================================================================
# enargite_enc_eco1.toml : sign-off of release 1.1, the ECO on L8
# ==================================================================

include = "signoff/enargite_enc.limits.toml"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/enargite_enc.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/enargite_enc.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/enargite_enc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/enargite_enc_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes between ring_clk and core_clk"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.config_request", "u_ring.config_ack", "u_ring.status_request", "u_ring.status_ack"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow_config", "u_ring.status_snapshot"]
reason = "configuration and status words held stable while their request is high, taken on the synchronized request"

# The stitch ends exactly one chain on a ring_clk flop and fails
# otherwise, and every ring_clk flop lies in u_ring or u_ring_reset, so
# the entry matches one crossing in any stitch.
[[crossing]]
scheme = "other"
from   = ["u_ring*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the last flop of a scan chain drives its scan_out port, which carries data only in shift mode, where both clocks are timed as one"


# ------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 241.056
max    = 241.056

[[goal]]
figure = "die_height_um"
min    = 218.16
max    = 218.16


# ------------------------------------------------------------------
# Frozen base and ECO targets
# ------------------------------------------------------------------

# The ECO takes out only the old input logic of u_ring.segment[63:50],
# which loaded zeros on an update. Filler cells are not compared.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_090779_", "_090780_", "_090781_", "_090782_", "_090783_", "_090784_", "_090785_",
          "_090786_", "_090787_", "_090788_", "_090789_", "_090790_", "_090791_", "_090792_",
          "_068642_", "_076725_", "rebuffer6031", "rebuffer6040", "rebuffer938"]
reason = "release 1.1 adds the blocks_folded status field by a functional ECO on layout L8; every other cell of L8 keeps its place, and the ports, pins and outline stay"

# ECO targets, from the derivation of the change (311 cells added, 19
# removed) with room for the timing repair, and from the nets that the
# change touches (313 new, about 200 of L8 reconnected)
[[goal]]
figure = "cells_added"
max    = 360

[[goal]]
figure = "cells_removed"
max    = 19

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
