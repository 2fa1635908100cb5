# ---------------------------------------------------------------------------
# tools.mk: synthesis, layout, equivalence and simulation commands
# ---------------------------------------------------------------------------

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE   ?= poppy

# ===========================================================================
# Synthesis
# ===========================================================================

# $(call synthesize,OUT_DIR,VIEW_DIR,SDC,THREADS,TOP,FILES)
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# $(call synthesize_logic,OUT_DIR,TOP,FILE): an ECO's added logic alone
synthesize_logic = $(SYNTH_EXE) tools/synth_logic.tcl $(1) $(2) $(3)

# ===========================================================================
# Layout
# ===========================================================================

# The stock flow runs on the place-and-route tool in place of OpenROAD.
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# The tree builder spends skew on timing unless its own -max_skew bounds
# it, and aims its leaves at the SDC's clock slew (0.5 ns) unless -max_slew
# asks for less: 0.2 ns at the slow corner keeps the typical one near the
# 150 ps that sign-off allows. -apply_ndr none keeps the tree builder's own
# double-spaced rule off its root nets: with the bank gated roots those nets
# left met3 two edges over capacity in global routing, and the trunk keeps the
# double-width rule that the clock trunk hook gives it. The clock tree hook
# passes these on.
LATE_FLOW_TOOLS = LYSSA_TREE_OPTIONS="-max_skew 0.3 -max_slew 0.2 -apply_ndr none"

# $(call layout_to_def,ODB,DEF): the tool's database can only be read back by
# OpenROAD as DEF
layout_to_def = LYSSA_ODB=$(1) LYSSA_DEF=$(2) $(PNR_EXE) -exit -no_init -no_splash scripts/odb_to_def.tcl

# $(call layout_netlist,ODB,NETLIST): the netlist of a layout database,
# without its physical-only cells
layout_netlist = LYSSA_ODB=$(1) LYSSA_NETLIST=$(2) $(PNR_EXE) -exit -no_init -no_splash scripts/odb_to_netlist.tcl

# $(call layout_dump,ODB,DUMP): instances and repeater connections of a
# layout database, for the accounting of cells by step
layout_dump = LYSSA_ODB=$(1) LYSSA_DUMP=$(2) $(PNR_EXE) -exit -no_init -no_splash scripts/cell_dump.tcl

# $(call layout_eco): the metal-only ECO of flow/eco.tcl on a copy of a
# routed database, which it reads and writes as the environment names them
layout_eco = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/eco.tcl

# $(call layout_uhd,STAGE): a stage of the UHD layout ECO of flow/uhd_eco.tcl,
# which reads its inputs and writes its outputs as the environment names them
layout_uhd = LYSSA_UHD_STAGE=$(1) $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/uhd_eco.tcl

# $(call layout_reach): base nets that an ECO may tap, with their load and
# nearest spare cluster, as scripts/eco_reach.tcl reads the environment
layout_reach = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/eco_reach.tcl

# $(call layout_hold_classes): the worst hold path through each hold-repair
# cell of a routed layout, as scripts/hold_classes.tcl reads the environment
layout_hold_classes = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/hold_classes.tcl

# $(call layout_views): hand-off views of the routed layout, one part a
# session as scripts/handoff_views.tcl reads them from the environment
layout_views = $(PNR_EXE) -exit -no_init -no_splash scripts/handoff_views.tcl

# ===========================================================================
# Equivalence
# ===========================================================================

# $(call equivalence,WORK_DIR,NETLIST,STAGES,TOP,FILES): netlist against RTL
equivalence = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(THREADS) \
  tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# $(call equivalence_log,WORK_DIR): the checker's own log in a work folder
equivalence_log = $(1)/eqcheck.log

# ===========================================================================
# Simulation
# ===========================================================================

# $(call four_state,WORK_DIR): short bench runs in four states, failing on
# an unknown control output
four_state = SIM_EXE=$(SIM_EXE) tools/four_state.sh $(1)

# $(call reset_random,WORK_DIR,RUNS): bench runs from a random two-state
# start of the design, RUNS short or full
reset_random = SIM_EXE=$(SIM_EXE) tools/reset_random.sh $(1) $(2)

# gate-level runs with the kit's cell models, for scripts that take the
# command in GATE_SIM
GATE_SIM = env SIM_EXE=$(SIM_EXE) tools/gate_sim.sh

# the same from a random two-state start of the design under test
GATE_SIM_RANDOM = env SIM_EXE=$(SIM_EXE) GATE_START=random tools/gate_sim.sh
