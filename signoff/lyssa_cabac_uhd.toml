# ---------------------------------------------------------------------------
# lyssa_cabac_uhd.toml: sign-off of the UHD frame ECO, 75 MHz
# ---------------------------------------------------------------------------

include = ["signoff/lyssa_cabac.limits.toml", "signoff/lyssa_cabac_uhd_frozen.toml"]
name    = "lyssa_cabac-uhd"
design  = "build/uhd/design.json"

# axil_clk is clk divided by two with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/uhd/synth/lyssa_cabac.v"
def   = "build/uhd/lyssa_cabac_uhd.def"
gds   = "build/uhd/lyssa_cabac.gds"

# ---------------------------------------------------------------- ECO
# The frozen table, with the cells that the ECO removes and the flops that
# it adds, stands in the included file that scripts/uhd_logic.py writes.

[[extra_bench]]
top      = "lyssa_eco_tb"
files    = ["eco/lyssa_eco_tb.sv"]
plusargs = ["+test=error_seen"]

[[extra_bench]]
top       = "lyssa_uhd_tb"
files     = ["tests/uhd/lyssa_uhd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=uhd_workload", "+test=uhd_positions +gap=20 +stall=20 +seed=3", "+test=uhd_widths",
             "+test=uhd_mixed", "+test=uhd_outside"]

# ---------------------------------------------------------------- goals
# The UHD bench's bins a cycle (goal 1.5) is not a figure of the sign-off
# command, which reads figures from the design's own bench alone; make
# uhd-bench holds it to its goal.
# release 1.3 at this grade (95.22 mW) and 0.5 mW for the change
[[goal]]
figure = "power_mw"
max    = 95.72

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
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
