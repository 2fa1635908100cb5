# ---------------------------------------------------------------------------
# lyssa_cabac_compact.toml: sign-off of the compact derivative, 75 MHz
# ---------------------------------------------------------------------------

include = "signoff/lyssa_cabac_compact.limits.toml"
design  = "build/compact/design.json"

# axil_clk is clk divided by two with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/compact/synth/lyssa_cabac.v"
def   = "build/compact/lyssa_cabac_final.def"
gds   = "build/compact/lyssa_cabac.gds"

# ---------------------------------------------------------------- benches
# output FIFO held at its limit against a gapped syntax source
[[extra_bench]]
top       = "lyssa_cabac_extra_tb"
files     = ["tests/extra/lyssa_cabac_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+case=slices +seed=1 +gap=3 +trickle=8",
  "+case=slices +seed=2 +gap=0 +trickle=4",
  "+case=field +seed=3 +gap=7 +stall=60 +trickle=16",
]

# CONFIG bit 31, the error flag of the patched RTL
[[extra_bench]]
top      = "lyssa_eco_tb"
files    = ["eco/lyssa_eco_tb.sv"]
plusargs = ["+test=error_seen"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lyssa_cabac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lyssa_cabac_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/compact/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/compact/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/compact/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is below any sky130hd driver; the SDC's 1.0 ns holds there"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer in its own domain"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in open"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the register interface ignores byte address bits 1:0 and the protection bits"
