# ---------------------------------------------------------------------------
# config.mk: layout settings of lyssa_cabac on sky130hd
# ---------------------------------------------------------------------------

export LYSSA_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export LYSSA_BUILD ?= $(LYSSA_ROOT)/build/flow
FLOW_HOOKS         := $(LYSSA_ROOT)/flow

export PLATFORM        = sky130hd
export DESIGN_NAME     = lyssa_cabac
export DESIGN_NICKNAME = lyssa_cabac

# ===========================================================================
# Design and views
# ===========================================================================

# The netlist comes from synthesis, which runs outside this flow. The layout
# is built to the 83 MHz grade and signed off at both grades.
export VERILOG_FILES = $(LYSSA_BUILD)/synth/lyssa_cabac.v
export SDC_FILE      = $(LYSSA_ROOT)/constraints/lyssa_cabac_83mhz_func.sdc

SRAM_MACROS  = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS   = $(LYSSA_BUILD)/views
KIT_LIBS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ===========================================================================
# Floorplan
# ===========================================================================

# Fixed 3:2 outline, sized at 45% starting utilization of the frozen
# netlist with scan flops, taps and macros counted (run 006). The core sits
# 10 um inside the die, on the site and row grid. A later change shows as
# utilization, not as a new die.
export DIE_AREA  = 0 0 2925.14 1958.40
export CORE_AREA = 10.12 10.88 2915.02 1947.52

# scan flops in place of plain ones
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_swap.tcl

export IO_CONSTRAINTS = $(FLOW_HOOKS)/pins.tcl
export IO_PLACER_H    = met3
export IO_PLACER_V    = met2

# Macros go where the data flow wants them, 40 um channels at least, and
# 10 um halos kept free of cells by cutting the rows.
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export LYSSA_CHANNEL       = 40.0
export LYSSA_HALO          = 10.0

export TAPCELL_TCL        = $(FLOW_HOOKS)/taps.tcl
export LYSSA_TAP_DISTANCE = 14
export PDN_TCL            = $(FLOW_HOOKS)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ===========================================================================
# Placement
# ===========================================================================

# chains stitched by location once the cells have a first place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export LYSSA_SCAN_CHAINS             = 8

# The cells take 17% of the free core. At a target density of 0.55 the
# window's logic packed so tightly that, after the repairs, one gcell edge
# stayed a track over the routing reserve whatever the global router did;
# at 0.45 one still did, and at 0.40 none, with at most 0.1% of the die
# above the detailed router's capacity in place of 1.2% (run 006).
export PLACE_DENSITY          = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0

# Spare cell clusters once the logic has its place and its repair buffers,
# ahead of legalization: one in each 300 um square of the core that holds
# logic and more until every logic cell has one within 220 um, with a mix
# for likely fixes, each row kept 40 um from the macros
export PRE_DETAIL_PLACE_TCL  = $(FLOW_HOOKS)/spares.tcl
export LYSSA_SPARE_PITCH     = 300
export LYSSA_SPARE_REACH     = 220
export LYSSA_SPARE_MACRO_GAP = 40
export LYSSA_SPARE_CELLS     = nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 mux2_2 a21oi_2 o21ai_2 xor2_2 dfrtp_2 clkbuf_4 diode_2 diode_2

export TNS_END_PERCENT = 100
export OR_SEED         = 1

# Setup repair after global routing by sizes and pin swaps: with every move
# allowed it met every end by sizing and then added 512 buffers on paths
# that already met
export SETUP_MOVE_SEQUENCE = sizeup,swap

# ===========================================================================
# Clock tree
# ===========================================================================

# Own trunk from the clock pin to a tap in each of 3 x 2 clusters and gated
# taps for the clock gates; the tree builder works below the taps.
# SDC_FILE is gone by the tree's second hook, so the constraints are passed
# under a name of their own. The reach is in um.
export PRE_CTS_TCL          = $(FLOW_HOOKS)/cts_trunk.tcl
export POST_CTS_TCL         = $(FLOW_HOOKS)/cts_repair.tcl
export LYSSA_SDC            = $(LYSSA_ROOT)/constraints/lyssa_cabac_83mhz_func.sdc
export LYSSA_CLOCK_TAPS     = 3 2
export LYSSA_TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
export LYSSA_TRUNK_SPLIT    = 0.3
export LYSSA_TRUNK_REACH    = 1000
export LYSSA_BANK_GATE      = sky130_fd_sc_hd__sdlclkp_4
export LYSSA_GATED_BRANCHES = 3

# Taps balanced together in whole steps to the least spread of their mean
# arrivals, axil_clk brought to the mean arrival of clk, and gates to their
# tap's mean, by delay cells of 0.82, 0.43, 0.31 and 0.13 ns at the slow
# corner with an end buffer ahead of each tap driver, each within the
# tolerance
export LYSSA_BALANCE_CELLS     = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
export LYSSA_BALANCE_END       = sky130_fd_sc_hd__clkbuf_8
export LYSSA_BALANCE_STEP      = 0.3
export LYSSA_BALANCE_TOLERANCE = 0.04
export LYSSA_GATE_MARGIN       = 0.08

# A gate whose flops come this much after its tap's gates' mean takes drive 8
# in its branch
export LYSSA_GATE_LATE         = 0.2

# A tree repeater whose output slew at the slow corner is over this (ns)
# takes the next drive of its family
export LYSSA_TREE_SLEW         = 0.6

# A clock gate more than this many um from the centre of its flops, and
# outside their spread, moves to that centre before the tree is built
export LYSSA_GATE_SPLIT = 200

# Repair after the tree runs in the second hook, on the budgets read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.15

# ===========================================================================
# Routing
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_HOOKS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1
# Decoupling cells fill the free rows ahead of detailed routing, whole near
# the clock trunk, the clock gates and the SRAM supply pins and with 4 sites
# kept free at the end of each gap elsewhere for antenna repair
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_HOOKS)/decap.tcl
export LYSSA_DECAP_CELLS     = decap_12 decap_8 decap_6 decap_4 decap_3
export LYSSA_DECAP_NEAR      = 20
export LYSSA_DECAP_RESERVE   = 4
# After detailed routing, clock drivers whose extracted slew at the slow
# corner passes LYSSA_CLOCK_SLEW (the SDC's clock limit is 0.5 ns) take a
# stronger master, with delay cells ahead where their flops come early;
# the trunk repair follows.
export POST_DETAIL_ROUTE_TCL = $(FLOW_HOOKS)/clock_repair.tcl
export LYSSA_CLOCK_SLEW      = 0.45
export LYSSA_CLOCK_SPLIT     = 300
export LYSSA_CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
export LYSSA_DIODE           = sky130_fd_sc_hd__diode_2
