# ===========================================================================
# shp.toml : sign-off configuration of the shp block
# ===========================================================================

include  = "signoff/shp.limits.toml"
design   = "design.json"
patience = 4

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/shp.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The kit's SRAM views are characterized at typical only and limit address and mask slew to 0.04 ns there. A buf_12 beside each pin meets that at typical and fast, but at aged slow it gives about 0.065 ns in the views' 10-90 measure, so these pins are held to the design's 1.0 ns limit here, and the own SRAM slew check holds them to 0.040 ns at typical and fast and every SRAM input to 0.080 ns at aged slow"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through its own shp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_ready", "u_cdc.config_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "Four-phase handshake signals, each into a two-flop shp_sync in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_snapshot", "u_cdc.status_snapshot"]
reason = "Each snapshot is held while its request is high and is loaded only under the synchronized request"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the release synchronizers so that scan controls both resets directly"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "THRESHOLD holds bits 22 to 0 only, and its upper bits are written as zero, so these write data bits are never read"

# ---------------------------------------------------------------------------
# Logic added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched after placement, and scan_out is tied low in the RTL until then"
