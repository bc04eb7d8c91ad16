# HOB slice physical flow, included by the top Makefile

.DEFAULT_GOAL := synth

DESIGN       := hob_slice
CONTAINERS   ?= 6
VARIANT      ?= main
THREADS      ?= 8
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
OPENROAD      := openroad -no_init -exit
ODB_PYTHON    := openroad -python -exit

.PHONY: synth floorplan place cts ci-flow check-floorplan check-floorplan-bad clean-flow

build/flow/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# SOURCE STAMPS
# Stages depend on a stamp of each source file that changes only with its
# content, so a fresh checkout over a kept build folder redoes only the stages
# whose inputs really changed
STAMPS := build/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Stamps reached through pattern rules would otherwise be deleted as intermediate
.PRECIOUS: $(STAMPS)/%.md5

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call src,$(RTL_FILES)) $(call src,flow/synth.tcl)
	@mkdir -p $(@D)
	@OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" \
	  yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

# STAGES
# Each stage reads the database before it and writes its own, with a log of the same name
run = $(1) > $(2) 2>&1 || (tail -30 $(2); false)
FLOW_LIBS := $(call seq_libs,SS) $(call seq_libs,FF)
STAGE_TCL := $(call src,flow/load.tcl) $(FLOW_LIBS)

$(FLOW_DIR)/1_netlist.odb: $(SYNTH_NETLIST) $(call src,flow/netlist.tcl)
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
	@$(call run,$(ODB_PYTHON) flow/scan_swap.py $< $(SYNTH_NETLIST) $@,$(@:.odb=.log))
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

$(FLOW_DIR)/10_cts.odb: $(FLOW_DIR)/9_placed.odb $(call src,flow/cts.tcl) $(STAGE_TCL) $(call src,sdc/full.sdc) $(call src,sdc/common.sdc)
	@$(call run,INPUT=$< OUTPUT=$@ SDC=sdc/full.sdc $(OPENROAD) flow/cts.tcl,$(@:.odb=.log))

$(FLOW_DIR)/reports/cts_%.txt: $(FLOW_DIR)/10_cts.odb $(call src,flow/report.tcl) $(call src,sdc/%.sdc) $(call src,sdc/common.sdc)
	@mkdir -p $(@D)
	@$(call run,INPUT=$< MODE=$* TREE_BUILT=1 SDC=sdc/$*.sdc $(OPENROAD) flow/report.tcl,$@)
	@grep "^SUMMARY" $@

MODES := full half shift
floorplan: $(FLOW_DIR)/5_scan.odb
place: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/placed_$(mode).txt)
cts: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/cts_$(mode).txt)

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

ci-flow: $(foreach mode,$(MODES),$(FLOW_DIR)/checks/timing_$(mode).txt)
	signoff run -j 4 signoff/hob_slice.toml --early $(FLOW_DIR)/7_stitch.odb --out build/signoff-early
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_DIR)/7_stitch.odb
