# ==================================================================
# enargite_enc_spare_eco1.toml : sign-off of release 1.6, metal only
# ==================================================================

include = "signoff/enargite_enc_spare.limits.toml"
name    = "enargite_enc_spare_eco1"
design  = "build/spare_eco1/design.json"

[files]
synth = "build/spare_eco1/synth/enargite_enc.v"
def   = "build/spare_eco1/layout/final.def"
gds   = "build/spare_eco1/layout/enargite_enc.gds"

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
# Base layers of the spare layout
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 201.744
max    = 201.744

[[goal]]
figure = "die_height_um"
min    = 218.16
max    = 218.16

# The change is made in the metal layers alone: every cell, tap and fill
# cell of the spare layout stays where it is, and so do the ports. Only
# M1 to M4 and the vias up to V3 are cut again, so the wires and vias of
# M5 to M9 are held as they are.
[frozen]
start  = "build/spare/layout/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare layout keeps its base layers, ports, outline and the masks from V4 up"
