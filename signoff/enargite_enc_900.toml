# ==================================================================
# enargite_enc_900.toml : sign-off of the 900 MHz grade
# ==================================================================

include = "signoff/enargite_enc_900.limits.toml"
name    = "enargite_enc_900"
design  = "build/g900/design.json"

[files]
synth = "build/g900/synth/enargite_enc.v"
def   = "build/g900/layout/final.def"
gds   = "build/g900/layout/enargite_enc.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/enargite_enc_900_func.sdc"]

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
# Site of release 1.0
# ------------------------------------------------------------------

# The grade is placed anew, inside the outline and behind the pins of
# layout L8, so that it takes the same site on the chip.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade takes the site of release 1.0: the same outline, ports, pins and pin order as layout L8, with its cells placed and routed anew"
