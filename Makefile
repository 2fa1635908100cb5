# ---------------------------------------------------------------------------
# Makefile: Lyssa-CABAC from RTL to GDS
# ---------------------------------------------------------------------------

include tools/tools.mk

TOP       := lyssa_cabac
THREADS   ?= 8
BUILD     := build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BASE_RTL_FILES := $(shell python3 scripts/design_files.py design.json)
# Each grade's mission-mode SDC sets its periods and sources the common
# body; the scan shift SDC is the same at every grade.
FUNC_SDC_75mhz := constraints/lyssa_cabac_func.sdc
FUNC_SDC_83mhz := constraints/lyssa_cabac_83mhz_func.sdc
SDC_COMMON     := constraints/lyssa_cabac_func_common.sdc
SHIFT_SDC      := constraints/lyssa_cabac_shift.sdc
GRADE_DESIGN   := designs/lyssa_cabac_83mhz.json

# Two layouts, each with its own folder, flow configuration, grade list and
# sign-off level; LAYOUT picks one, and every target below works on it.
#   base     the released block: the frozen RTL in the 3:2 outline, built to
#            the 83 MHz grade and signed off at 75 and 83 MHz
#   compact  the derivative: the RTL with the CONFIG flag patch in a square
#            outline, built and signed off at 75 MHz alone
LAYOUT ?= base
ifeq ($(LAYOUT),base)
BUILD        := build/flow
GRADES       := 75mhz 83mhz
FUNC_SDC     := $(FUNC_SDC_83mhz)
LAYOUT_GRADE := 83mhz
CONFIG       := flow/config.mk
LAYOUT_HOOKS := flow/pins.tcl flow/macros.tcl
LEVEL        := $(TOP)
RTL_DONE     :=
RTL_FILES    ?= $(BASE_RTL_FILES)
DESIGN_FILE  := design.json
else ifeq ($(LAYOUT),compact)
BUILD        := build/compact
GRADES       := 75mhz
FUNC_SDC     := $(FUNC_SDC_75mhz)
LAYOUT_GRADE := 75mhz
CONFIG       := flow/compact.mk
LAYOUT_HOOKS := flow/config.mk flow/compact_pins.tcl flow/compact_macros.tcl
LEVEL        := $(TOP)_compact
RTL_DONE     := $(BUILD)/rtl.done
RTL_FILES    := $(patsubst rtl/%,$(BUILD)/rtl/%,$(BASE_RTL_FILES))
DESIGN_FILE  := $(BUILD)/design.json
SCAN_WORK    := $(BUILD)/scan_shift
FOUR_STATE   := $(BUILD)/fourstate
RESET_RANDOM := $(BUILD)/reset_random
else
$(error LAYOUT is base or compact, not $(LAYOUT))
endif
GRADE_SDCS := $(foreach grade,$(GRADES),$(grade):$(FUNC_SDC_$(grade)))
reverse     = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

VIEWS     := $(BUILD)/views
SYNTH     := $(BUILD)/synth
STAMPS    := $(BUILD)/stamps
WORK      := $(abspath $(BUILD)/orfs)
RESULTS   := $(WORK)/results/sky130hd/$(TOP)/base
NETLIST   := $(SYNTH)/$(TOP).v

FLOORPLAN_DEF := $(BUILD)/$(TOP)_floorplan.def
GLOBAL_DEF    := $(BUILD)/$(TOP)_global.def
PLACED_DEF    := $(BUILD)/$(TOP)_placed.def

FLOORPLAN_HOOKS := $(CONFIG) flow/scan_swap.tcl $(LAYOUT_HOOKS) flow/taps.tcl flow/pdn.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/spares.tcl flow/drive_rule.tcl scripts/drive_rule.py scripts/eco_rule.py flow/place.tcl

# The flow's own synthesis step is held back: the netlist comes from the
# synthesis rule below. The flow's make would also start a stage over when a
# hook or view is merely touched, so those files are marked old with -o and
# the content stamps decide instead.
SRAM_VIEWS := $(foreach macro,sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(abspath $(VIEWS))/$(macro).lef $(abspath $(VIEWS))/$(macro).lib)
HELD_OLD   := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(abspath $(FLOORPLAN_HOOKS)) $(SRAM_VIEWS)

FLOW = mkdir -p $(WORK) && env LYSSA_SCAN_FREE=1 LYSSA_BUILD=$(abspath $(BUILD)) \
  $(MAKE) --no-print-directory -j1 -C $(WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(WORK) NUM_CORES=$(THREADS) $(FLOW_TOOLS) \
  $(addprefix -o ,$(HELD_OLD))

OPEN_TOOL = env LYSSA_VIEWS=$(abspath $(VIEWS)) LYSSA_CONFIG=$(CONFIG) openroad -exit -no_init -no_splash

.PHONY: all synth floorplan place check-floorplan ci-flow equivalence function model ci clean FORCE
all: place

# ===========================================================================
# Views and synthesis
# ===========================================================================

$(VIEWS)/views.done: scripts/sram_views.py
	python3 scripts/sram_views.py $(VIEWS)
	cd $(VIEWS) && md5sum *.lef *.lib > views.done

# The derivative's RTL: a copy of rtl/ with the CONFIG flag patch of the
# ECO applied, and its design file
$(BUILD)/rtl.done: eco/error_seen.patch $(BASE_RTL_FILES) design.json scripts/eco_design.py
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)
	cp -r rtl $(BUILD)/rtl
	patch -p1 -d $(BUILD) --forward --no-backup-if-mismatch < eco/error_seen.patch
	python3 scripts/eco_design.py design.json $(BUILD)/rtl --config $(CONFIG) --sdc $(FUNC_SDC) > $(BUILD)/design.json
	touch $@

$(STAMPS)/synth.sum: FORCE $(VIEWS)/views.done $(RTL_DONE)
	@scripts/digest.sh $@ $(RTL_FILES) $(FUNC_SDC) $(SDC_COMMON) tools/synth.tcl tools/tools.mk $(VIEWS)/views.done; \
	  test $$? -le 1

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH)
	env LYSSA_SCAN_FREE=1 $(call synthesize,$(SYNTH),$(VIEWS),$(FUNC_SDC),$(THREADS),$(TOP),$(RTL_FILES)) \
	  2>&1 | tee $(SYNTH)/synth.log

synth: $(NETLIST)

# ===========================================================================
# Layout stages
# ===========================================================================

# A new netlist or SDC restarts the flow at its database step. A file that
# was only touched is left as it is.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(RESULTS)/1_synth.odb; }
	touch $@

# The flow's copy of the SDC lies in its own folder, so the common body is
# inlined into it.
$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC) $(SDC_COMMON) scripts/sdc_flat.py
	mkdir -p $(RESULTS)
	python3 scripts/sdc_flat.py $(FUNC_SDC) $@.new
	cmp -s $@.new $@ || { mv $@.new $@ && rm -f $(RESULTS)/1_synth.odb; }
	rm -f $@.new
	touch $@

# Changed hooks or settings restart the flow at their stage.
$(STAMPS)/floorplan.sum: FORCE $(VIEWS)/views.done
	@scripts/digest.sh $@ $(FLOORPLAN_HOOKS) $(VIEWS)/views.done; \
	  case $$? in 0) rm -f $(RESULTS)/1_synth.odb ;; 1) ;; *) exit 1 ;; esac

$(STAMPS)/place.sum: FORCE
	@scripts/digest.sh $@ $(PLACE_HOOKS); \
	  case $$? in 0) rm -f $(RESULTS)/3_1_place_gp_skip_io.odb ;; 1) ;; *) exit 1 ;; esac

FLOW_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan.sum $(STAMPS)/place.sum

floorplan: $(FLOW_INPUTS)
	$(FLOW) floorplan
	@$(MAKE) --no-print-directory $(FLOORPLAN_DEF)

place: $(FLOW_INPUTS)
	$(FLOW) place
	@$(MAKE) --no-print-directory $(FLOORPLAN_DEF) $(PLACED_DEF) $(BUILD)/reports/place_timing.rpt

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	$(call layout_to_def,$<,$@)

$(GLOBAL_DEF): $(RESULTS)/3_3_place_gp.odb
	$(call layout_to_def,$<,$@)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call layout_to_def,$<,$@)

# A target that needs the placed layout alone, such as the scan shift in CI,
# takes the flow up to placement.
$(RESULTS)/3_place.odb: $(FLOW_INPUTS)
	$(FLOW) place

$(BUILD)/reports/place_timing.rpt: $(PLACED_DEF) scripts/report_timing.tcl $(FUNC_SDC) $(SDC_COMMON)
	mkdir -p $(@D)
	LYSSA_DEF=$< LYSSA_SDC=$(FUNC_SDC) $(OPEN_TOOL) scripts/report_timing.tcl 2>&1 | tee $@

# ===========================================================================
# Clock tree, routing and GDS
# ===========================================================================

CTS_HOOKS   := flow/cts_trunk.tcl flow/cts_repair.tcl flow/place.tcl
ROUTE_HOOKS := flow/route.tcl flow/antennas.tcl flow/decap.tcl flow/clock_repair.tcl flow/trunk_repair.tcl scripts/check_trunk.py scripts/nets_near.py

CTS_DEF   := $(BUILD)/$(TOP)_cts.def
FINAL_DEF := $(BUILD)/$(TOP)_final.def
FINAL_GDS := $(BUILD)/$(TOP).gds

# The flow's make takes hooks that it names as inputs by their dates too.
LATE_FLOW = $(FLOW) $(LATE_FLOW_TOOLS) $(addprefix -o ,$(abspath $(CTS_HOOKS) $(ROUTE_HOOKS)))

$(STAMPS)/cts.sum: FORCE
	@scripts/digest.sh $@ $(CTS_HOOKS) $(FUNC_SDC) $(SDC_COMMON) tools/tools.mk; \
	  case $$? in 0) rm -f $(RESULTS)/4_1_cts.odb ;; 1) ;; *) exit 1 ;; esac

$(STAMPS)/route.sum: FORCE
	@scripts/digest.sh $@ $(ROUTE_HOOKS); \
	  case $$? in 0) rm -f $(RESULTS)/5_1_grt.odb ;; 1) ;; *) exit 1 ;; esac

LATE_INPUTS := $(FLOW_INPUTS) $(STAMPS)/cts.sum $(STAMPS)/route.sum

.PHONY: cts route gds check-trunk clock-report clock-slew derated-timing sram-margin

cts: $(LATE_INPUTS)
	$(LATE_FLOW) cts
	@$(MAKE) --no-print-directory $(CTS_DEF)

route: $(LATE_INPUTS)
	$(LATE_FLOW) route

gds: $(LATE_INPUTS)
	$(LATE_FLOW) finish
	@$(MAKE) --no-print-directory $(FINAL_DEF) $(FINAL_GDS)

$(CTS_DEF): $(RESULTS)/4_cts.odb
	$(call layout_to_def,$<,$@)

# The flow writes its final DEF before extraction, which drops the router's
# patches.
$(FINAL_DEF): $(RESULTS)/6_final.def
	cp $< $@

# Port shapes are drawn on the pin datatype alone, so the top's wires could
# stop short of them; they are copied to the drawing datatype.
$(FINAL_GDS): $(RESULTS)/6_final.gds scripts/gds_pins.py
	klayout -b -r scripts/gds_pins.py -rd in_gds=$< -rd out_gds=$@ -rd top=$(TOP)

# The checks below read the base layout unless CHECK_DEF names another, as
# the ECO's checks do.
CHECK_DEF     ?= $(FINAL_DEF)
CHECK_REPORTS ?= $(BUILD)/reports

check-trunk:
	python3 scripts/check_trunk.py $(CHECK_DEF)

# The tree's insertion and skew at each grade's constraints
clock-report:
	mkdir -p $(CHECK_REPORTS)
	status=0; \
	for pair in $(GRADE_SDCS); do \
	  grade=$${pair%%:*}; sdc=$${pair#*:}; \
	  LYSSA_DEF=$(CHECK_DEF) LYSSA_SDC=$${sdc} LYSSA_SPEF=$(CHECK_REPORTS)/clock_$${grade}.spef \
	    $(OPEN_TOOL) scripts/clock_report.tcl 2>&1 | tee $(CHECK_REPORTS)/clock_$${grade}.rpt || status=1; \
	done; \
	exit $$status

# Mission mode at each grade and the shift mode, and any failure fails the
# target.
derated-timing:
	mkdir -p $(CHECK_REPORTS)
	status=0; \
	for pair in $(GRADE_SDCS); do \
	  grade=$${pair%%:*}; sdc=$${pair#*:}; \
	  LYSSA_DEF=$(CHECK_DEF) LYSSA_MODE=func LYSSA_SDC=$${sdc} LYSSA_SPEF=$(CHECK_REPORTS)/derated_func_$${grade}.spef \
	    $(OPEN_TOOL) scripts/derated_timing.tcl 2>&1 \
	    | tee $(CHECK_REPORTS)/derated_func_$${grade}.rpt || status=1; \
	done; \
	LYSSA_DEF=$(CHECK_DEF) LYSSA_MODE=shift LYSSA_SDC=$(SHIFT_SDC) LYSSA_SPEF=$(CHECK_REPORTS)/derated_shift.spef \
	  $(OPEN_TOOL) scripts/derated_timing.tcl 2>&1 \
	  | tee $(CHECK_REPORTS)/derated_shift.rpt || status=1; \
	exit $$status

# Slew of every clock-network pin against the SDC's clock limit, in each
# mode at each grade and at each corner, one session each; any pin over
# fails the target.
CLOCK_SLEW_CORNERS := slow typical fast

clock-slew:
	mkdir -p $(CHECK_REPORTS)
	status=0; \
	for pair in $(foreach grade,$(GRADES),func_$(grade):$(FUNC_SDC_$(grade))) shift:$(SHIFT_SDC); do \
	  mode=$${pair%%:*}; sdc=$${pair#*:}; \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    LYSSA_DEF=$(CHECK_DEF) LYSSA_MODE=$${mode%%_*} LYSSA_SDC=$${sdc} LYSSA_CORNER=$${corner} \
	      LYSSA_SPEF=$(CHECK_REPORTS)/clock_slew_$${mode}_$${corner}.spef \
	      $(OPEN_TOOL) scripts/clock_slew.tcl > $(CHECK_REPORTS)/clock_slew_$${mode}_$${corner}.rpt 2>&1 || status=1; \
	    grep -E '^(clock_slew|OVER|FAIL|Error)' $(CHECK_REPORTS)/clock_slew_$${mode}_$${corner}.rpt \
	      | grep -v 'clock_slew: pass' | sed "s/^/$${mode} $${corner}: /" | head -n 12; \
	    grep -q '^clock_slew: pass' $(CHECK_REPORTS)/clock_slew_$${mode}_$${corner}.rpt || status=1; \
	  done; \
	done; \
	exit $$status

# The same check on two spoilt copies of the 83 MHz SDC, each of which
# must fail on the routed layout: one whose common body sets the clock
# limit to 0.45 ns, under the layout's worst clock pin, and one without
# the clock limit line.
SLEW_NEGATIVE := $(BUILD)/reports/clock_slew_negative

.PHONY: clock-slew-negative
clock-slew-negative:
	rm -rf $(SLEW_NEGATIVE)
	mkdir -p $(SLEW_NEGATIVE)/tight $(SLEW_NEGATIVE)/none
	cp $(FUNC_SDC_83mhz) $(SDC_COMMON) $(SLEW_NEGATIVE)/tight/
	cp $(FUNC_SDC_83mhz) $(SDC_COMMON) $(SLEW_NEGATIVE)/none/
	sed -i 's/^set_max_transition -clock_path 0.5 /set_max_transition -clock_path 0.45 /' \
	  $(SLEW_NEGATIVE)/tight/$(notdir $(SDC_COMMON))
	grep -q '^set_max_transition -clock_path 0.45 ' $(SLEW_NEGATIVE)/tight/$(notdir $(SDC_COMMON))
	sed -i '/set_max_transition -clock_path/d' $(SLEW_NEGATIVE)/none/$(notdir $(SDC_COMMON))
	! grep -q 'clock_path' $(SLEW_NEGATIVE)/none/$(notdir $(SDC_COMMON))
	for copy in tight none; do \
	  LYSSA_DEF=$(FINAL_DEF) LYSSA_MODE=func LYSSA_SDC=$(SLEW_NEGATIVE)/$$copy/$(notdir $(FUNC_SDC_83mhz)) \
	    LYSSA_CORNER=slow LYSSA_SPEF=$(SLEW_NEGATIVE)/$$copy/clock.spef $(OPEN_TOOL) scripts/clock_slew.tcl \
	    > $(SLEW_NEGATIVE)/$$copy.rpt 2>&1 && { echo "clock-slew-negative: the $$copy copy passed"; exit 1; }; \
	  grep -E '^(OVER|FAIL)' $(SLEW_NEGATIVE)/$$copy.rpt | head -n 4; \
	done
	grep -q '^OVER ' $(SLEW_NEGATIVE)/tight.rpt
	grep -q 'sets the clock limit 0 times' $(SLEW_NEGATIVE)/none.rpt

# How far the SRAM macros may slow before a path fails, against the kit's
# own typical to slow ratios, at each grade. The margins are figures, so the
# target fails only when a class of paths is missing or a step cannot run.
sram-margin:
	mkdir -p $(BUILD)/reports
	status=0; \
	for pair in $(GRADE_SDCS); do \
	  grade=$${pair%%:*}; sdc=$${pair#*:}; \
	  LYSSA_DEF=$(FINAL_DEF) LYSSA_SDC=$${sdc} LYSSA_SPEF=$(BUILD)/reports/sram_margin_$${grade}.spef \
	    $(OPEN_TOOL) scripts/sram_margin.tcl 2>&1 | tee $(BUILD)/reports/sram_margin_$${grade}.rpt || status=1; \
	done; \
	exit $$status

# Cells added after synthesis, by the step that added them and the nets
# that their repeaters serve, from each stage's database
ACCOUNT_STAGES := 1_synth 2_1_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final
ACCOUNT        := $(BUILD)/reports/cells

.PHONY: cell-accounting decap-report
cell-accounting:
	mkdir -p $(ACCOUNT)
	for stage in $(ACCOUNT_STAGES); do \
	  $(call layout_dump,$(RESULTS)/$$stage.odb,$(ACCOUNT)/$$stage.dump) > $(ACCOUNT)/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/cell_accounting.py $(ACCOUNT) $(ACCOUNT_STAGES) | tee $(BUILD)/reports/cells.rpt

# Decap count, area and capacitance of the routed layout
decap-report:
	mkdir -p $(BUILD)/reports
	python3 scripts/decap_report.py $(FINAL_DEF) $(BUILD)/reports/decap | tee $(BUILD)/reports/decap.rpt

# Hold-repair cells of one or two routed layouts, by the launch and capture
# of the worst hold path through each, from the flow folders that
# HOLD_LAYOUTS names; the second is compared with the first. Nothing is
# built.
HOLD_LAYOUTS ?= $(BUILD)
HOLD_REPORTS := $(BUILD)/reports/hold_classes

.PHONY: hold-classes
hold-classes:
	rm -rf $(HOLD_REPORTS)
	mkdir -p $(HOLD_REPORTS)
	folders=""; number=0; \
	for layout in $(HOLD_LAYOUTS); do \
	  number=$$((number + 1)); out=$(HOLD_REPORTS)/layout$$number; mkdir -p $$out; \
	  LYSSA_RESULTS=$$(realpath -m $$layout)/orfs/results/sky130hd/$(TOP)/base \
	  LYSSA_VIEWS=$(abspath $(VIEWS)) LYSSA_OUT=$$out \
	    $(layout_hold_classes) > $$out/tool.log 2>&1 \
	    || { reason=$$(grep -m 1 -E '^hold_classes:|^\[ERROR|^Error' $$out/tool.log | sed 's/^hold_classes: //'); \
	         echo "hold-classes: $$layout: $${reason:-the layout tool failed} (log: $$out/tool.log)"; exit 1; }; \
	  folders="$$folders $$out"; \
	done; \
	python3 scripts/hold_classes.py $$folders > $(HOLD_REPORTS)/tables.txt && cat $(HOLD_REPORTS)/tables.txt

# ===========================================================================
# Hand-off views
# ===========================================================================

# A folder of views for each grade. The layout views are written once,
# with the parasitics of each corner from the kit's max and min rules, and
# copied into each grade's folder beside the SDC of each mode with its port
# budgets resolved and a timing model for each mode and corner.
HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_LAYOUT := $(HANDOFF_WORK)/layout
LAYOUT_VIEWS   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pins.csv $(TOP)_max.spef $(TOP)_min.spef
HANDOFF_DEF    ?= $(FINAL_DEF)
HANDOFF_GDS    ?= $(FINAL_GDS)
VIEW_ENV       := LYSSA_DEF=$(abspath $(HANDOFF_DEF)) LYSSA_VIEWS=$(abspath $(VIEWS))

.PHONY: handoff handoff-layout
handoff: gds
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-layout
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory handoff-grade-$$grade || exit 1; \
	done

# The parasitics are extracted by the open tool, as for the other timing
# checks. The router's own extractor puts 8% more capacitance on the wires
# than the sign-off extraction with the same max rules, and 4% with the min
# rules.
handoff-layout:
	mkdir -p $(HANDOFF_LAYOUT)
	cp $(HANDOFF_GDS) $(HANDOFF_LAYOUT)/$(TOP).gds
	$(VIEW_ENV) LYSSA_HANDOFF=$(abspath $(HANDOFF_LAYOUT)) LYSSA_PART=layout $(layout_views) \
	  > $(HANDOFF_WORK)/layout.log 2>&1
	$(VIEW_ENV) LYSSA_HANDOFF=$(abspath $(HANDOFF_LAYOUT)) LYSSA_PART=parasitics \
	  $(OPEN_TOOL) scripts/handoff_views.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1

# The models are written from a flattened copy of each SDC without the
# driving cells, which the model would otherwise count into every arc. The
# mission-mode driving cells stand in the common body, so the copy is
# flattened first.
handoff-grade-%:
	test -n "$(FUNC_SDC_$*)"
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	cp $(addprefix $(HANDOFF_LAYOUT)/,$(LAYOUT_VIEWS)) $(HANDOFF)/$*/
	$(VIEW_ENV) LYSSA_HANDOFF=$(abspath $(HANDOFF)/$*) LYSSA_PART=constraints LYSSA_MODE=func \
	  LYSSA_SDC=$(FUNC_SDC_$*) $(layout_views) > $(HANDOFF_WORK)/$*/func.log 2>&1
	$(VIEW_ENV) LYSSA_HANDOFF=$(abspath $(HANDOFF)/$*) LYSSA_PART=constraints LYSSA_MODE=shift \
	  LYSSA_SDC=$(SHIFT_SDC) $(layout_views) > $(HANDOFF_WORK)/$*/shift.log 2>&1
	python3 scripts/sdc_flat.py $(FUNC_SDC_$*) $(HANDOFF_WORK)/$*/func_flat.sdc
	python3 scripts/sdc_flat.py $(SHIFT_SDC) $(HANDOFF_WORK)/$*/shift_flat.sdc
	for mode in func shift; do \
	  grep -vE '^\s*set_driving_cell' $(HANDOFF_WORK)/$*/$${mode}_flat.sdc \
	    > $(HANDOFF_WORK)/$*/$${mode}_undriven.sdc || exit 1; \
	  for corner in slow fast; do \
	    $(VIEW_ENV) LYSSA_HANDOFF=$(abspath $(HANDOFF)/$*) LYSSA_PART=model LYSSA_MODE=$$mode LYSSA_CORNER=$$corner \
	      LYSSA_SDC=$(HANDOFF_WORK)/$*/$${mode}_undriven.sdc $(layout_views) \
	      > $(HANDOFF_WORK)/$*/model_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	cd $(HANDOFF)/$* && ls -l $(TOP)* && md5sum $(TOP)* > MD5SUMS

# Each grade's views read back in fresh sessions, as a chip team reads them:
# pins of LEF, pin order and GDS, the grade's clock periods, the parasitics
# of both corners, the LEF and timing model in a one-instance top against
# the routed netlist at each corner, and the netlist's own slack with each
# corner's parasitics. HANDOFF_IN names another copy of the grade folders,
# and each grade's report goes to check/GRADE beside them. The spoilt copies
# are made of the grade to which the layout is built.
HANDOFF_IN       ?= $(HANDOFF)
HANDOFF_REPORT   ?= $(HANDOFF_IN)/check
HANDOFF_NEGATIVE ?= build/handoff_negative
CHECK_ENV        := TIMER="$(OPEN_TOOL)" PYTHON_EXE="$(or $(PYTHON_EXE),python3)"
CHECK_GRADES      = $(foreach grade,$(GRADES),$(grade)=$(FUNC_SDC_$(grade)))

.PHONY: handoff-check handoff-check-negative
handoff-check:
	$(CHECK_ENV) python3 scripts/handoff_check.py $(HANDOFF_IN) $(HANDOFF_REPORT) $(CHECK_GRADES)

# Spoilt copies of one grade's views, each of which the check must fail: a
# LEF pin moved, an arc taken out of the slow model, the min SPEF missing,
# and the two SPEFs swapped.
handoff-check-negative:
	$(CHECK_ENV) python3 scripts/handoff_check.py --negative $(HANDOFF_IN) $(HANDOFF_NEGATIVE) \
	  $(LAYOUT_GRADE)=$(FUNC_SDC_$(LAYOUT_GRADE)) 2>&1 | tee $(HANDOFF_NEGATIVE).log

# The README's picture of the routed layout, cells colored by unit; the
# picture is committed, and this target writes it again.
.PHONY: picture
PICTURE_base    := doc/images/layout.png
PICTURE_compact := doc/images/compact.png

picture:
	python3 scripts/layout_picture.py $(FINAL_DEF) $(VIEWS) $(PICTURE_$(LAYOUT)) 900

# The UHD ECO's routed layout with its added cells marked in white
.PHONY: uhd-picture
uhd-picture:
	awk '$$1 == "added" && ($$2 == "logic" || $$2 == "flop") { print $$NF }' $(UHD_PATCH)/cells.rpt > $(UHD)/added_cells.txt
	python3 scripts/layout_picture.py $(UHD_DEF) $(VIEWS) doc/images/uhd.png 900 $(UHD)/added_cells.txt

# ===========================================================================
# Checks
# ===========================================================================

check-floorplan: place
	LYSSA_DEF=$(FLOORPLAN_DEF) LYSSA_STAGE=floorplan $(OPEN_TOOL) scripts/check_floorplan.tcl
	LYSSA_DEF=$(PLACED_DEF) LYSSA_STAGE=placed $(OPEN_TOOL) scripts/check_floorplan.tcl

# Flow through global placement, the constraints, supplies and macros on
# that layout, sign-off's early checks and the floorplan targets.
ci-flow: $(FLOW_INPUTS)
	$(FLOW) 3_3_place_gp
	@$(MAKE) --no-print-directory $(FLOORPLAN_DEF) $(GLOBAL_DEF)
	for sdc in $(foreach grade,$(call reverse,$(GRADES)),$(FUNC_SDC_$(grade))) $(SHIFT_SDC); do \
	  LYSSA_DEF=$(GLOBAL_DEF) LYSSA_SDC=$$sdc LYSSA_STAGE=global $(OPEN_TOOL) scripts/check_flow.tcl || exit 1; \
	done
	for toml in $(SIGNOFF_TOMLS_$(LAYOUT)); do \
	  signoff run $$toml --early $(GLOBAL_DEF) || exit 1; \
	done
	LYSSA_DEF=$(FLOORPLAN_DEF) LYSSA_STAGE=floorplan $(OPEN_TOOL) scripts/check_floorplan.tcl
	LYSSA_DEF=$(GLOBAL_DEF) LYSSA_STAGE=global $(OPEN_TOOL) scripts/check_floorplan.tcl

equivalence: $(NETLIST)
	$(call equivalence,$(BUILD)/equivalence,$(NETLIST),$(SYNTH)/stages,$(TOP),$(RTL_FILES))

# The netlist after global placement, with the scan chains stitched and the
# placer's buffers, proved against the RTL with scan held off
GLOBAL_NETLIST := $(BUILD)/$(TOP)_global.v

$(RESULTS)/3_3_place_gp.odb: $(FLOW_INPUTS)
	$(FLOW) 3_3_place_gp

$(GLOBAL_NETLIST): $(RESULTS)/3_3_place_gp.odb
	$(call layout_netlist,$<,$@)

.PHONY: equivalence-placed
equivalence-placed: $(GLOBAL_NETLIST) $(NETLIST)
	EQUIV_SCAN=1 $(call equivalence,$(BUILD)/equivalence_placed,$(GLOBAL_NETLIST),$(SYNTH)/stages,$(TOP),$(RTL_FILES))

# The routed, scan-inserted netlist that the hand-off target writes, with
# its tree, balance, hold and repair buffers and diodes, proved against the
# RTL with scan held off. ROUTED_NETLIST names another copy to prove.
ROUTED_NETLIST ?= $(HANDOFF)/$(LAYOUT_GRADE)/$(TOP).v

.PHONY: equivalence-routed
equivalence-routed: $(NETLIST)
	test -s $(ROUTED_NETLIST)
	mkdir -p $(BUILD)/equivalence_routed
	grep -oE '^ *sky130_fd_sc_hd__[a-z0-9_]+ spare_[0-9]+_[a-z0-9_]+' $(ROUTED_NETLIST) | awk '{ print $$2 }' \
	  > $(BUILD)/equivalence_routed/spares.txt
	EQUIV_SCAN=1 EQUIV_LET_OFF=$(abspath $(BUILD)/equivalence_routed/spares.txt) \
	  $(call equivalence,$(BUILD)/equivalence_routed,$(ROUTED_NETLIST),$(SYNTH)/stages,$(TOP),$(RTL_FILES))

.PHONY: four-state reset-random scan-shift

# Bench runs in four states, failing on an unknown control output
FOUR_STATE ?= build/fourstate

four-state: $(RTL_DONE)
	LYSSA_DESIGN=$(DESIGN_FILE) $(call four_state,$(FOUR_STATE))

# Bench runs from a random start state, each reset alone and both together:
# RESET_RUNS=short in CI, RESET_RUNS=full for every seed
RESET_RUNS ?= short
RESET_RANDOM ?= build/reset_random

reset-random: $(RTL_DONE)
	LYSSA_DESIGN=$(DESIGN_FILE) $(call reset_random,$(RESET_RANDOM),$(RESET_RUNS))

# Every scan chain of a layout's netlist shifted through, against the
# lengths that the stitching step reports: the placed layout in CI, the
# routed one in the sign-off target
SCAN_REPORT := $(WORK)/reports/sky130hd/$(TOP)/base/scan_chains.rpt
SCAN_WORK   ?= build/scan_shift
SCAN_DEF    ?= $(PLACED_DEF)

scan-shift: $(SCAN_DEF) $(VIEWS)/views.done
	LYSSA_VIEWS=$(abspath $(VIEWS)) GATE_SIM="$(GATE_SIM)" scripts/scan_shift.sh $(SCAN_DEF) $(SCAN_REPORT) $(SCAN_WORK)

# ===========================================================================
# Sign-off
# ===========================================================================

# Both layouts side by side at the router's pinned eight threads, then the
# checks in three lanes: sign-off runs in two, at most two at a time since
# each takes up to about 15 GB, and the own checks and the ECO's layout
# steps in the third. Every step runs unless a step that it needs failed,
# and any failure fails the target. Within a lane each step runs alone, and
# the stock flow's make takes no parallel jobs, whose stage targets are made
# as side effects of one another. SIGNOFF_ARGS=--record adds the runs'
# figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 6
.PHONY: signoff layout-base layout-compact base-digest compact-digest
.PHONY: so-base-75 so-base-83 so-compact so-eco-75 so-eco-83 so-uhd-75 so-uhd-83
.PHONY: checks-base checks-compact eco-prep eco-post uhd-prep uhd-post
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 2 layout-base layout-compact || status=1; \
	$(MAKE) --no-print-directory -j 3 -k so-base-75 so-base-83 so-compact so-eco-75 so-eco-83 so-uhd-75 so-uhd-83 \
	  checks-base checks-compact eco-prep eco-post uhd-prep uhd-post || status=1; \
	exit $$status

layout-base:
	$(MAKE) --no-print-directory -j1 gds LAYOUT=base THREADS=$(BASE_THREADS)

layout-compact:
	$(MAKE) --no-print-directory -j1 gds LAYOUT=compact THREADS=$(BASE_THREADS)

# first lane: the base at both grades, then the ECO at 83 MHz
so-base-75:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

so-base-83: | so-base-75
	signoff run signoff/$(TOP)_83mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

so-eco-83: eco-prep | so-base-83
	signoff run signoff/$(TOP)_83mhz_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

so-uhd-83: uhd-prep | so-eco-83
	signoff run signoff/$(TOP)_83mhz_uhd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# second lane: the derivative, then the ECO at 75 MHz
so-compact:
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

so-eco-75: eco-prep | so-compact
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

so-uhd-75: uhd-prep | so-eco-75
	signoff run signoff/$(TOP)_uhd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# third lane: the base's digest and own checks, the ECO's layout steps, the
# derivative's own checks and the ECO's own checks and views
checks-base:
	status=0; \
	$(MAKE) --no-print-directory -j1 base-digest || status=1; \
	$(MAKE) --no-print-directory -j1 layout-checks LAYOUT=base THREADS=2 || status=1; \
	exit $$status

eco-prep: | checks-base
	$(MAKE) --no-print-directory -j1 eco-synth LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 eco-layout LAYOUT=base THREADS=$(BASE_THREADS)
	$(MAKE) --no-print-directory -j1 eco-equivalence LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 eco-equivalence-negative LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 eco-bench LAYOUT=base

checks-compact: | eco-prep
	status=0; \
	$(MAKE) --no-print-directory -j1 compact-digest || status=1; \
	$(MAKE) --no-print-directory -j1 layout-checks LAYOUT=compact THREADS=2 || status=1; \
	exit $$status

eco-post: eco-prep | checks-compact
	status=0; \
	$(MAKE) --no-print-directory -j1 eco-checks LAYOUT=base || status=1; \
	$(MAKE) --no-print-directory -j1 eco-handoff LAYOUT=base || status=1; \
	exit $$status

# The UHD ECO's layout and proofs follow the flag ECO's, whose layout is its
# start, and its own checks follow the flag ECO's.
uhd-prep: eco-prep | eco-post
	$(MAKE) --no-print-directory -j1 uhd-synth LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 uhd-start LAYOUT=base
	$(MAKE) --no-print-directory -j1 uhd-rounds LAYOUT=base
	$(MAKE) --no-print-directory -j1 uhd-equivalence-routed LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 uhd-equivalence-negative LAYOUT=base THREADS=2
	$(MAKE) --no-print-directory -j1 uhd-bench LAYOUT=base

uhd-post: uhd-prep
	status=0; \
	$(MAKE) --no-print-directory -j1 uhd-checks LAYOUT=base || status=1; \
	$(MAKE) --no-print-directory -j1 uhd-handoff LAYOUT=base || status=1; \
	exit $$status

# Sign-off and the own checks of the layout that LAYOUT names, one after
# the other; the derivative adds its benches on the routed netlist, the
# drive rule on its placed and routed databases, its hold repair against
# the base's and the floorplan check's spoilt copies.
SIGNOFF_TOMLS_base    := signoff/$(TOP).toml signoff/$(TOP)_83mhz.toml
SIGNOFF_TOMLS_compact := signoff/$(TOP)_compact.toml
LAYOUT_CHECKS_base    := clock-slew-negative
LAYOUT_CHECKS_compact := routed-bench eco-reach-placed eco-reach-routed hold-classes-compact check-floorplan-negative

.PHONY: layout-signoff layout-checks
layout-signoff:
	status=0; \
	for toml in $(SIGNOFF_TOMLS_$(LAYOUT)); do \
	  signoff run $$toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	exit $$status

layout-checks:
	status=0; \
	for target in check-floorplan check-trunk clock-report clock-slew derated-timing sram-margin handoff handoff-check \
	  equivalence-routed four-state $(LAYOUT_CHECKS_$(LAYOUT)); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(FINAL_DEF) || status=1; \
	exit $$status

# The released base must come out bit for bit as in run 025: its routed DEF
# and database are compared with the sums of that run.
BASE_BUILD   := build/flow
BASE_RESULTS := $(abspath $(BASE_BUILD))/orfs/results/sky130hd/$(TOP)/base
BASE_DEF_MD5 := 42548110f1c91b445aa6b03f09175dd9
BASE_ODB_MD5 := 17b179406d46fbba189a5f85db7c5429

COMPACT_BUILD   := build/compact
COMPACT_DEF_MD5 := fdd4f640aed95ee9144a14aab0fd0eaa
COMPACT_ODB_MD5 := 76de009841ff53124fd5d9bd45dc421b

base-digest:
	scripts/base_digest.sh $(BASE_BUILD)/$(TOP)_final.def $(BASE_DEF_MD5) $(BASE_RESULTS)/6_final.odb $(BASE_ODB_MD5)

# The derivative of release 1.4 must come out as in run 020 too.
compact-digest:
	scripts/base_digest.sh $(COMPACT_BUILD)/$(TOP)_final.def $(COMPACT_DEF_MD5) \
	  $(abspath $(COMPACT_BUILD))/orfs/results/sky130hd/$(TOP)/base/6_final.odb $(COMPACT_ODB_MD5)

# ===========================================================================
# Metal-only ECO on the spare cells of release 1.2
# ===========================================================================

# The change is a patch to a copy of rtl/ under build/eco, and flow/eco.tcl
# maps it onto the spare cells of a copy of the routed base, whose folder
# ECO_BASE names (6_final.odb, lyssa_cabac_final.def, NAMES.txt). rtl/ and
# the base's scripts stay as they are. The router's result depends on its
# thread count, so the base is built at the release's eight threads whatever
# THREADS the ECO's own steps use.
BASE_THREADS := 8
ECO_BASE     ?= $(BUILD)/base
ECO          := build/eco
ECO_PATCH    := eco/error_seen.patch
ECO_BENCH    := eco/lyssa_eco_tb.sv
ECO_RTL      := $(ECO)/rtl
ECO_FILES     = $(patsubst rtl/%,$(ECO_RTL)/%,$(BASE_RTL_FILES))
ECO_DESIGN   := $(ECO)/design.json
ECO_SYNTH    := $(ECO)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_START    := $(ECO)/start
ECO_LAYOUT   := $(ECO)/layout
ECO_DEF      := $(ECO)/$(TOP)_eco.def
ECO_GDS      := $(ECO)/$(TOP).gds
ECO_ROUTED   := $(ECO)/$(TOP)_eco.v
ECO_WORK     := $(abspath $(ECO)/orfs)
ECO_RESULTS  := $(ECO_WORK)/results/sky130hd/$(TOP)/eco
ECO_REPORTS  := $(ECO)/reports
ECO_HANDOFF  := $(ECO)/handoff

ECO_FLOW = mkdir -p $(ECO_WORK) && env LYSSA_BUILD=$(abspath $(BUILD)) \
  $(MAKE) --no-print-directory -j1 -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(THREADS) $(FLOW_TOOLS)

.PHONY: eco eco-steps eco-rtl eco-synth eco-layout eco-equivalence eco-equivalence-negative eco-bench eco-signoff
.PHONY: eco-checks eco-handoff eco-reach

$(ECO)/rtl.done: $(ECO_PATCH) $(BASE_RTL_FILES) design.json $(GRADE_DESIGN) scripts/eco_design.py
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO) --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_RTL) > $(ECO_DESIGN)
	python3 scripts/eco_design.py $(GRADE_DESIGN) $(ECO_RTL) > $(ECO)/design_83mhz.json
	touch $@

eco-rtl: $(ECO)/rtl.done

$(ECO_NETLIST): $(ECO)/rtl.done $(VIEWS)/views.done $(FUNC_SDC) $(SDC_COMMON) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_SYNTH)
	env LYSSA_SCAN_FREE=1 $(call synthesize,$(ECO_SYNTH),$(VIEWS),$(FUNC_SDC),$(THREADS),$(TOP),$(ECO_FILES)) \
	  2>&1 | tee $(ECO_SYNTH)/synth.log

eco-synth: $(ECO_NETLIST)

# The base of this checkout: its routed database, DEF and spare cells
$(BUILD)/base/NAMES.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.odb $(FINAL_DEF) $(@D)/
	grep -E '^ *- spare_[0-9]+_[a-z0-9_]+ sky130' $(FINAL_DEF) | awk '{ print $$2, $$3 }' > $@
	test -s $@

# The base is copied afresh on every run, and the ECO's DEF goes through
# the flow's own GDS merge and the port copy of FINAL_GDS. The router may
# change no net beyond those that the script lists as touched, and a list
# without one of them must fail that comparison.
eco-layout: $(VIEWS)/views.done $(ECO_BASE)/NAMES.txt
	rm -rf $(ECO_START) $(ECO_LAYOUT) $(ECO_WORK)
	mkdir -p $(ECO_START) $(ECO_LAYOUT) $(ECO_RESULTS) $(ECO_WORK)/logs/sky130hd/$(TOP)/eco
	for file in 6_final.odb $(TOP)_final.def NAMES.txt; do \
	  cp $(ECO_BASE)/$$file $(ECO_START)/ || exit 1; \
	done
	cd $(ECO_START) && md5sum $(TOP)_final.def 6_final.odb | tee base.md5
	scripts/base_digest.sh $(ECO_START)/$(TOP)_final.def $(BASE_DEF_MD5) $(ECO_START)/6_final.odb $(BASE_ODB_MD5)
	LYSSA_ECO_START=$(ECO_START)/6_final.odb LYSSA_ECO_NAMES=$(ECO_START)/NAMES.txt LYSSA_ECO_OUT=$(ECO_LAYOUT) \
	  LYSSA_ECO_SDC=$(FUNC_SDC_75mhz) LYSSA_VIEWS=$(abspath $(VIEWS)) \
	  $(layout_eco) 2>&1 | tee $(ECO_LAYOUT)/eco.log
	cp $(ECO_LAYOUT)/$(TOP)_eco.def $(ECO_DEF)
	python3 scripts/eco_nets.py $(ECO_START)/$(TOP)_final.def $(ECO_DEF) $(ECO_LAYOUT)/touched_nets.txt \
	  | tee $(ECO_LAYOUT)/nets.rpt
	tail -n +2 $(ECO_LAYOUT)/touched_nets.txt > $(ECO_LAYOUT)/touched_short.txt
	! python3 scripts/eco_nets.py $(ECO_START)/$(TOP)_final.def $(ECO_DEF) $(ECO_LAYOUT)/touched_short.txt \
	  > $(ECO_LAYOUT)/nets_negative.rpt 2>&1
	tail -n 1 $(ECO_LAYOUT)/nets_negative.rpt
	$(call layout_netlist,$(ECO_LAYOUT)/$(TOP)_eco.odb,$(ECO_ROUTED))
	cp $(ECO_DEF) $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
	klayout -b -r scripts/gds_pins.py -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$(ECO_GDS) -rd top=$(TOP)

# The ECO's routed netlist against the patched RTL, scan held off and the
# unused spares let off by name
eco-equivalence: $(ECO_NETLIST)
	test -s $(ECO_ROUTED)
	EQUIV_SCAN=1 EQUIV_LET_OFF=$(ECO_LAYOUT)/spares_unused.txt \
	  $(call equivalence,$(ECO)/equivalence,$(ECO_ROUTED),$(ECO_SYNTH)/stages,$(TOP),$(ECO_FILES))

# The same proof on a copy with the data inputs of the spare mux swapped
# must end in a difference (exit 1).
eco-equivalence-negative: $(ECO_NETLIST)
	mkdir -p $(ECO)/negative
	python3 scripts/swap_pins.py $(ECO_ROUTED) \
	  $$(awk '$$1 == "select" { print $$2 }' $(ECO_LAYOUT)/spares_used.txt) A0 A1 > $(ECO)/negative/$(TOP)_swapped.v
	status=0; \
	EQUIV_SCAN=1 EQUIV_LET_OFF=$(ECO_LAYOUT)/spares_unused.txt \
	  $(call equivalence,$(ECO)/equivalence_negative,$(ECO)/negative/$(TOP)_swapped.v,$(ECO_SYNTH)/stages,$(TOP),$(ECO_FILES)) \
	  > $(ECO)/negative/equivalence.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(ECO)/negative/equivalence.log $(call equivalence_log,$(ECO)/equivalence_negative) | tail -n 1; \
	test $$status -eq 1

# The ECO bench passes on the patched RTL and on the ECO's routed netlist,
# and fails on the unpatched RTL.
ECO_SRAM_MODELS := $(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),tb/models/$(macro).v)

eco-bench: $(ECO)/rtl.done
	mkdir -p $(ECO)/bench
	$(GATE_SIM) $(ECO)/bench/patched lyssa_eco_tb $(ECO_FILES) $(ECO_SRAM_MODELS) $(ECO_BENCH) \
	  > $(ECO)/bench/patched.log 2>&1; grep -q '^BENCH PASS' $(ECO)/bench/patched.log
	$(GATE_SIM) $(ECO)/bench/routed lyssa_eco_tb $(ECO_ROUTED) $(ECO_SRAM_MODELS) $(ECO_BENCH) \
	  > $(ECO)/bench/routed.log 2>&1; grep -q '^BENCH PASS' $(ECO)/bench/routed.log
	! $(GATE_SIM) $(ECO)/bench/unpatched lyssa_eco_tb $(BASE_RTL_FILES) $(ECO_SRAM_MODELS) $(ECO_BENCH) \
	  > $(ECO)/bench/unpatched.log 2>&1
	grep -q '^BENCH FAIL' $(ECO)/bench/unpatched.log
	grep -h '^BENCH' $(ECO)/bench/patched.log $(ECO)/bench/routed.log $(ECO)/bench/unpatched.log

# Both grades, with the same frozen table: a spare-cell fix that breaks the
# 83 MHz grade fails here even where the 75 MHz grade passes.
eco-signoff:
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_83mhz_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The base's own checks on the ECO layout, then the new paths' slack at
# both grades from the derated timing's parasitics
eco-checks:
	status=0; \
	for target in check-trunk clock-report clock-slew derated-timing; do \
	  $(MAKE) --no-print-directory $$target CHECK_DEF=$(ECO_DEF) CHECK_REPORTS=$(ECO_REPORTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(ECO_DEF) SCAN_WORK=$(ECO)/scan_shift || status=1; \
	for pair in $(GRADE_SDCS); do \
	  grade=$${pair%%:*}; sdc=$${pair#*:}; \
	  LYSSA_DEF=$(ECO_DEF) LYSSA_SDC=$${sdc} LYSSA_SPEF=$(ECO_REPORTS)/derated_func_$${grade}.spef \
	    LYSSA_USED=$(ECO_LAYOUT)/spares_used.txt $(OPEN_TOOL) scripts/eco_paths.tcl 2>&1 \
	    | tee $(ECO_REPORTS)/paths_$${grade}.rpt || status=1; \
	done; \
	exit $$status

# Hand-off views of the ECO layout at both grades, in a folder of their own
# so that no base netlist or parasitics stand beside its GDS, with the spares
# that the ECO used and those left unused, read back by the hand-off check
eco-handoff:
	rm -rf $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff-layout HANDOFF=$(ECO_HANDOFF) HANDOFF_DEF=$(ECO_DEF) HANDOFF_GDS=$(ECO_GDS)
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory handoff-grade-$$grade HANDOFF=$(ECO_HANDOFF) HANDOFF_DEF=$(ECO_DEF) \
	    HANDOFF_GDS=$(ECO_GDS) || exit 1; \
	done
	cp $(ECO_LAYOUT)/spares_unused.txt $(ECO_LAYOUT)/spares_used.txt $(ECO_HANDOFF)/
	$(MAKE) --no-print-directory handoff-check HANDOFF_IN=$(ECO_HANDOFF)

# Base nets that an ECO is likely to tap (the register block's outputs and
# decode, the units' control state), each against the drive rule of the
# specification with the wire to the farthest cell of its nearest cluster.
# REACH_DB names the database (the release base by default), REACH_ESTIMATE=1
# takes the loads of a placed one from the placement estimate, and
# REACH_REQUIRE names the groups in which a net over the rule fails.
REACH_DB       ?= $(ECO_BASE)/6_final.odb
REACH_OUT      ?= $(ECO_REPORTS)
REACH_ESTIMATE ?= 0
REACH_REQUIRE  ?=

eco-reach: $(VIEWS)/views.done $(REACH_DB)
	mkdir -p $(REACH_OUT)
	LYSSA_ECO_START=$(REACH_DB) LYSSA_ECO_SDC=$(FUNC_SDC_75mhz) LYSSA_VIEWS=$(abspath $(VIEWS)) \
	  LYSSA_REACH_ESTIMATE=$(REACH_ESTIMATE) LYSSA_REACH=$(REACH_OUT)/reach.txt $(layout_reach) > $(REACH_OUT)/reach.log 2>&1
	python3 scripts/eco_reach.py $(REACH_OUT)/reach.txt $(if $(REACH_REQUIRE),--require $(REACH_REQUIRE)) \
	  | tee $(REACH_OUT)/reach.rpt

# The derivative's drive rule on its placed and its routed database: no net
# of the register half over the rule
.PHONY: eco-reach-placed eco-reach-routed
eco-reach-placed:
	$(MAKE) --no-print-directory eco-reach REACH_DB=$(RESULTS)/3_place.odb REACH_OUT=$(BUILD)/reports/reach_placed \
	  REACH_ESTIMATE=1 REACH_REQUIRE=register_axil,decode_axil

eco-reach-routed:
	$(MAKE) --no-print-directory eco-reach REACH_DB=$(RESULTS)/6_final.odb REACH_OUT=$(BUILD)/reports/reach_routed \
	  REACH_REQUIRE=register_axil,decode_axil

# The derivative's hold repair by class beside the release base's
.PHONY: hold-classes-compact
hold-classes-compact:
	$(MAKE) --no-print-directory hold-classes HOLD_LAYOUTS="$(BASE_BUILD) $(BUILD)"

# Logic power of the base and the derivative by class and unit, from their
# routed layouts and the parasitics, activity and port loads of their
# sign-off runs' power checks; each table must add up to its sign-off
# figure. Nothing is built.
POWER_LAYOUTS := base:$(BASE_BUILD):$(TOP) compact:build/compact:$(TOP)_compact
POWER_REPORTS := build/compact/reports/power_classes

.PHONY: power-classes
power-classes:
	rm -rf $(POWER_REPORTS)
	mkdir -p $(POWER_REPORTS)
	for entry in $(POWER_LAYOUTS); do \
	  IFS=: read -r name folder level <<< "$$entry"; \
	  LYSSA_DEF=$$folder/$(TOP)_final.def LYSSA_VIEWS=$$(realpath -m $$folder/views) LYSSA_SIGNOFF=build/signoff/$$level \
	  LYSSA_OUT=$(POWER_REPORTS)/$$name.tsv openroad -exit -no_init -no_splash -threads 1 scripts/power_nets.tcl \
	    > $(POWER_REPORTS)/$$name.log 2>&1 \
	    || { reason=$$(grep -m 1 -E '^power_nets:|^\[ERROR|^Error' $(POWER_REPORTS)/$$name.log); \
	         echo "power-classes: $$name: $${reason:-the open tool failed} (log: $(POWER_REPORTS)/$$name.log)"; exit 1; }; \
	done
	python3 scripts/power_nets.py $(POWER_REPORTS)/base.tsv $(POWER_REPORTS)/compact.tsv \
	  build/signoff/$(TOP)/power/instances.tsv build/signoff/$(TOP)_compact/power/instances.tsv \
	  | tee $(POWER_REPORTS)/tables.txt

# The derivative's floorplan check on spoilt copies of its placed layout,
# each of which it must fail
.PHONY: check-floorplan-negative
check-floorplan-negative: $(PLACED_DEF)
	LYSSA_VIEWS=$(abspath $(VIEWS)) LYSSA_CONFIG=$(CONFIG) scripts/check_floorplan_negative.sh $(PLACED_DEF) \
	  $(BUILD)/floorplan_negative

# The locked benches on the routed netlist of the hand-off: the top-level
# bench's runs, the extra bench's and the ECO bench's, each of which must
# pass
.PHONY: routed-bench
routed-bench: $(RTL_DONE)
	test -s $(ROUTED_NETLIST)
	GATE_SIM="$(GATE_SIM)" python3 scripts/routed_bench.py $(DESIGN_FILE) $(SIGNOFF_TOMLS_$(LAYOUT)) \
	  $(ROUTED_NETLIST) $(BUILD)/routed_bench

# The ECO's steps in order on the base of this checkout; the first failure
# stops them. The layout step runs at the release's eight threads, as in
# make signoff, since the router's result depends on the thread count.
eco-steps:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout THREADS=$(BASE_THREADS)
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory eco-equivalence-negative
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-handoff

eco:
	$(MAKE) --no-print-directory gds THREADS=$(BASE_THREADS)
	$(MAKE) --no-print-directory eco-steps

# ===========================================================================
# UHD frame ECO on the routed release 1.3 layout
# ===========================================================================

# The RTL is the frozen RTL with the CONFIG flag patch and then the UHD
# patch applied to a copy in build/uhd. The twice-patched RTL is
# synthesized whole, for sign-off's equivalence and as the source of the
# logic that the layout ECO adds.
UHD         := build/uhd
UHD_PATCHES := eco/error_seen.patch eco/uhd.patch
UHD_RTL     := $(UHD)/rtl
UHD_FILES    = $(patsubst rtl/%,$(UHD_RTL)/%,$(BASE_RTL_FILES))
UHD_DESIGN  := $(UHD)/design.json
UHD_SYNTH   := $(UHD)/synth
UHD_NETLIST := $(UHD_SYNTH)/$(TOP).v
UHD_BENCH   := tests/uhd/lyssa_uhd_tb.sv
UHD_TOMLS   := signoff/$(TOP)_uhd.toml signoff/$(TOP)_83mhz_uhd.toml
UHD_FROZEN  := signoff/$(TOP)_uhd_frozen.toml

.PHONY: uhd-rtl uhd-synth uhd-equivalence uhd-function uhd-early

$(UHD)/rtl.done: $(UHD_PATCHES) $(BASE_RTL_FILES) design.json $(GRADE_DESIGN) scripts/eco_design.py
	rm -rf $(UHD_RTL)
	mkdir -p $(UHD)
	cp -r rtl $(UHD_RTL)
	for patch in $(UHD_PATCHES); do \
	  patch -p1 -d $(UHD) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(UHD_RTL) > $(UHD_DESIGN)
	python3 scripts/eco_design.py $(GRADE_DESIGN) $(UHD_RTL) > $(UHD)/design_83mhz.json
	touch $@

uhd-rtl: $(UHD)/rtl.done

$(UHD_NETLIST): $(UHD)/rtl.done $(VIEWS)/views.done $(FUNC_SDC) $(SDC_COMMON) tools/synth.tcl tools/tools.mk
	mkdir -p $(UHD_SYNTH)
	env LYSSA_SCAN_FREE=1 $(call synthesize,$(UHD_SYNTH),$(VIEWS),$(FUNC_SDC),$(THREADS),$(TOP),$(UHD_FILES)) \
	  2>&1 | tee $(UHD_SYNTH)/synth.log

uhd-synth: $(UHD_NETLIST)

uhd-equivalence: $(UHD_NETLIST)
	$(call equivalence,$(UHD)/equivalence,$(UHD_NETLIST),$(UHD_SYNTH)/stages,$(TOP),$(UHD_FILES))

# The locked benches, the flag bench and the UHD bench with coverage and
# mutants on the twice-patched RTL, in a folder of their own
uhd-function: $(UHD)/rtl.done
	signoff run signoff/$(TOP)_uhd.toml --only lock,design,bench,coverage,mutants --out build/signoff/uhd_function

# The resolve stage's unit bench on the twice-patched RTL, and on the
# release 1.3 RTL, whose 25-bit run must fail the runs past 2^25 bits
.PHONY: uhd-unit
uhd-unit: $(UHD)/rtl.done
	RTL_BITS=$(UHD_RTL)/lyssa_coder_bits.sv BUILD=$(abspath $(UHD))/unit_patched sh tests/unit/coder_bits/run.sh
	! RTL_BITS=rtl/lyssa_coder_bits.sv BUILD=$(abspath $(UHD))/unit_release sh tests/unit/coder_bits/run.sh \
	  > $(UHD)/unit_release.log 2>&1
	grep -E '^(pass|FAIL)|passed' $(UHD)/unit_release.log

# Both grades' constraints on the synthesized netlist
uhd-early: $(UHD_NETLIST)
	for toml in $(UHD_TOMLS); do \
	  signoff run $$toml --early $(UHD_NETLIST) || exit 1; \
	done

# The layout ECO starts from the flag ECO's routed layout of this checkout,
# which must come out with the sums of its release run. The logic that the
# patch adds is synthesized alone, the points of release 1.3 that it
# changes are found in the start's netlist by simulation, and the new cells
# take decap sites near the cells that they join.
UHD_START      := $(UHD)/start
UHD_PATCH      := $(UHD)/patch
UHD_LAYOUT     := $(UHD)/layout
UHD_DEF        := $(UHD)/$(TOP)_uhd.def
UHD_GDS        := $(UHD)/$(TOP).gds
UHD_ROUTED     := $(UHD)/$(TOP)_uhd.v
UHD_REPORTS    := $(UHD)/reports
UHD_HANDOFF    := $(UHD)/handoff
UHD_WORK       := $(abspath $(UHD)/orfs)
UHD_RESULTS    := $(UHD_WORK)/results/sky130hd/$(TOP)/uhd
START_DEF_MD5  := 3340017d98fc3526a43b7d10d59bc0e6
START_ODB_MD5  := 13e4aa5ee1eee6c1313f3b45cdda6dbe
LIBERTY_SLOW   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

UHD_FLOW = mkdir -p $(UHD_WORK) && env LYSSA_BUILD=$(abspath $(BUILD)) \
  $(MAKE) --no-print-directory -j1 -C $(UHD_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(UHD_WORK) FLOW_VARIANT=uhd NUM_CORES=$(THREADS) $(FLOW_TOOLS)

.PHONY: uhd-start uhd-patch uhd-layout uhd-equivalence-routed uhd-equivalence-negative uhd-bench
.PHONY: uhd-signoff uhd-checks uhd-handoff uhd-steps

uhd-start:
	rm -rf $(UHD_START)
	mkdir -p $(UHD_START)
	cp $(ECO_LAYOUT)/$(TOP)_eco.odb $(ECO_DEF) $(ECO_ROUTED) $(ECO_LAYOUT)/spares_unused.txt $(UHD_START)/
	cd $(UHD_START) && md5sum $(TOP)_eco.def $(TOP)_eco.odb | tee start.md5
	scripts/base_digest.sh $(UHD_START)/$(TOP)_eco.def $(START_DEF_MD5) $(UHD_START)/$(TOP)_eco.odb $(START_ODB_MD5)

$(UHD)/logic/uhd_logic.v: eco/uhd_logic.sv tools/synth_logic.tcl tools/tools.mk
	mkdir -p $(UHD)/logic
	$(call synthesize_logic,$(UHD)/logic,uhd_logic,eco/uhd_logic.sv) > $(UHD)/logic/synth.log 2>&1

$(UHD)/run_logic/uhd_run_logic.v: eco/uhd_run_logic.sv tools/synth_logic.tcl tools/tools.mk
	mkdir -p $(UHD)/run_logic
	$(call synthesize_logic,$(UHD)/run_logic,uhd_run_logic,eco/uhd_run_logic.sv) > $(UHD)/run_logic/synth.log 2>&1

UHD_SIZES := $(UHD)/sizes.txt

uhd-patch: $(UHD)/logic/uhd_logic.v $(UHD)/run_logic/uhd_run_logic.v
	test -s $(UHD_START)/$(TOP)_eco.v
	rm -rf $(UHD_PATCH)
	touch $(UHD_SIZES)
	python3 scripts/uhd_logic.py --sizes $(UHD_SIZES) $(UHD_START)/$(TOP)_eco.v $(UHD)/logic/uhd_logic.v \
	  $(UHD)/run_logic/uhd_run_logic.v $(LIBERTY_SLOW) $(UHD_PATCH) | tee $(UHD_PATCH).log
	python3 scripts/uhd_place.py $(UHD_START)/$(TOP)_eco.def $(CELL_LEF) $(UHD_PATCH)/changes.txt \
	  $(UHD_PATCH)/placement.txt | tee -a $(UHD_PATCH).log
	diff $(UHD_FROZEN) $(UHD_PATCH)/frozen.toml \
	  || { echo "uhd-patch: $(UHD_FROZEN) differs from the patch's cells"; exit 1; }

# The router's result depends on its thread count, so the layout step runs
# at the release's eight threads. Its DEF goes through the flow's own GDS
# merge and the port copy, as the flag ECO's does.
uhd-layout: $(VIEWS)/views.done
	rm -rf $(UHD_LAYOUT) $(UHD_WORK)
	mkdir -p $(UHD_LAYOUT) $(UHD_RESULTS) $(UHD_WORK)/logs/sky130hd/$(TOP)/uhd
	LYSSA_UHD_OUT=$(UHD_LAYOUT) LYSSA_UHD_IN=$(UHD_START)/$(TOP)_eco.odb LYSSA_UHD_CHANGES=$(UHD_PATCH)/changes.txt \
	  LYSSA_UHD_PLACEMENT=$(UHD_PATCH)/placement.txt LYSSA_UHD_FLOPS=$(UHD_PATCH)/flops.txt \
	  LYSSA_VIEWS=$(abspath $(VIEWS)) LYSSA_UHD_SDC=$(FUNC_SDC_83mhz) \
	  $(call layout_uhd,layout) > $(UHD_LAYOUT)/layout.log 2>&1 \
	  || { grep -E '^(Error|uhd_eco:)' $(UHD_LAYOUT)/layout.log | tail -n 5; exit 1; }
	grep -E '^uhd_eco:' $(UHD_LAYOUT)/layout.log
	$(call layout_to_def,$(UHD_LAYOUT)/uhd_layout.odb,$(UHD_DEF))
	$(call layout_netlist,$(UHD_LAYOUT)/uhd_layout.odb,$(UHD_ROUTED))
	cp $(UHD_DEF) $(UHD_RESULTS)/6_final.def
	$(UHD_FLOW) do-gds
	klayout -b -r scripts/gds_pins.py -rd in_gds=$(UHD_RESULTS)/6_final.gds -rd out_gds=$(UHD_GDS) -rd top=$(TOP)
	cd $(UHD) && md5sum $(TOP)_uhd.def layout/uhd_layout.odb | tee uhd.md5

# Sizing rounds: each reads the routed layout at the slow corner, gives a
# stronger master to every added cell whose slew, load or setup slack is
# out of bounds, and places and routes the patch again from the start with
# those masters. The rounds end when one changes nothing, at most six.
.PHONY: uhd-size uhd-rounds
uhd-size:
	LYSSA_UHD_OUT=$(UHD_LAYOUT) LYSSA_UHD_IN=$(UHD_LAYOUT)/uhd_layout.odb LYSSA_UHD_SIZES=$(UHD_SIZES) \
	  LYSSA_UHD_FLOPS=$(UHD_PATCH)/flops.txt LYSSA_VIEWS=$(abspath $(VIEWS)) LYSSA_UHD_SDC=$(FUNC_SDC_83mhz) \
	  $(call layout_uhd,size) > $(UHD_LAYOUT)/size.log 2>&1 \
	  || { grep -E '^(Error|uhd_eco:)' $(UHD_LAYOUT)/size.log | tail -n 5; exit 1; }
	grep -E '^uhd_eco:' $(UHD_LAYOUT)/size.log

uhd-rounds:
	rm -f $(UHD_SIZES)
	touch $(UHD_SIZES)
	for round in 1 2 3 4 5 6; do \
	  echo "uhd-rounds: round $$round"; \
	  $(MAKE) --no-print-directory uhd-patch || exit 1; \
	  $(MAKE) --no-print-directory uhd-layout THREADS=$(BASE_THREADS) || exit 1; \
	  $(MAKE) --no-print-directory uhd-size THREADS=$(BASE_THREADS) || exit 1; \
	  if cmp -s $(UHD_LAYOUT)/sizes.txt $(UHD_SIZES); then \
	    echo "uhd-rounds: round $$round changed no master"; cp $(UHD_LAYOUT)/sizing.rpt $(UHD)/sizing.rpt; exit 0; \
	  fi; \
	  cp $(UHD_LAYOUT)/sizes.txt $(UHD_SIZES); \
	done; \
	echo "uhd-rounds: masters still change after six rounds"; exit 1

# The routed netlist against the twice-patched RTL, scan held off and the
# unused spares let off by name, and a copy with the data and scan inputs
# of a new flop swapped, which must end in a difference
uhd-equivalence-routed: $(UHD_NETLIST)
	test -s $(UHD_ROUTED)
	EQUIV_SCAN=1 EQUIV_LET_OFF=$(UHD_START)/spares_unused.txt \
	  $(call equivalence,$(UHD)/equivalence_routed,$(UHD_ROUTED),$(UHD_SYNTH)/stages,$(TOP),$(UHD_FILES))

uhd-equivalence-negative: $(UHD_NETLIST)
	mkdir -p $(UHD)/negative
	python3 scripts/swap_pins.py $(UHD_ROUTED) '\u_binarizer.u_front.pos_x[7]$$_DFFE_PP0P_' D SCD \
	  > $(UHD)/negative/$(TOP)_swapped.v
	status=0; \
	EQUIV_SCAN=1 EQUIV_LET_OFF=$(UHD_START)/spares_unused.txt \
	  $(call equivalence,$(UHD)/equivalence_negative,$(UHD)/negative/$(TOP)_swapped.v,$(UHD_SYNTH)/stages,$(TOP),$(UHD_FILES)) \
	  > $(UHD)/negative/equivalence.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(UHD)/negative/equivalence.log $(call equivalence_log,$(UHD)/equivalence_negative) | tail -n 1; \
	test $$status -eq 1

# The locked benches, the flag bench and the UHD bench on the routed
# netlist from a random two-state start, as the sign-off command's gate runs
# start; the UHD workload's bins a cycle on the twice-patched RTL and on the
# routed netlist against the goal of 1.5; and the UHD workload on the
# release 1.3 RTL, where it must fail. From unknown memories in four states
# the locked workload fails on the routed netlist (specification 17.7), and
# uhd-bench-four-state keeps that run.
UHD_GOAL := 1.5

uhd-bench: $(UHD)/rtl.done $(ECO)/rtl.done
	test -s $(UHD_ROUTED)
	status=0; \
	mkdir -p $(UHD)/bench; \
	GATE_SIM="$(GATE_SIM_RANDOM)" python3 scripts/routed_bench.py $(UHD_DESIGN) signoff/$(TOP)_uhd.toml \
	  $(UHD_ROUTED) $(UHD)/routed_bench | tee $(UHD)/routed_bench.log || status=1; \
	$(GATE_SIM) $(UHD)/bench/patched lyssa_uhd_tb $(UHD_FILES) $(ECO_SRAM_MODELS) $(UHD_BENCH) +test=uhd_workload \
	  > $(UHD)/bench/patched.log 2>&1 || status=1; \
	routed=$$(sed -n 's/^PASS lyssa_uhd_tb +test=uhd_workload (exit 0, \(.*\))$$/\1/p' $(UHD)/routed_bench.log); \
	for log in $(UHD)/bench/patched.log $${routed:-$(UHD)/routed_bench/none.log}; do \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  figure=$$(awk '$$1 == "FIGURE" && $$2 == "uhd_bins_per_cycle" { print $$3 }' $$log); \
	  echo "uhd-bench: $$log uhd_bins_per_cycle $${figure:-missing}, goal $(UHD_GOAL)"; \
	  awk -v figure="$$figure" 'BEGIN { exit !(figure != "" && figure + 0 >= $(UHD_GOAL)) }' || status=1; \
	done; \
	! $(GATE_SIM) $(UHD)/bench/release lyssa_uhd_tb $(ECO_FILES) $(ECO_SRAM_MODELS) $(UHD_BENCH) +test=uhd_workload \
	  > $(UHD)/bench/release.log 2>&1 || status=1; \
	grep -q '^BENCH FAIL' $(UHD)/bench/release.log || status=1; \
	grep -h '^BENCH' $(UHD)/bench/patched.log $(UHD)/bench/release.log; \
	exit $$status

.PHONY: uhd-bench-four-state
uhd-bench-four-state:
	test -s $(UHD_ROUTED)
	$(GATE_SIM) $(UHD)/bench/four_state lyssa_cabac_tb $(UHD_ROUTED) $(ECO_SRAM_MODELS) \
	  tb/lyssa_stream_checks.sv tb/lyssa_axil_checks.sv tb/lyssa_cabac_tb.sv +test=workload \
	  > $(UHD)/bench/four_state.log 2>&1; status=$$?; \
	grep -h '^BENCH' $(UHD)/bench/four_state.log | tail -n 2; exit $$status

uhd-signoff:
	status=0; \
	for toml in $(UHD_TOMLS); do \
	  signoff run $$toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

# The base's own checks on the UHD layout: trunk, clock report, derated
# timing of both grades and of shift, scan shift through the chains that
# the layout step reports, and the four-state and random-start runs of the
# twice-patched RTL
uhd-checks:
	status=0; \
	for target in check-trunk clock-report clock-slew derated-timing; do \
	  $(MAKE) --no-print-directory $$target CHECK_DEF=$(UHD_DEF) CHECK_REPORTS=$(UHD_REPORTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(UHD_DEF) SCAN_REPORT=$(UHD_LAYOUT)/scan_chains.rpt \
	  SCAN_WORK=$(UHD)/scan_shift || status=1; \
	LYSSA_DESIGN=$(UHD_DESIGN) $(call four_state,$(UHD)/fourstate) || status=1; \
	LYSSA_DESIGN=$(UHD_DESIGN) $(call reset_random,$(UHD)/reset_random,full) || status=1; \
	exit $$status

# Hand-off views of the UHD layout at both grades, read back by the
# hand-off check
uhd-handoff:
	rm -rf $(UHD_HANDOFF)
	$(MAKE) --no-print-directory handoff-layout HANDOFF=$(UHD_HANDOFF) HANDOFF_DEF=$(UHD_DEF) HANDOFF_GDS=$(UHD_GDS)
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory handoff-grade-$$grade HANDOFF=$(UHD_HANDOFF) HANDOFF_DEF=$(UHD_DEF) \
	    HANDOFF_GDS=$(UHD_GDS) || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-check HANDOFF_IN=$(UHD_HANDOFF)

# The UHD ECO's steps in order on the flag ECO of this checkout; the first
# failure stops them.
uhd-steps:
	$(MAKE) --no-print-directory uhd-synth
	$(MAKE) --no-print-directory uhd-start
	$(MAKE) --no-print-directory uhd-rounds
	$(MAKE) --no-print-directory uhd-equivalence-routed
	$(MAKE) --no-print-directory uhd-equivalence-negative
	$(MAKE) --no-print-directory uhd-bench
	$(MAKE) --no-print-directory uhd-signoff
	$(MAKE) --no-print-directory uhd-checks
	$(MAKE) --no-print-directory uhd-handoff

# ===========================================================================
# Function and CI
# ===========================================================================

# The 83 MHz grade's design file, written from design.json; with
# GRADE_CHECK=1 the committed copy is compared instead
GRADE_ARGS   := design.json 12.0 24.0 $(FUNC_SDC_83mhz)

.PHONY: grade-designs
grade-designs:
ifeq ($(GRADE_CHECK),1)
	python3 scripts/grade_design.py --check $(GRADE_ARGS) $(GRADE_DESIGN)
else
	python3 scripts/grade_design.py $(GRADE_ARGS) > $(GRADE_DESIGN)
endif

# Bench and mutants of the RTL, in a folder of their own
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Cases regenerated and compared, then the model's own checks
model:
	python3 model/generate.py --check
	python3 model/check.py

# Every CI step, with a pass and fail count at the end
ci:
	scripts/ci_steps.sh

clean:
	rm -rf $(BUILD)
