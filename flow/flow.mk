# HOB slice physical flow, included by the top Makefile

.DEFAULT_GOAL := synth

DESIGN       := hob_slice
CONTAINERS   := 6
VARIANT      ?= main
# One thread count for every stage, so that a rebuild gives the same layout
THREADS      := 12
# Python's string hash is seeded per process, and a set walked in that order once
# made the scan reorder stage differ between two clean builds
export PYTHONHASHSEED := 0
FLOW_DIR     := build/flow/$(VARIANT)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

ifeq ($(VARIANT),standin)
RTL_FILES ?= build/flow/standin/standin.sv $(filter-out rtl/$(DESIGN).sv,$(wildcard rtl/*.sv))
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

# LIBRARIES
# LVT first: the first flavour gives the flops and the clock buffers
VT_FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
# Run-time copies of the flop libraries in which a clock gate held open still passes its rising edge
seq_libs = $(foreach vt,$(VT_FLAVOURS),build/flow/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACROS       := fakeram_256x128 fakeram_256x64 fakeram7_128x64
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

export DESIGN CONTAINERS THREADS FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_LIBS := $(call corner_libs,SS) $(call seq_libs,SS) $(MACRO_LIBS)
export FAST_LIBS := $(call corner_libs,FF) $(call seq_libs,FF) $(MACRO_LIBS)
# The typical corner, at which sign-off holds the clock pin slew
export TYPICAL_LIBS := $(call corner_libs,TT) $(call seq_libs,TT) $(MACRO_LIBS)
export FLOW_SETTINGS := flow/floorplan.json

# SYNTHESIS SETTINGS
# Delay-mapping ABC script, no adder map, three flavours: met 800 ps at this size
export SYNTH_LIBS      := $(call corner_libs,SS) $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)
export DFF_LIB_FILE    := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 has no scan twin, and the platform's own list would otherwise leave it to dfflibmap
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
export ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_area.script
export CLOCK_PERIOD_PS := 814.3
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     := 3.898
export ICG_CELL        := ICGx1_ASAP7_75t_R
export ICG_MIN_FLOPS   := 8
export LATCH_MAP_FILE  := $(PLATFORM_DIR)/yoSys/cells_latch_L.v
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL      := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL     := BUFx2_ASAP7_75t_L A Y
export KEEP_MODULES    := sram_256x128 sram_256x64 sram_128x64 clk_core_mux clk_gate clk_test_mux sync_2ff rst_sync

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
# The views of the layout of record; a variant keeps its own beside its databases
VIEWS         := $(if $(filter main,$(VARIANT)),build/views,$(FLOW_DIR)/views)
OPENROAD      := openroad -no_init -exit
ODB_PYTHON    := openroad -python -exit

.PHONY: check-mux-exclusion-bad check-handoff-sdc-bad synth floorplan place cts repaired route routed gds defs views ci-flow check-latency-bad check-mux-live-bad check-switch-bad check-scan-flush-bad check-four-state-bad check-cell-mix-bad check-idle-power-bad check-floorplan check-floorplan-bad check-floorplan-track-bad clean-flow

build/flow/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# SOURCE STAMPS
# Stages depend on a stamp of each source file that changes only with its
# content, so a fresh checkout over a kept build folder redoes only the stages
# whose inputs really changed. The stamps of the project's sources are brought up
# to date when the makefile is read, before any rule is weighed: a stamp rule
# whose recipe ran in the same make counted as changed for the second target that
# read it, which then ran again with nothing changed (a hold plan of the routed
# layout, and every stage after it).
STAMPS := build/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
STAMPED := $(wildcard rtl/*.sv flow/* sdc/*.sdc scripts/* tb/*.sv)
# Each make writes its own temporary file, because two makes in one folder (a recursive
# make, or one still running) shared one and rewrote unchanged stamps, and every
# stage after them ran again.
STAMPS_UPDATED := $(shell for f in $(STAMPED); do [ -f $$f ] || continue; s=$(STAMPS)/$$f.md5; mkdir -p $${s%/*}; \
  md5sum < $$f > $$s.$$$$; if cmp -s $$s.$$$$ $$s; then rm $$s.$$$$; else mv $$s.$$$$ $$s; fi; done)

# A generated source (the stand-in top level) is stamped when a stage needs it
$(STAMPS)/build/%.md5: build/% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every other stamp was written above; a source outside those folders is stamped once
$(STAMPS)/%.md5: | %
	@mkdir -p $(@D)
	@md5sum < $* > $@

.PHONY: FORCE
FORCE:

# Stamps and stage DEFs reached through pattern rules would otherwise be deleted as intermediate
.PRECIOUS: $(STAMPS)/%.md5 $(FLOW_DIR)/def/%.def

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call src,$(RTL_FILES)) $(call src,flow/synth.tcl)
	@mkdir -p $(@D)
	@OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" \
	  yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

# BASE RTL
# The layout of record was placed and routed from the RTL before the mode fixes and the
# SYS_MF load fix. 21_rtl_eco carries the mode fixes into the routed block (the core mode
# from the mux's ln3 enable, the even phase in HALF), and 22_load_eco the load at every
# pulse. flow/base_rtl.patch turns the present RTL back into that RTL; it is
# `git diff 7675d45 c6bf935 -- rtl`. Sign-off compares the routed block
# with the synthesis of the present RTL.
BASE_RTL_DIR := build/base_rtl
BASE_NETLIST := $(FLOW_DIR)/base/$(DESIGN).v
$(BASE_NETLIST): $(call src,$(RTL_FILES)) $(call src,flow/base_rtl.patch) $(call src,flow/synth.tcl)
	@rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)/rtl $(@D)
	@cp $(RTL_FILES) $(BASE_RTL_DIR)/rtl/
	@patch -s -p1 -d $(BASE_RTL_DIR) < flow/base_rtl.patch
	@OUT_DIR=$(@D) RTL_FILES="$(addprefix $(BASE_RTL_DIR)/rtl/,$(notdir $(RTL_FILES)))" LIB_FILES="$(SYNTH_LIBS)" \
	  yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

# STAGES
# Each stage reads the database before it and writes its own, with a log of the same name
run = $(1) > $(2) 2>&1 || (tail -30 $(2); false)
FLOW_LIBS := $(call seq_libs,SS) $(call seq_libs,FF)
STAGE_TCL := $(call src,flow/load.tcl) $(FLOW_LIBS)

$(FLOW_DIR)/1_netlist.odb: $(BASE_NETLIST) $(call src,flow/netlist.tcl)
	@$(call run,NETLIST=$< OUTPUT=$@ $(OPENROAD) flow/netlist.tcl,$(@:.odb=.log))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_netlist.odb $(call src,flow/floorplan.py) $(call src,flow/odb_common.py) $(call src,$(FLOW_SETTINGS))
	@$(call run,$(ODB_PYTHON) flow/floorplan.py $< $@,$(@:.odb=.log))
	@grep "^core\|^cells" $(@:.odb=.log)

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_floorplan.odb $(call src,flow/pins.py)
	@$(call run,$(ODB_PYTHON) flow/pins.py $< $@,$(@:.odb=.log))
	@grep "^pins" $(@:.odb=.log)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_pins.odb $(call src,flow/pdn.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/pdn.tcl,$(@:.odb=.log))

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/4_pdn.odb $(call src,flow/scan_swap.py)
	@$(call run,$(ODB_PYTHON) flow/scan_swap.py $< $(BASE_NETLIST) $@,$(@:.odb=.log))
	@grep "^scan flops" $(@:.odb=.log)

$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/5_scan.odb $(call src,flow/global_place.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/full.sdc $(OPENROAD) flow/global_place.tcl,$(@:.odb=.log))

$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/6_global_place.odb $(call src,flow/scan_stitch.py)
	@$(call run,$(ODB_PYTHON) flow/scan_stitch.py $< $@ $(FLOW_DIR)/scan_chains.json,$(@:.odb=.log))

$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/7_stitch.odb $(call src,flow/repair.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/full.sdc $(OPENROAD) flow/repair.tcl,$(@:.odb=.log))

$(FLOW_DIR)/9_placed.odb: $(FLOW_DIR)/8_repair.odb $(call src,flow/detail_place.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/detail_place.tcl,$(@:.odb=.log))

$(FLOW_DIR)/reports/placed_%.txt: $(FLOW_DIR)/9_placed.odb $(call src,flow/report.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< MODE=$* SDC=sdc/$*.sdc $(OPENROAD) flow/report.tcl,$@)
	@grep "^SUMMARY" $@

# The grouped and balanced tree of runs/tree_balanced_c4.rst; CTS_TCL=flow/cts.tcl builds the
# builder-balanced tree of the earlier layouts (runs/eco_split_c4.rst)
CTS_TCL ?= flow/cts_grouped.tcl
# With the grouped tree, the scan chains are walked again leaf by leaf (flow/scan_reorder.py)
CTS_GROUPED := $(filter flow/cts_grouped.tcl,$(CTS_TCL))
CTS_DEPS := $(if $(CTS_GROUPED),$(call src,flow/tree_balance.tcl) $(call src,flow/scan_reorder.py))
$(FLOW_DIR)/10_cts.odb: $(FLOW_DIR)/9_placed.odb $(call src,$(CTS_TCL)) $(call src,flow/cts_groups.tcl) $(call src,flow/tree_trim.tcl) $(CTS_DEPS) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$(if $(CTS_GROUPED),$(@:.odb=_tree.odb),$@) SDC=sdc/full.sdc $(OPENROAD) $(CTS_TCL),$(@:.odb=.log))
	$(if $(CTS_GROUPED),@$(call run,$(ODB_PYTHON) flow/scan_reorder.py $(@:.odb=_tree.odb) $@ $(FLOW_DIR)/scan_chains.json,$(@:.odb=_reorder.log)))
	$(if $(CTS_GROUPED),@grep "^scan reorder" $(@:.odb=_reorder.log))

$(FLOW_DIR)/reports/cts_%.txt: $(FLOW_DIR)/10_cts.odb $(call src,flow/report.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< MODE=$* TREE_BUILT=1 SDC=sdc/$*.sdc $(OPENROAD) flow/report.tcl,$@)
	@grep "^SUMMARY" $@

# Each repair is followed by the mirroring in a process of its own (flow/mirror.tcl)
$(FLOW_DIR)/11_cts_repair.odb: $(FLOW_DIR)/10_cts.odb $(call src,flow/cts_repair.tcl) $(call src,flow/mirror.tcl) $(call src,flow/port_skew.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/shift.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$(@:.odb=_full_repair.odb) SDC=sdc/full.sdc STEP=setup $(OPENROAD) flow/cts_repair.tcl,$(@:.odb=_full.log))
	@$(call run,INPUT=$(@:.odb=_full_repair.odb) OUTPUT=$(@:.odb=_full.odb) $(OPENROAD) flow/mirror.tcl,$(@:.odb=_full_mirror.log))
	@$(call run,INPUT=$(@:.odb=_full.odb) OUTPUT=$(@:.odb=_repair.odb) SDC=sdc/shift.sdc STEP=hold $(OPENROAD) flow/cts_repair.tcl,$(@:.odb=.log))
	@$(call run,INPUT=$(@:.odb=_repair.odb) OUTPUT=$@ $(OPENROAD) flow/mirror.tcl,$(@:.odb=_mirror.log))

$(FLOW_DIR)/reports/repaired_%.txt: $(FLOW_DIR)/11_cts_repair.odb $(call src,flow/report.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< MODE=$* TREE_BUILT=1 SDC=sdc/$*.sdc $(OPENROAD) flow/report.tcl,$@)
	@grep "^SUMMARY" $@

$(FLOW_DIR)/12_global_route.odb: $(FLOW_DIR)/11_cts_repair.odb $(call src,flow/global_route.tcl) $(call src,flow/port_skew.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/full.sdc $(OPENROAD) flow/global_route.tcl,$(@:.odb=.log))
	@grep "^port registers" $(@:.odb=.log)
	@grep "Total\|overflow" $(@:.odb=.log) | tail -3

$(FLOW_DIR)/13_route.odb: $(FLOW_DIR)/12_global_route.odb $(call src,flow/detail_route.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/detail_route.tcl,$(@:.odb=.log))
	@grep "Number of violations\|DRT-0198\|Total wire length" $(@:.odb=.log) | tail -3

# The tree trunks routed again at the default width with double spacing
$(FLOW_DIR)/14_trunks.odb: $(FLOW_DIR)/13_route.odb $(call src,flow/trunk_reroute.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/trunk_reroute.tcl,$(@:.odb=.log))
	@grep "Number of violations" $(@:.odb=.log) | tail -1

# Timing ECO on the extracted wires: the shift mode's hold plan, then repair in FULL, new
# and changed cells legalized, their nets routed again
# The plan's worst shift hold (-14.2 ps) equalled sign-off's on the same database; 4 ps
# covers the nets that the ECO routes again
ECO_HOLD_MARGIN_PS := 4
# A wire longer than this to one load, on a path below the ECO's margin, is split: the
# worst wire of the last route took 215 ps where the placement estimate saw a met path
WIRE_SPLIT_PS := 40
$(FLOW_DIR)/14_eco_shift_hold.txt: $(FLOW_DIR)/13_route.odb $(call src,flow/eco_hold_plan.tcl) $(call src,flow/extract.tcl) $(STAGE_TCL) $(call src,sdc/shift.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/shift.sdc HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(OPENROAD) flow/eco_hold_plan.tcl,$(@:.txt=.log))
	@grep "eco plan" $(@:.txt=.log)

$(FLOW_DIR)/14_eco.odb: $(FLOW_DIR)/13_route.odb $(FLOW_DIR)/14_eco_shift_hold.txt $(call src,flow/eco.tcl) $(call src,flow/extract.tcl) $(call src,flow/eco_split.tcl) $(call src,flow/clock_pins.tcl) $(call src,flow/port_skew_eco.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ HOLD_PLAN=$(FLOW_DIR)/14_eco_shift_hold.txt HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) WIRE_SPLIT_PS=$(WIRE_SPLIT_PS) SDC=sdc/full.sdc $(OPENROAD) flow/eco.tcl,$(@:.odb=.log))
	@grep "^eco\|worst slack\|Number of violations" $(@:.odb=.log) | tail -12

# Threshold swaps on the ECO's extracted wires for the setup paths that its full route
# moved below the margin: three rounds, then a last timing report
SWAP_MARGIN_PS := 5
$(FLOW_DIR)/15_swap.odb: $(FLOW_DIR)/14_eco.odb $(call src,flow/eco_swap_plan.tcl) $(call src,flow/eco_swap.py) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@cp $< $(@:.odb=_0.odb)
	@for round in 1 2 3; do \
	  INPUT=$(@:.odb=_$$((round - 1)).odb) SPEF=$(FLOW_DIR)/14_eco_end.spef SDC=sdc/full.sdc SETUP_MARGIN_PS=$(SWAP_MARGIN_PS) \
	    OUTPUT=$(@:.odb=_$$round.paths) $(OPENROAD) flow/eco_swap_plan.tcl > $(@:.odb=_plan_$$round.log) 2>&1 || exit 1; \
	  grep "worst slack" $(@:.odb=_plan_$$round.log); \
	  $(ODB_PYTHON) flow/eco_swap.py $(@:.odb=_$$((round - 1)).odb) $(@:.odb=_$$round.paths) $(@:.odb=_$$round.odb) > $(@:.odb=_apply_$$round.log) 2>&1 || exit 1; \
	  grep "^eco_swap" $(@:.odb=_apply_$$round.log); \
	done
	@INPUT=$(@:.odb=_3.odb) SPEF=$(FLOW_DIR)/14_eco_end.spef SDC=sdc/full.sdc SETUP_MARGIN_PS=0 \
	  OUTPUT=$(@:.odb=_left.paths) $(OPENROAD) flow/eco_swap_plan.tcl > $(@:.odb=.log) 2>&1
	@grep "worst slack" $(@:.odb=.log)
	@mv $(@:.odb=_3.odb) $@

# Hold ECO after the swaps: each mode's plan on the swapped database, then delay buffers
# whose nets alone are routed again
$(FLOW_DIR)/16_hold_%.txt: $(FLOW_DIR)/15_swap.odb $(call src,flow/eco_hold_plan.tcl) $(call src,flow/extract.tcl) $(STAGE_TCL) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/$*.sdc HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(OPENROAD) flow/eco_hold_plan.tcl,$(@:.txt=.log))
	@grep "eco plan" $(@:.txt=.log)

$(FLOW_DIR)/16_hold.odb: $(FLOW_DIR)/15_swap.odb $(foreach mode,full half shift,$(FLOW_DIR)/16_hold_$(mode).txt) $(call src,flow/eco_hold.tcl) $(call src,flow/extract.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ HOLD_PLANS="$(foreach mode,full half shift,$(FLOW_DIR)/16_hold_$(mode).txt)" HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) SDC=sdc/full.sdc $(OPENROAD) flow/eco_hold.tcl,$(@:.odb=.log))
	@grep "^eco hold\|worst slack\|Number of violations" $(@:.odb=.log) | tail -12

# After each ECO route, the nets left in violation are routed again on their own
DRC_CLEAN_DEPS := $(call src,flow/drc_clean.tcl) $(call src,flow/eco_route.tcl) $(call src,flow/extract.tcl) $(STAGE_TCL)
$(FLOW_DIR)/16_clean.odb: $(FLOW_DIR)/16_hold.odb $(DRC_CLEAN_DEPS)
	@$(call run,INPUT=$< OUTPUT=$@ DRC_REPORT=$(FLOW_DIR)/reports/eco_hold_route_drc.rpt $(OPENROAD) flow/drc_clean.tcl,$(@:.odb=.log))
	@grep "^drc clean\|Number of violations" $(@:.odb=.log) | tail -3

$(FLOW_DIR)/17_clean.odb: $(FLOW_DIR)/17_clock_slew.odb $(DRC_CLEAN_DEPS)
	@$(call run,INPUT=$< OUTPUT=$@ DRC_REPORT=$(FLOW_DIR)/reports/eco_clock_slew_route_drc.rpt $(OPENROAD) flow/drc_clean.tcl,$(@:.odb=.log))
	@grep "^drc clean\|Number of violations" $(@:.odb=.log) | tail -3

# The last clean stage extracts its wires for the threshold swaps
$(FLOW_DIR)/18_clean.odb: $(FLOW_DIR)/18_hold.odb $(DRC_CLEAN_DEPS)
	@$(call run,INPUT=$< OUTPUT=$@ SPEF=$(@:.odb=.spef) DRC_REPORT=$(FLOW_DIR)/reports/eco_hold_slew_route_drc.rpt $(OPENROAD) flow/drc_clean.tcl,$(@:.odb=.log))
	@grep "^drc clean\|Number of violations" $(@:.odb=.log) | tail -3

# Leaf drivers sized up for clock pin slew at TT on the routed wires; sign-off's limit is
# 60 ps, and 8 ps is kept for the leaf nets' new routes and the tree's later ECOs
CLOCK_SLEW_TARGET_PS := 52
# A leaf buffer of the largest size still above 56 ps is copied, each copy taking a group of
# its slow sinks linked within 10 um (a leaf cluster spans about 20 um)
CLOCK_SLEW_SPLIT_PS := 56
CLOCK_SLEW_LINK_UM := 10
$(FLOW_DIR)/17_clock_slew_plan.txt: $(FLOW_DIR)/16_clean.odb $(call src,flow/eco_clock_slew_plan.tcl) $(call src,flow/extract.tcl) $(call seq_libs,TT) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS) CLOCK_SLEW_SPLIT_PS=$(CLOCK_SLEW_SPLIT_PS) CLOCK_SLEW_LINK_UM=$(CLOCK_SLEW_LINK_UM) SDC=sdc/full.sdc $(OPENROAD) flow/eco_clock_slew_plan.tcl,$(@:.txt=.log))
	@grep "^clock slew: [0-9]* sizings\|^clock slew: split\|copies planned\|not split" $(@:.txt=.log)

$(FLOW_DIR)/17_clock_slew.odb: $(FLOW_DIR)/16_clean.odb $(FLOW_DIR)/17_clock_slew_plan.txt $(call src,flow/eco_clock_slew.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ SLEW_PLAN=$(FLOW_DIR)/17_clock_slew_plan.txt $(OPENROAD) flow/eco_clock_slew.tcl,$(@:.odb=.log))
	@grep "^clock slew: [0-9]* drivers sized\|Number of violations" $(@:.odb=.log) | tail -3

# Last hold and pin slew ECO after the clock slew sizing: each mode's hold plan on
# 17_clock_slew, and the nets with a pin above SLEW_SPLIT_PS on the full plan's extraction
# split into buffered groups of at most SLEW_SPLIT_LOADS loads; the Liberty limit is 320 ps
# and 30 ps are kept for the new routes and the other corners
SLEW_SPLIT_PS := 290
SLEW_SPLIT_LOADS := 24
$(FLOW_DIR)/18_hold_%.txt: $(FLOW_DIR)/17_clean.odb $(call src,flow/eco_hold_plan.tcl) $(call src,flow/extract.tcl) $(STAGE_TCL) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/$*.sdc HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(OPENROAD) flow/eco_hold_plan.tcl,$(@:.txt=.log))
	@grep "eco plan" $(@:.txt=.log)

HOLD_PLANS_18 := $(foreach mode,full half shift,$(FLOW_DIR)/18_hold_$(mode).txt)
# The full plan writes its extraction (18_hold_full.spef) beside its list, which the slew
# split reads
$(FLOW_DIR)/18_hold.odb: $(FLOW_DIR)/17_clean.odb $(HOLD_PLANS_18) $(call src,flow/eco_hold_slew.tcl) $(call src,flow/eco_slew_split.tcl) $(call src,flow/eco_split.tcl) $(call src,flow/extract.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ HOLD_PLANS="$(HOLD_PLANS_18)" HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) SLEW_SPEF=$(FLOW_DIR)/18_hold_full.spef \
	  SLEW_SPLIT_PS=$(SLEW_SPLIT_PS) SLEW_SPLIT_LOADS=$(SLEW_SPLIT_LOADS) SDC=sdc/full.sdc $(OPENROAD) flow/eco_hold_slew.tcl,$(@:.odb=.log))
	@grep "^eco hold\|^slew split: [0-9]\|worst slack\|Number of violations" $(@:.odb=.log) | tail -14

# Threshold swaps on the last ECO's extraction for the setup paths below the margin, as in
# 15_swap; a swap between flavours keeps every pin and wire, so no routing follows
$(FLOW_DIR)/19_swap.odb: $(FLOW_DIR)/18_clean.odb $(call src,flow/eco_swap_plan.tcl) $(call src,flow/eco_swap.py) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@cp $< $(@:.odb=_0.odb)
	@for round in 1 2 3; do \
	  INPUT=$(@:.odb=_$$((round - 1)).odb) SPEF=$(FLOW_DIR)/18_clean.spef SDC=sdc/full.sdc SETUP_MARGIN_PS=$(SWAP_MARGIN_PS) \
	    OUTPUT=$(@:.odb=_$$round.paths) $(OPENROAD) flow/eco_swap_plan.tcl > $(@:.odb=_plan_$$round.log) 2>&1 || exit 1; \
	  grep "worst slack" $(@:.odb=_plan_$$round.log); \
	  $(ODB_PYTHON) flow/eco_swap.py $(@:.odb=_$$((round - 1)).odb) $(@:.odb=_$$round.paths) $(@:.odb=_$$round.odb) > $(@:.odb=_apply_$$round.log) 2>&1 || exit 1; \
	  grep "^eco_swap" $(@:.odb=_apply_$$round.log); \
	done
	@INPUT=$(@:.odb=_3.odb) SPEF=$(FLOW_DIR)/18_clean.spef SDC=sdc/full.sdc SETUP_MARGIN_PS=0 \
	  OUTPUT=$(@:.odb=_left.paths) $(OPENROAD) flow/eco_swap_plan.tcl > $(@:.odb=.log) 2>&1
	@grep "worst slack" $(@:.odb=.log)
	@mv $(@:.odb=_3.odb) $@

# LAST ECO after the threshold swaps (flow/eco_final.tcl), one route for both changes:
# - The ln6 enable chain's buffer on the ln6 port net takes a larger input pin, which slows
#   the edge at the core mux's A1 input and so shortens the mux's fall-minus-rise difference
# - Clock drivers whose pins the stages after 17_clock_slew left above LAST_CLOCK_SLEW_PS at
#   TT are sized up once more: sign-off read 62.6 ps (limit 60) at one clock gate that the
#   clock slew plan had sized for 52 ps on the wires before its route. No copies here
#   (split level = sign-off's limit), since a copy is not timed again by a hold ECO after it.
MUX_CHAIN_FROM   := BUFx4_ASAP7_75t_SL
MUX_CHAIN_MASTER := BUFx4f_ASAP7_75t_SL
LAST_CLOCK_SLEW_PS := 56
$(FLOW_DIR)/20_clock_slew_plan.txt: $(FLOW_DIR)/19_swap.odb $(call src,flow/eco_clock_slew_plan.tcl) $(call src,flow/extract.tcl) $(call seq_libs,TT) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ CLOCK_SLEW_TARGET_PS=$(LAST_CLOCK_SLEW_PS) CLOCK_SLEW_SPLIT_PS=1000 CLOCK_SLEW_LINK_UM=$(CLOCK_SLEW_LINK_UM) SDC=sdc/full.sdc $(OPENROAD) flow/eco_clock_slew_plan.tcl,$(@:.txt=.log))
	@grep "^clock slew: [0-9]* clock pins\|^clock slew: [0-9]* sizings\|not split" $(@:.txt=.log)

$(FLOW_DIR)/20_final.odb: $(FLOW_DIR)/19_swap.odb $(FLOW_DIR)/20_clock_slew_plan.txt $(call src,flow/eco_final.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ SLEW_PLAN=$(FLOW_DIR)/20_clock_slew_plan.txt MUX_CHAIN_FROM=$(MUX_CHAIN_FROM) MUX_CHAIN_MASTER=$(MUX_CHAIN_MASTER) $(OPENROAD) flow/eco_final.tcl,$(@:.odb=.log))
	@grep "^last eco\|Number of violations" $(@:.odb=.log) | tail -8

# RTL ECO (flow/eco_rtl.tcl), the mode fixes on the routed block in one route:
# - The phase[0] flop's NOR2 takes a NAND2 of ~phase[0] and ~half, so HALF holds bit 0 low
# - The core mode synchronizer's first stage takes the ln3 enable (the flop's QN through a
#   buffer beside the synchronizer) where its inverter took mode_half
$(FLOW_DIR)/21_rtl_eco.odb: $(FLOW_DIR)/20_final.odb $(call src,flow/eco_rtl.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/eco_rtl.tcl,$(@:.odb=.log))
	@grep "^rtl eco\|Number of violations" $(@:.odb=.log) | tail -12

# LOAD ECO (flow/eco_load.tcl), the SYS_MF load at every pulse:
# - The multiframe counters' enable becomes restart or load_pending & fp_q (an AND2 and an
#   inverter), the frame parity keeps restart
# - load_pending's NAND2 takes the QN of fp_q, so every pulse clears it
$(FLOW_DIR)/22_load_eco.odb: $(FLOW_DIR)/21_rtl_eco.odb $(call src,flow/eco_load.tcl) $(call src,flow/eco_route.tcl) $(STAGE_TCL)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/eco_load.tcl,$(@:.odb=.log))
	@grep "^load eco\|Number of violations" $(@:.odb=.log) | tail -12

# GDS
# The last stage is the load ECO after the RTL ECO; FINAL_STAGE=13_route streams the
# route itself
FINAL_STAGE ?= 22_load_eco
# The layer map's LEF paths count from the DEF's folder, so the map is written beside it
GDS_FILES := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(FLOW_DIR)/def/klayout.lyt: $(call src,flow/flow.mk)
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(FLOW_DIR)/def) > $@.log 2>&1

# The SRAM views are abstracts without layout
$(FLOW_DIR)/$(DESIGN).gds: $(FLOW_DIR)/def/$(FINAL_STAGE).def $(FLOW_DIR)/def/klayout.lyt
	@$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/def/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,$(FLOW_DIR)/gds.log)
	@grep "ERROR\|All LEF cells\|No orphan" $(FLOW_DIR)/gds.log

$(FLOW_DIR)/reports/routed_%.txt: $(VIEWS)/$(DESIGN).spef $(call src,flow/report.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$(FLOW_DIR)/$(FINAL_STAGE).odb SPEF=$< MODE=$* TREE_BUILT=1 SDC=sdc/$*.sdc $(OPENROAD) flow/report.tcl,$@)
	@grep "^SUMMARY\|^LATENCY" $@

MODES := full half shift

# HAND-OFF VIEWS
# Netlist, abstract and parasitics of the routed block, and a timing model for each mode
# and corner. The timing models are read against the parasitics extracted here.
export DESIGN
$(VIEWS)/$(DESIGN).spef: $(FLOW_DIR)/$(FINAL_STAGE).odb $(call src,flow/views.tcl) $(call src,flow/extract.tcl)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl,$(VIEWS)/views.log)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(call src,flow/timing_model.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/half.sdc) $(call src,sdc/shift.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$(FLOW_DIR)/$(FINAL_STAGE).odb SPEF=$< MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=sdc/$(word 1,$(subst _, ,$*)).sdc OUTPUT=$@ $(OPENROAD) flow/timing_model.tcl,$(@:.lib=.log))

# One standalone SDC per mode and corner for chip integration, with the port budgets
# counted from the routed block's mean clock arrivals at that corner
HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef $(call src,flow/handoff_sdc.tcl) $(call src,sdc/full.sdc) $(call src,sdc/half.sdc) $(call src,sdc/shift.sdc) $(call src,sdc/common.sdc) $(FLOW_LIBS)
	@$(call run,INPUT=$(FLOW_DIR)/$(FINAL_STAGE).odb SPEF=$< MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  OUTPUT=$@ $(OPENROAD) flow/handoff_sdc.tcl,$(@:.sdc=_sdc.log))
	@grep "^HANDOFF_SDC" $(@:.sdc=_sdc.log)

views: $(FLOW_DIR)/$(DESIGN).gds $(VIEWS)/$(DESIGN).spef $(HANDOFF_SDCS) $(foreach mode,$(MODES),$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
	@cp $(FLOW_DIR)/$(DESIGN).gds $(VIEWS)/

# OWN CHECKS OF THE ROUTED BLOCK
# Targets of the statement of work that sign-off does not measure. Each prints its figure
# and limit and fails on a miss or on a figure it can't read. A failing report is left
# as .log, so that the next make runs it again.
ROUTED      := $(FLOW_DIR)/$(FINAL_STAGE).odb
ROUTED_SPEF := $(VIEWS)/$(DESIGN).spef
CHECKS_DIR  := $(FLOW_DIR)/checks

$(CHECKS_DIR)/clock_latency_%.txt: $(ROUTED_SPEF) $(call src,scripts/clock_latency.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc) $(FLOW_LIBS)
	@mkdir -p $(@D)
	@$(call run,INPUT=$(ROUTED) SPEF=$(ROUTED_SPEF) MODE=$* $(OPENROAD) scripts/clock_latency.tcl,$@.log)
	@mv $@.log $@
	@grep "^CLOCK_LATENCY" $@

$(CHECKS_DIR)/mux_live_%.txt: $(ROUTED_SPEF) $(call src,scripts/mux_live_sta.tcl) $(call src,sdc/mux_live.sdc) $(FLOW_LIBS)
	@mkdir -p $(@D)
	@$(call run,CORNER=$* INPUT=$(ROUTED) SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/mux_live_sta.tcl,$@.log)
	@mv $@.log $@
	@grep "^MUX_PULSE\|^MUX_LIVE corner" $@

$(CHECKS_DIR)/switch_sim.txt: $(ROUTED_SPEF) $(call src,scripts/switch_sim.py) $(call src,tb/switch_mux_tb.sv) $(call src,rtl/clk_core_mux.sv)
	@mkdir -p $(@D)
	@$(call run,/usr/bin/python3 scripts/switch_sim.py --odb $(ROUTED) --spef-slow $(ROUTED_SPEF) --spef-fast $(ROUTED_SPEF) --out $(CHECKS_DIR)/switch,$@.log)
	@mv $@.log $@
	@grep "^SWITCH" $@

$(CHECKS_DIR)/scan_flush.txt: $(ROUTED) $(call src,scripts/scan_flush.py) $(call src,tb/scan_flush_tb.sv)
	@mkdir -p $(@D)
	@$(call run,/usr/bin/python3 scripts/scan_flush.py $(ROUTED) $(FLOW_DIR)/scan_chains.json --out $(CHECKS_DIR)/scan_flush,$@.log)
	@mv $@.log $@
	@grep "^SCAN_FLUSH" $@

$(CHECKS_DIR)/four_state.txt: $(call src,scripts/four_state.py) $(call src,tb/four_state_tb.sv) $(call src,$(RTL_FILES))
	@mkdir -p $(@D)
	@$(call run,/usr/bin/python3 scripts/four_state.py --out $(CHECKS_DIR)/four_state,$@.log)
	@mv $@.log $@
	@grep "^FOUR_STATE" $@

# The core mux's enable chains proved exclusive with free clocks, mode_half, reset and clears
$(CHECKS_DIR)/mux_exclusion.txt: $(call src,scripts/mux_exclusion.py) $(call src,rtl/clk_core_mux.sv) $(call src,models/asap7_cells.sv)
	@mkdir -p $(@D)
	@$(call run,/usr/bin/python3 scripts/mux_exclusion.py --out $(CHECKS_DIR)/mux_exclusion,$@.log)
	@mv $@.log $@
	@grep "^MUX_EXCLUSION" $@

# The proof must fail on a copy whose chains wait only for the other chain's enable
check-mux-exclusion-bad:
	@mkdir -p $(CHECKS_DIR)/bad/mux_exclusion
	@sed -e 's/~ln3_stage1 & ~ln3_stage2 & ~ln3_enable/~ln3_enable/' -e 's/~ln6_stage1 & ~ln6_stage2 & ~ln6_enable/~ln6_enable/' \
	  rtl/clk_core_mux.sv > $(CHECKS_DIR)/bad/mux_exclusion/clk_core_mux.sv
	@! cmp -s rtl/clk_core_mux.sv $(CHECKS_DIR)/bad/mux_exclusion/clk_core_mux.sv
	@/usr/bin/python3 scripts/mux_exclusion.py --rtl-mux $(CHECKS_DIR)/bad/mux_exclusion/clk_core_mux.sv \
	  --out $(CHECKS_DIR)/bad/mux_exclusion > $(CHECKS_DIR)/bad/mux_exclusion.log 2>&1; \
	status=$$?; grep "^MUX_EXCLUSION" $(CHECKS_DIR)/bad/mux_exclusion.log; \
	if [ $$status = 1 ]; then echo "mux_exclusion.py rejects the chains that wait only for the enable, as it must"; \
	else echo "mux_exclusion.py did not fail the bad copy (exit $$status)"; false; fi

$(CHECKS_DIR)/cell_mix.txt: $(ROUTED) $(call src,scripts/cell_mix.py)
	@mkdir -p $(@D)
	@$(call run,$(ODB_PYTHON) scripts/cell_mix.py $(ROUTED),$@.log)
	@mv $@.log $@
	@grep "^GATED\|^SLVT" $@

# Idle and FULL activity from one gate-level simulation of the routed netlist
$(CHECKS_DIR)/idle_power.txt: $(ROUTED_SPEF) $(call src,scripts/idle_power.py) $(call src,scripts/idle_power.tcl) $(call src,tb/idle_tb.sv) $(call src,tb/hob_slice_tb.sv)
	@mkdir -p $(@D)
	@$(call run,/usr/bin/python3 scripts/idle_power.py $(ROUTED) --out $(CHECKS_DIR)/power --spef $(ROUTED_SPEF),$@.log)
	@mv $@.log $@
	@grep "^IDLE_POWER" $@

# The gate count must fail with the four root gates bypassed
check-cell-mix-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(ODB_PYTHON) scripts/cell_mix.py $(ROUTED) --bypass 'u_gate_*' > $(CHECKS_DIR)/bad/cell_mix.log 2>&1; then \
	  echo "cell_mix.py passed bypassed root gates"; false; \
	else grep "^GATED\|^MISS" $(CHECKS_DIR)/bad/cell_mix.log; echo "cell_mix.py rejects bypassed root gates, as it must"; fi

# The power check must fail when the FULL activity stands in for the idle one
check-idle-power-bad: $(CHECKS_DIR)/idle_power.txt
	@mkdir -p $(CHECKS_DIR)/bad
	@if /usr/bin/python3 scripts/idle_power.py $(ROUTED) --out $(CHECKS_DIR)/bad/power --spef $(ROUTED_SPEF) \
	    --full-saif $(CHECKS_DIR)/power/full_sta.saif --idle-saif $(CHECKS_DIR)/power/full_sta.saif > $(CHECKS_DIR)/bad/power.log 2>&1; then \
	  echo "idle_power.py passed FULL activity as idle"; false; \
	else grep "^IDLE_POWER\|^MISS" $(CHECKS_DIR)/bad/power.log; echo "idle_power.py rejects FULL activity as idle, as it must"; fi

# Each hand-off SDC read alone by OpenSTA on the routed netlist, with its corner's libraries
$(CHECKS_DIR)/handoff_sdc_%.txt: $(VIEWS)/$(DESIGN)_%.sdc $(call src,scripts/check_handoff_sdc.tcl) $(FLOW_LIBS)
	@mkdir -p $(@D)
	@$(call run,NETLIST=$(VIEWS)/$(DESIGN).v LIBS="$(if $(filter %_fast,$*),$(FAST_LIBS),$(SLOW_LIBS))" SDC=$< sta -no_init -exit scripts/check_handoff_sdc.tcl,$@.log)
	@mv $@.log $@
	@grep "^HANDOFF_SDC" $@

# The SDC check must fail on a copy of the full SDC that sources common.sdc and on one with sys_fp misspelt
check-handoff-sdc-bad: $(VIEWS)/$(DESIGN)_full_slow.sdc
	@mkdir -p $(CHECKS_DIR)/bad
	@sed '3a source sdc/common.sdc' $< > $(CHECKS_DIR)/bad/handoff_source.sdc
	@sed 's/\[get_ports sys_fp\]/[get_ports sys_pf]/' $< > $(CHECKS_DIR)/bad/handoff_port.sdc
	@grep -q "^source" $(CHECKS_DIR)/bad/handoff_source.sdc && grep -q sys_pf $(CHECKS_DIR)/bad/handoff_port.sdc
	@for copy in source port; do \
	  if NETLIST=$(VIEWS)/$(DESIGN).v LIBS="$(SLOW_LIBS)" SDC=$(CHECKS_DIR)/bad/handoff_$$copy.sdc \
	      sta -no_init -exit scripts/check_handoff_sdc.tcl > $(CHECKS_DIR)/bad/handoff_$$copy.log 2>&1; then \
	    echo "check_handoff_sdc.tcl passed the $$copy copy"; exit 1; \
	  elif grep -q "^HANDOFF_SDC FAIL" $(CHECKS_DIR)/bad/handoff_$$copy.log; then \
	    grep "^HANDOFF_SDC FAIL" $(CHECKS_DIR)/bad/handoff_$$copy.log; \
	  else tail -5 $(CHECKS_DIR)/bad/handoff_$$copy.log; exit 1; fi; \
	done
	@echo "check_handoff_sdc.tcl rejects both copies, as it must"

OWN_CHECKS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(CHECKS_DIR)/handoff_sdc_$(mode)_$(corner).txt)) \
  $(CHECKS_DIR)/cell_mix.txt $(CHECKS_DIR)/idle_power.txt \
  $(foreach mode,full half,$(CHECKS_DIR)/clock_latency_$(mode).txt) \
  $(foreach corner,slow fast,$(CHECKS_DIR)/mux_live_$(corner).txt) $(CHECKS_DIR)/switch_sim.txt \
  $(CHECKS_DIR)/scan_flush.txt $(CHECKS_DIR)/four_state.txt $(CHECKS_DIR)/mux_exclusion.txt

# The flush must fail on a copy with chain 5 cut in the middle
check-scan-flush-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if /usr/bin/python3 scripts/scan_flush.py $(ROUTED) $(FLOW_DIR)/scan_chains.json --out $(CHECKS_DIR)/bad/scan_flush \
	  --break 5 > $(CHECKS_DIR)/bad/scan_flush.log 2>&1; then \
	  echo "scan_flush.py passed a cut chain"; false; \
	elif grep -q "^ *5 .* FAIL" $(CHECKS_DIR)/bad/scan_flush.log; then \
	  grep "^ *5 \|^SCAN_FLUSH" $(CHECKS_DIR)/bad/scan_flush.log; echo "scan_flush.py rejects the cut chain, as it must"; \
	else tail -5 $(CHECKS_DIR)/bad/scan_flush.log; false; fi

# The four-state run must fail with cfg_rst_n left undriven
check-four-state-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if /usr/bin/python3 scripts/four_state.py --out $(CHECKS_DIR)/bad/four_state --variant float_cfg_reset > $(CHECKS_DIR)/bad/four_state.log 2>&1; then \
	  echo "four_state.py passed a run with cfg_rst_n undriven"; false; \
	elif grep -q "^UNKNOWN output" $(CHECKS_DIR)/bad/four_state.log; then \
	  grep "^UNKNOWN output\|^FOUR_STATE" $(CHECKS_DIR)/bad/four_state.log; echo "four_state.py rejects the run with cfg_rst_n undriven, as it must"; \
	else tail -5 $(CHECKS_DIR)/bad/four_state.log; false; fi

# The clock latency check must fail on the placed database, which has no tree
check-latency-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if INPUT=$(FLOW_DIR)/9_placed.odb MODE=full $(OPENROAD) scripts/clock_latency.tcl > $(CHECKS_DIR)/bad/latency.log 2>&1; then \
	  echo "clock_latency.tcl passed a database without a tree"; false; \
	else grep "^CLOCK_LATENCY" $(CHECKS_DIR)/bad/latency.log; echo "clock_latency.tcl rejects the placed database, as it must"; fi

# The live-select check must fail with the period cut to a fifth
check-mux-live-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if CORNER=fast PERIOD_SCALE=0.2 INPUT=$(ROUTED) SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/mux_live_sta.tcl > $(CHECKS_DIR)/bad/mux_live.log 2>&1; then \
	  echo "mux_live_sta.tcl passed a fifth of the period"; false; \
	else grep "^MUX_LIVE" $(CHECKS_DIR)/bad/mux_live.log; echo "mux_live_sta.tcl rejects the cut period, as it must"; fi

# The switch simulation must fail on a mux whose ln6 enable chain moves to the rising edge
check-switch-bad:
	@mkdir -p $(CHECKS_DIR)/bad/switch
	@sed 's/negedge ln6_clk or posedge clear_ln6/posedge ln6_clk or posedge clear_ln6/' rtl/clk_core_mux.sv > $(CHECKS_DIR)/bad/switch/clk_core_mux.sv
	@if /usr/bin/python3 scripts/switch_sim.py --only rtl --rtl-mux $(CHECKS_DIR)/bad/switch/clk_core_mux.sv --out $(CHECKS_DIR)/bad/switch > $(CHECKS_DIR)/bad/switch.log 2>&1; then \
	  echo "switch_sim.py passed a mux with its enable on the rising edge"; false; \
	else grep "^SWITCH" $(CHECKS_DIR)/bad/switch.log; echo "switch_sim.py rejects the broken mux, as it must"; fi

BAD_CHECKS := check-handoff-sdc-bad check-floorplan-bad check-floorplan-track-bad check-cell-mix-bad check-idle-power-bad check-latency-bad check-mux-live-bad check-switch-bad check-scan-flush-bad check-four-state-bad check-mux-exclusion-bad

# PICTURE
$(FLOW_DIR)/$(DESIGN).png: $(FLOW_DIR)/$(DESIGN).gds $(call src,flow/gds_picture.py)
	@klayout -zz -rd gds=$< -rd out=$@ -rd width=900 -r flow/gds_picture.py > $(@:.png=_png.log) 2>&1

# DEF OF EACH STAGE
$(FLOW_DIR)/def/%.def: $(FLOW_DIR)/%.odb $(call src,flow/write_def.tcl)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< OUTPUT=$@ $(OPENROAD) flow/write_def.tcl,$(@:.def=.log))

STAGES := 2_floorplan 3_pins 4_pdn 5_scan 6_global_place 7_stitch 8_repair 9_placed 10_cts 11_cts_repair 12_global_route 13_route 14_eco 15_swap 16_hold 17_clock_slew 18_hold 19_swap 20_final 21_rtl_eco 22_load_eco

floorplan: $(FLOW_DIR)/5_scan.odb
place: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/placed_$(mode).txt)
cts: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/cts_$(mode).txt)
repaired: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/repaired_$(mode).txt)
route: $(FLOW_DIR)/$(FINAL_STAGE).odb
routed: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/routed_$(mode).txt)
gds: $(FLOW_DIR)/$(DESIGN).gds
defs: $(foreach stage,$(STAGES),$(FLOW_DIR)/def/$(stage).def)

# CHECKS
CHECK_ODB ?= $(FLOW_DIR)/9_placed.odb

$(FLOW_DIR)/checks/timing_%.txt: $(FLOW_DIR)/7_stitch.odb $(call src,flow/check_timing.tcl) $(STAGE_TCL) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< MODE=$* SDC=sdc/$*.sdc $(OPENROAD) flow/check_timing.tcl,$@)
	@grep "^PASS\|^FAIL" $@

check-floorplan:
	$(ODB_PYTHON) scripts/check_floorplan.py $(CHECK_ODB) --floorplan $(FLOW_DIR)/5_scan.odb \
	  --chains $(FLOW_DIR)/scan_chains.json --settings $(FLOW_SETTINGS)

# The check must fail on a database with one buffer macro turned round
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)/bad
	@printf '%s\n' 'import sys' 'from openroad import Design, Tech' 'tech = Tech()' 'design = Design(tech)' \
	  'design.readDb(sys.argv[1])' \
	  'macro = next(i for i in design.getBlock().getInsts() if i.getMaster().getName() == "fakeram_256x128")' \
	  'macro.setPlacementStatus("PLACED")' 'macro.setOrient("R0" if macro.getOrient() == "MY" else "MY")' 'macro.setPlacementStatus("FIRM")' 'design.writeDb(sys.argv[2])' > $(FLOW_DIR)/bad/flip.py
	@$(ODB_PYTHON) $(FLOW_DIR)/bad/flip.py $(CHECK_ODB) $(FLOW_DIR)/bad/flipped.odb > $(FLOW_DIR)/bad/flip.log 2>&1
	@if $(MAKE) -s check-floorplan CHECK_ODB=$(FLOW_DIR)/bad/flipped.odb > $(FLOW_DIR)/bad/check.log 2>&1; then \
	  echo "check_floorplan.py passed a flipped macro"; false; \
	else grep "MISS\|FAIL" $(FLOW_DIR)/bad/check.log; echo "check_floorplan.py rejects the flipped macro, as it must"; fi

# The check must fail on a database with the slot map macro moved up by one row, off its M4 tracks
check-floorplan-track-bad:
	@mkdir -p $(FLOW_DIR)/bad
	@printf '%s\n' 'import sys' 'from openroad import Design, Tech' 'tech = Tech()' 'design = Design(tech)' \
	  'design.readDb(sys.argv[1])' \
	  'macro = next(i for i in design.getBlock().getInsts() if i.getMaster().getName() == "fakeram7_128x64")' \
	  'x, y = macro.getLocation()' 'macro.setPlacementStatus("PLACED")' 'macro.setLocation(x, y + 270)' 'macro.setPlacementStatus("FIRM")' 'design.writeDb(sys.argv[2])' > $(FLOW_DIR)/bad/shift.py
	@$(ODB_PYTHON) $(FLOW_DIR)/bad/shift.py $(CHECK_ODB) $(FLOW_DIR)/bad/shifted.odb > $(FLOW_DIR)/bad/shift.log 2>&1
	@if $(MAKE) -s check-floorplan CHECK_ODB=$(FLOW_DIR)/bad/shifted.odb > $(FLOW_DIR)/bad/check_shift.log 2>&1; then \
	  echo "check_floorplan.py passed a macro off its M4 tracks"; false; \
	elif grep -q "MISS column macros on the M4 track pitch" $(FLOW_DIR)/bad/check_shift.log; then \
	  grep "MISS\|FAIL" $(FLOW_DIR)/bad/check_shift.log; echo "check_floorplan.py rejects the macro off its tracks, as it must"; \
	else tail -5 $(FLOW_DIR)/bad/check_shift.log; false; fi

ci-flow: $(foreach mode,$(MODES),$(FLOW_DIR)/checks/timing_$(mode).txt)
	signoff run -j 4 signoff/hob_slice.toml --early $(FLOW_DIR)/7_stitch.odb --out build/signoff-early
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_DIR)/7_stitch.odb
	$(MAKE) -s check-floorplan-bad check-floorplan-track-bad CHECK_ODB=$(FLOW_DIR)/7_stitch.odb
