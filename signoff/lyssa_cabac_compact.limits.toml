# Lyssa-CABAC compact derivative limits, from the specification's targets

kind = "block"
kit  = "sky130hd"

# planned size is about 36,000 placed cells; the bar is twice that estimate
cells = 72000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[timing]
max_slew_ns = 1.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["axil_clk"]
modes          = ["func"]
period_ns      = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["syn_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name   = ["clk", "axil_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_bins_per_cycle"
min    = 1.5

# square outline at 60% starting utilization of the derivative's netlist
# (scan flops, taps and the eight SRAMs counted, about 2,045 um a side)
[[goal]]
figure = "die_area_um2"
max    = 4320000
