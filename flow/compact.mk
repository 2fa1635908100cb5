# ---------------------------------------------------------------------------
# compact.mk: layout settings of the compact derivative of lyssa_cabac
# ---------------------------------------------------------------------------
#
# The derivative takes the block's settings (config.mk) and changes only
# those below: its netlist and grade, its outline, pins and macro places, the
# register block's spare cluster and drive rule, and its hold repair. The
# base layout never reads this file, and the hooks enter their derivative
# branches only where LYSSA_LAYOUT is compact.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LYSSA_LAYOUT = compact

# ===========================================================================
# Design
# ===========================================================================

# The RTL with the CONFIG flag patch, synthesized to the 75 MHz constraints,
# to which the layout is built and signed off
export SDC_FILE  = $(LYSSA_ROOT)/constraints/lyssa_cabac_func.sdc
export LYSSA_SDC = $(LYSSA_ROOT)/constraints/lyssa_cabac_func.sdc

# ===========================================================================
# Floorplan
# ===========================================================================

# Square outline sized at 60% starting utilization of the derivative's
# netlist, with scan flops, taps and macros counted (scripts/outline_size.py,
# specification section 16.1).
export DIE_AREA  = 0 0 2048.17 2048.17
export CORE_AREA = 10.12 10.88 2033.20 2037.28

# Clocks and resets westmost on the north edge, syntax on the north edge,
# the stream on the east edge, registers and scan on the west edge
export IO_CONSTRAINTS = $(FLOW_HOOKS)/compact_pins.tcl

# Macro places by rules of the derivative's data flow; pockets between
# macros on the south edge up to LYSSA_POCKET um wide are kept free of logic
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/compact_macros.tcl
export LYSSA_POCKET        = 400

# Pin spans as shares of the die edge, counted from the west or the south;
# the pin and macro hooks and the floorplan check read them.
export LYSSA_PIN_SPANS = syn_* top 0.20 0.60 m_axis_* right 0.46 0.54 s_axil_* left 0.55 0.85 scan_* left 0.45 0.52
# The clock entry: the pins in this order from the west, 4.6 um apart, the
# first this far from the northwest die corner (um)
export LYSSA_CLOCK_PINS  = clk axil_clk rst_n axil_rst_n
export LYSSA_CLOCK_ENTRY = 40.0

# ===========================================================================
# Placement
# ===========================================================================

# One more spare cluster inside the register block, beside its read
# decode, with the register block's mix (specification section 16.6)
export LYSSA_REGISTER_SPARE_CELLS = nand2_2 nand2_2 nand2_2 nor2_2 nor2_2 nor2_2 inv_2 inv_2 mux2_2 mux2_2 buf_4 diode_2 dfrtp_2

# ===========================================================================
# Clock tree and hold repair
# ===========================================================================

# Bank gates joined by the data that their flops exchange, then by
# distance (specification section 16.5)
export LYSSA_BANK_JOIN   = exchange
export LYSSA_BANK_DEPTH  = 4
export LYSSA_BANK_PATHS  = 8
export LYSSA_BANK_SPREAD = 500

# Hold repair margin set against the sign-off hold slack: the release 1.2
# base repaired to 0.15 ns after global routing and signed off at +0.100 ns,
# so routing and extraction took back 0.05 ns; 0.10 ns keeps that and as
# much again. The derivative then signs off at about +0.1 ns; at 0.06 ns
# it took 1,505 hold cells against 1,365 at 0.10 (run 019, layouts T and U),
# so the margin stays (specification section 16.5).
export HOLD_SLACK_MARGIN = 0.10

# Register-half drivers sized so that their nets meet the ECO drive rule of
# 1.0 ns with 0.15 ns left for the routed wire, after placement and again
# after the repairs (specification section 16.6)
export LYSSA_DRIVE_RULE = 0.85

# Trunk runs go y first where that crosses less macro, a gated run takes at
# least three stages, so that the first two buffer levels stay trunk near
# the pins, and the balance cells of a tap stand beside its driver
export LYSSA_TRUNK_AVOID = 1
export LYSSA_GATED_LEAST = 3
export LYSSA_PAD_AT_TAP  = 1

# Hold repair after the tree only to this margin (ns); the repair after
# global routing takes HOLD_SLACK_MARGIN
export LYSSA_CTS_HOLD_MARGIN = 0.0

# Balance cells, longest first, with a clkbuf_8 for the shortest steps
export LYSSA_BALANCE_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8

# Clock drivers whose earliest sink lies more than this (ns) before the
# latest flop take delay cells to the middle of the window
export LYSSA_SKEW_WINDOW = 0.55

# A clock gate still this late (ns) after its branch is upsized moves onto
# its tap's own net
export LYSSA_GATE_HOIST = 0.5

# The derivative keeps the trunk repair alone after detailed routing: its
# clock pins are within the SDC's clock limit as built (make clock-slew).
export POST_DETAIL_ROUTE_TCL = $(FLOW_HOOKS)/trunk_repair.tcl
