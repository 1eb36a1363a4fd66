# ==========================================================================
# Makefile: Tehachapi-NPA build from RTL to hand-off views
# ==========================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE all clean ci lint sim sim-part model-run early check check-selftest equiv-part equiv-top sources \
        synth-part floorplan-part place-part cts-part route-part final-part abstract-part         synth-top floorplan-top place-top cts-top route-top final-top

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

ROOT     := $(CURDIR)
BUILD    := $(ROOT)/build
PART     := $(BUILD)/npa_part
TOP      := $(BUILD)/npa_top
PART_B   := $(BUILD)/npa_part_b
TOP_B    := $(BUILD)/npa_top_b
PLATFORM := $(FLOW_HOME)/platforms/asap7
CORNERS  := SS TT FF

# Every stage from the clock tree on times shift mode beside func.
PART_SHIFT_SDC := constraints/npa_part_shift.sdc
TOP_SHIFT_SDC  := constraints/npa_top_shift.sdc

all: final-part abstract-part final-top

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

json_list    = $(shell python3 scripts/design_field.py $(1) $(2))
PART_RTL    := $(filter-out rtl/macro/%,$(call json_list,designs/npa_part.json,files))
TOP_RTL     := $(filter-out rtl/macro/%,$(call json_list,designs/npa_top.json,files))
MACRO_RTL   := $(wildcard rtl/macro/*.v)
FLOW_LIB    := $(wildcard flow/lib/*.tcl)
CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach f,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
CELL_GDS    := $(foreach f,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(f)_220121a.gds)

# The kit's SRAM abstracts come with no layout, so their cells stay empty
# in the merged GDS.
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fake.*'

# Environment of a layout stage: $(call stage_env,level[,build folder])
stage_env = FLOW_ROOT=$(ROOT) FLOW_LEVEL=$(1) FLOW_BUILD=$(or $(2),$(BUILD)/$(1)) \
            FLOW_SDC=$(ROOT)/constraints/$(1)_func.sdc FLOW_THREADS=$(TOOL_THREADS) \
            FLOW_PART_VIEWS=$(PART)/abstract FLOW_TOOL_HOOK=$(LAYOUT_HOOK)

# --------------------------------------------------------------------------
# Checks of the sources
# --------------------------------------------------------------------------

LINT := verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps scripts/lint.vlt

lint:
	$(LINT) --top-module npa_part $(PART_RTL) $(MACRO_RTL) -v $(CELL_MODELS)
	$(LINT) --top-module npa_top $(TOP_RTL) $(MACRO_RTL) -v $(CELL_MODELS)

BENCH_TOP   = $(call json_list,designs/npa_top.json,bench.top)
BENCH_FILES = $(call json_list,designs/npa_top.json,bench.files)

sim:
	@mkdir -p $(BUILD)/sim
	python3 scripts/design_field.py designs/npa_top.json bench.plusargs --lines | \
	while read -r args; do \
	    echo "bench: $$args"; \
	    $(call simulate,$(TOP_RTL) $(MACRO_RTL) $(BENCH_FILES) -v $(CELL_MODELS),$(BENCH_TOP),1,$$args) > $(BUILD)/sim/$${args//[ +=\/]/_}.log 2>&1 \
	        || { tail -n 20 $(BUILD)/sim/$${args//[ +=\/]/_}.log; exit 1; }; \
	    tail -n 1 $(BUILD)/sim/$${args//[ +=\/]/_}.log; \
	done

# The partition's own bench, every run of its design file
PART_BENCH_FILES = $(call json_list,designs/npa_part.json,bench.files)

sim-part:
	@mkdir -p $(BUILD)/sim
	@python3 scripts/design_field.py designs/npa_part.json bench.plusargs --lines | \
	while read -r args; do \
	    echo "bench: $$args"; \
	    log=$(BUILD)/sim/part_$${args//[ +=\/]/_}.log; \
	    $(call simulate,$(PART_RTL) $(MACRO_RTL) $(PART_BENCH_FILES) -v $(CELL_MODELS),npa_part_tb,1,$$args) \
	        > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep -qx 'BENCH PASS' $$log || { tail -n 20 $$log; exit 1; }; \
	    tail -n 1 $$log; \
	done

# The reference model on its fixed cases
MODEL_FILES := tb/npa_model.sv tb/npa_model_main.sv

model-run:
	$(call simulate,$(MODEL_FILES),npa_model_main,1,) | tail -n 3

# --------------------------------------------------------------------------
# npa_part
# --------------------------------------------------------------------------

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb $(PART)/images/3_place.png
cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
final-part: $(PART)/6_final.odb $(PART)/6_final.gds $(PART)/images/6_final.png
abstract-part: $(PART)/abstract/npa_part.lef $(foreach c,$(CORNERS),$(PART)/abstract/npa_part_$(c).lib)

$(PART)/1_synth.stamp: $(PART_RTL) $(SYNTH_SCRIPT) constraints/npa_part_func.sdc FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) "$(TOOL_VERSIONS)"

$(PART)/1_synth.v: $(PART)/1_synth.stamp
	@mkdir -p $(PART)/reports $(PART)/logs
	SYNTH_TOP=npa_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/npa_part_func.sdc \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(PART)/reports SYNTH_STAGES=$(PART)/1_synth_stages \
	$(call synthesize,$(PART)/logs/1_synth.log)

$(PART)/2_floorplan.stamp: $(PART)/1_synth.stamp $(FLOW_LIB) flow/npa_part/setup.tcl \
                           flow/npa_part/floorplan.tcl flow/npa_part/scan.tcl $(LAYOUT_HOOK) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.stamp | $(PART)/1_synth.v
	$(call stage_env,npa_part) FLOW_INPUT=$(PART)/1_synth.v FLOW_OUTPUT=$(PART)/2_floorplan \
	$(call layout,flow/npa_part/floorplan.tcl,$(PART)/logs/2_floorplan.log)

$(PART)/3_place.stamp: $(PART)/2_floorplan.stamp flow/npa_part/place.tcl flow/npa_part/spares.tcl \
                       flow/npa_part/stitch.tcl FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART)/3_place.odb: $(PART)/3_place.stamp | $(PART)/2_floorplan.odb
	$(call stage_env,npa_part) FLOW_INPUT=$(PART)/2_floorplan.odb FLOW_OUTPUT=$(PART)/3_place \
	$(call layout,flow/npa_part/place.tcl,$(PART)/logs/3_place.log)

$(PART)/4_cts.stamp: $(PART)/3_place.stamp flow/npa_part/clock.tcl $(PART_SHIFT_SDC) $(LAYOUT_HOOK) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART)/4_cts.odb: $(PART)/4_cts.stamp | $(PART)/3_place.odb
	$(call stage_env,npa_part) FLOW_INPUT=$(PART)/3_place.odb FLOW_OUTPUT=$(PART)/4_cts \
	$(call layout,flow/npa_part/clock.tcl,$(PART)/logs/4_cts.log)

$(PART)/5_route.stamp: $(PART)/4_cts.stamp flow/npa_part/route.tcl $(PART_SHIFT_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART)/5_route.odb: $(PART)/5_route.stamp | $(PART)/4_cts.odb
	$(call stage_env,npa_part) FLOW_INPUT=$(PART)/4_cts.odb FLOW_OUTPUT=$(PART)/5_route \
	$(call layout,flow/npa_part/route.tcl,$(PART)/logs/5_route.log)

$(PART)/6_final.stamp: $(PART)/5_route.stamp flow/npa_part/final.tcl $(PART_SHIFT_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

# The final stage also writes 6_final.spef and 6_final.sdc.
$(PART)/6_final.odb: $(PART)/6_final.stamp | $(PART)/5_route.odb
	$(call stage_env,npa_part) FLOW_INPUT=$(PART)/5_route.odb FLOW_OUTPUT=$(PART)/6_final \
	$(call layout,flow/npa_part/final.tcl,$(PART)/logs/6_final.log)

$(PART)/6_final.gds: $(PART)/6_final.odb scripts/merge_gds.py
	$(merge_gds) --def $(PART)/6_final.def --top npa_part --out $@ \
	    --lef $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef --gds $(CELL_GDS) \
	    > $(PART)/logs/6_final_gds.log 2>&1 || { cat $(PART)/logs/6_final_gds.log; exit 1; }

# Views of the routed partition for the top: one session a corner, from
# constraints without driving cells.
$(PART)/abstract/npa_part_views.sdc: constraints/npa_part_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PART)/abstract.stamp: $(PART)/6_final.stamp flow/npa_part/abstract.tcl constraints/npa_part_func.sdc FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART)/abstract/npa_part_%.lib: $(PART)/abstract.stamp $(PART)/abstract/npa_part_views.sdc | $(PART)/6_final.odb
	$(call stage_env,npa_part) FLOW_SDC=$(PART)/abstract/npa_part_views.sdc FLOW_CORNER=$* \
	FLOW_INPUT=$(PART)/6_final.odb FLOW_OUTPUT=$(PART)/abstract/npa_part \
	$(call layout,flow/npa_part/abstract.tcl,$(PART)/logs/abstract_$*.log)

$(PART)/abstract/npa_part.lef: $(PART)/abstract/npa_part_SS.lib

# --------------------------------------------------------------------------
# npa_top
# --------------------------------------------------------------------------

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/images/3_place.png
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/images/6_final.png

# The partitions stay black boxes; their layout views join at the floorplan.
# Change 2 of the B-stepping moves the carry-in of each tap's incrementer
# from the sign to the sign XOR the guard bit, so that net stays apart in
# revision A for the spares to reach it.
TOP_KEEP_NETS := $(foreach engine,u_eng0 u_eng1,$(foreach tap,1 2 3 4,$(engine).u_solver.u_tap$(tap).carry_in))

$(TOP)/1_synth.stamp: $(TOP_RTL) $(SYNTH_SCRIPT) constraints/npa_top_func.sdc FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) "$(TOOL_VERSIONS)" "$(TOP_KEEP_NETS)"

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@mkdir -p $(TOP)/reports $(TOP)/logs
	SYNTH_TOP=npa_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/npa_top_func.sdc SYNTH_BLACKBOX=npa_part \
	SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TOP)/reports SYNTH_STAGES=$(TOP)/1_synth_stages \
	$(call synthesize,$(TOP)/logs/1_synth.log)

TOP_PLACE_TCL     := $(addprefix flow/npa_top/,place.tcl stitch.tcl spares.tcl)
TOP_FLOORPLAN_TCL := $(addprefix flow/npa_top/,floorplan.tcl pdn.tcl setup.tcl) flow/npa_part/scan.tcl

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp $(PART)/abstract.stamp $(FLOW_LIB) $(TOP_FLOORPLAN_TCL) \
                          $(LAYOUT_HOOK) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp | $(TOP)/1_synth.v abstract-part
	$(call stage_env,npa_top) FLOW_INPUT=$(TOP)/1_synth.v FLOW_OUTPUT=$(TOP)/2_floorplan \
	$(call layout,flow/npa_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_place.stamp: $(TOP)/2_floorplan.stamp $(TOP_PLACE_TCL) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/3_place.odb: $(TOP)/3_place.stamp | $(TOP)/2_floorplan.odb
	$(call stage_env,npa_top) FLOW_INPUT=$(TOP)/2_floorplan.odb FLOW_OUTPUT=$(TOP)/3_place \
	$(call layout,flow/npa_top/place.tcl,$(TOP)/logs/3_place.log)

# The mean clock latency of the partition's port registers, with which the
# top's clock and routing stages level the top's registers that talk to
# the partitions (scripts/port_latency.tcl)
PORT_LATENCY := $(PART)/abstract/npa_part_port_latency.txt

$(PORT_LATENCY): $(PART)/6_final.stamp scripts/port_latency.tcl constraints/npa_part_func.sdc | $(PART)/6_final.odb
	@mkdir -p $(@D)
	FLOW_ROOT=$(ROOT) PORT_NETLIST=$(PART)/6_final.v PORT_SPEF=$(PART)/6_final.spef \
	PORT_SDC=constraints/npa_part_func.sdc PORT_OUTPUT=$@ sta -no_init -exit scripts/port_latency.tcl \
	    > $(PART)/logs/port_latency.log 2>&1 || { tail -n 20 $(PART)/logs/port_latency.log; exit 1; }

$(TOP)/4_cts.stamp: $(TOP)/3_place.stamp flow/npa_top/clock.tcl flow/npa_top/axi_window.tcl $(TOP_SHIFT_SDC) \
                    $(PORT_LATENCY) $(LAYOUT_HOOK) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp | $(TOP)/3_place.odb
	$(call stage_env,npa_top) FLOW_INPUT=$(TOP)/3_place.odb FLOW_OUTPUT=$(TOP)/4_cts \
	FLOW_PART_PORT_LATENCY=$(PORT_LATENCY) \
	$(call layout,flow/npa_top/clock.tcl,$(TOP)/logs/4_cts.log)

$(TOP)/5_route.stamp: $(TOP)/4_cts.stamp flow/npa_top/route.tcl flow/npa_top/axi_window.tcl $(TOP_SHIFT_SDC) \
                      $(PORT_LATENCY) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/5_route.odb: $(TOP)/5_route.stamp | $(TOP)/4_cts.odb
	$(call stage_env,npa_top) FLOW_INPUT=$(TOP)/4_cts.odb FLOW_OUTPUT=$(TOP)/5_route \
	FLOW_PART_PORT_LATENCY=$(PORT_LATENCY) \
	$(call layout,flow/npa_top/route.tcl,$(TOP)/logs/5_route.log)

$(TOP)/6_final.stamp: $(TOP)/5_route.stamp flow/npa_top/final.tcl $(TOP_SHIFT_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/6_final.odb: $(TOP)/6_final.stamp | $(TOP)/5_route.odb
	$(call stage_env,npa_top) FLOW_INPUT=$(TOP)/5_route.odb FLOW_OUTPUT=$(TOP)/6_final \
	$(call layout,flow/npa_top/final.tcl,$(TOP)/logs/6_final.log)

# The partition's own GDS fills its four copies.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PART)/6_final.gds scripts/merge_gds.py
	$(merge_gds) --def $(TOP)/6_final.def --top npa_top --out $@ \
	    --lef $(CELL_LEFS) $(addprefix $(PLATFORM)/lef/,fakeram7_64x256.lef fakeram7_128x64.lef) \
	          $(PART)/abstract/npa_part.lef \
	    --gds $(CELL_GDS) --block $(PART)/6_final.gds \
	    > $(TOP)/logs/6_final_gds.log 2>&1 || { cat $(TOP)/logs/6_final_gds.log; exit 1; }

# --------------------------------------------------------------------------
# Revision B: metal-only changes on revision A's routed layouts
# --------------------------------------------------------------------------

.PHONY: final-part-b abstract-part-b final-top-b revision-b

final-part-b: $(PART_B)/6_final.odb $(PART_B)/6_final.gds
abstract-part-b: $(PART_B)/abstract/npa_part.lef $(foreach c,$(CORNERS),$(PART_B)/abstract/npa_part_$(c).lib)
final-top-b: $(TOP_B)/6_final.odb $(TOP_B)/6_final.gds
revision-b: final-part-b abstract-part-b final-top-b

ECO_COMMON := flow/eco/common.tcl

$(PART_B)/6_final.stamp: $(PART)/6_final.stamp flow/npa_part/change1.tcl $(ECO_COMMON) $(PART_SHIFT_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART_B)/6_final.odb: $(PART_B)/6_final.stamp | $(PART)/6_final.odb
	@mkdir -p $(PART_B)/logs
	$(call stage_env,npa_part,$(PART_B)) FLOW_INPUT=$(PART)/6_final.odb FLOW_OUTPUT=$(PART_B)/6_final \
	$(call layout,flow/npa_part/change1.tcl,$(PART_B)/logs/6_final.log)

$(PART_B)/6_final.gds: $(PART_B)/6_final.odb scripts/merge_gds.py
	$(merge_gds) --def $(PART_B)/6_final.def --top npa_part --out $@ \
	    --lef $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef --gds $(CELL_GDS) \
	    > $(PART_B)/logs/6_final_gds.log 2>&1 || { cat $(PART_B)/logs/6_final_gds.log; exit 1; }

$(PART_B)/abstract/npa_part_views.sdc: $(PART)/abstract/npa_part_views.sdc
	@mkdir -p $(@D)
	cp $< $@

$(PART_B)/abstract.stamp: $(PART_B)/6_final.stamp flow/npa_part/abstract.tcl constraints/npa_part_func.sdc FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(PART_B)/abstract/npa_part_%.lib: $(PART_B)/abstract.stamp $(PART_B)/abstract/npa_part_views.sdc | $(PART_B)/6_final.odb
	$(call stage_env,npa_part,$(PART_B)) FLOW_SDC=$(PART_B)/abstract/npa_part_views.sdc FLOW_CORNER=$* \
	FLOW_INPUT=$(PART_B)/6_final.odb FLOW_OUTPUT=$(PART_B)/abstract/npa_part \
	$(call layout,flow/npa_part/abstract.tcl,$(PART_B)/logs/abstract_$*.log)

$(PART_B)/abstract/npa_part.lef: $(PART_B)/abstract/npa_part_SS.lib

# The top's change runs on revision A's routed top with the changed
# partition's views.
$(TOP_B)/6_final.stamp: $(TOP)/6_final.stamp $(PART_B)/abstract.stamp flow/npa_top/change2.tcl flow/npa_top/change1.tcl \
                        $(ECO_COMMON) \
                        $(TOP_SHIFT_SDC) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP_B)/6_final.odb: $(TOP_B)/6_final.stamp | $(TOP)/6_final.odb abstract-part-b
	@mkdir -p $(TOP_B)/logs
	$(call stage_env,npa_top,$(TOP_B)) FLOW_PART_VIEWS=$(PART_B)/abstract FLOW_INPUT=$(TOP)/6_final.odb \
	FLOW_OUTPUT=$(TOP_B)/6_final $(call layout,flow/npa_top/change2.tcl,$(TOP_B)/logs/6_final.log)

$(TOP_B)/6_final.gds: $(TOP_B)/6_final.odb $(PART_B)/6_final.gds scripts/merge_gds.py
	$(merge_gds) --def $(TOP_B)/6_final.def --top npa_top --out $@ \
	    --lef $(CELL_LEFS) $(addprefix $(PLATFORM)/lef/,fakeram7_64x256.lef fakeram7_128x64.lef) \
	          $(PART_B)/abstract/npa_part.lef \
	    --gds $(CELL_GDS) --block $(PART_B)/6_final.gds \
	    > $(TOP_B)/logs/6_final_gds.log 2>&1 || { cat $(TOP_B)/logs/6_final_gds.log; exit 1; }

# --------------------------------------------------------------------------
# Equivalence of the last layout netlist with the RTL
# --------------------------------------------------------------------------

# The netlist that the layout wrote last, from placement on
last_netlist = $$(ls -t $(foreach stage,3_place 4_cts 5_route 6_final,$(1)/$(stage).v) 2>/dev/null | head -n 1)

equiv-part: $(PART)/3_place.odb
	PROVE_TOP=npa_part PROVE_NETLIST=$(call last_netlist,build/npa_part) PROVE_FILES="$(PART_RTL)" \
	PROVE_CLOCKS=core_clk PROVE_STAGES=build/npa_part/1_synth_stages PROVE_DIR=build/npa_part/equiv \
	$(prove)

equiv-top: $(TOP)/3_place.odb
	PROVE_TOP=npa_top PROVE_NETLIST=$(call last_netlist,build/npa_top) PROVE_FILES="$(TOP_RTL)" \
	PROVE_CLOCKS="core_clk axi_clk" PROVE_STAGES=build/npa_top/1_synth_stages PROVE_DIR=build/npa_top/equiv \
	PROVE_BLACKBOX=npa_part PROVE_BLOCK_LIB=build/npa_part/abstract/npa_part_SS.lib \
	$(prove)

# Revision B's layout netlists against the patched RTL, without revision
# A's synthesis hints, and revision A's against it, which must fail.
.PHONY: equiv-part-b equiv-top-b equiv-b
equiv-b: equiv-part-b equiv-top-b

equiv-part-b: $(PART_B)/6_final.odb rtl-b
	PROVE_TOP=npa_part PROVE_NETLIST=build/npa_part_b/6_final.v PROVE_FILES="$(PART_RTL_B)" \
	PROVE_CLOCKS=core_clk PROVE_STAGES= PROVE_DIR=build/npa_part_b/equiv $(prove)
	PROVE_TOP=npa_part PROVE_NETLIST=build/npa_part/6_final.v PROVE_FILES="$(PART_RTL_B)" \
	PROVE_CLOCKS=core_clk PROVE_STAGES= PROVE_DIR=build/npa_part_b/equiv_a PROVE_EXPECT=unequal $(prove)

equiv-top-b: $(TOP_B)/6_final.odb rtl-b
	PROVE_TOP=npa_top PROVE_NETLIST=build/npa_top_b/6_final.v PROVE_FILES="$(TOP_RTL_B)" \
	PROVE_CLOCKS="core_clk axi_clk" PROVE_STAGES= PROVE_DIR=build/npa_top_b/equiv \
	PROVE_BLACKBOX=npa_part PROVE_BLOCK_LIB=build/npa_part_b/abstract/npa_part_SS.lib $(prove)
	PROVE_TOP=npa_top PROVE_NETLIST=build/npa_top/6_final.v PROVE_FILES="$(TOP_RTL_B)" \
	PROVE_CLOCKS="core_clk axi_clk" PROVE_STAGES= PROVE_DIR=build/npa_top_b/equiv_a PROVE_EXPECT=unequal \
	PROVE_BLACKBOX=npa_part PROVE_BLOCK_LIB=build/npa_part_b/abstract/npa_part_SS.lib $(prove)

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

DRAW_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach f,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
            $(foreach m,fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM)/lef/$(m).lef)

$(PART)/images/%.png: $(PART)/%.odb scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DRAW_LEFS="$(DRAW_LEFS)" DRAW_DEF=$(PART)/$*.def DRAW_IMAGE=$@ \
	DRAW_CONGESTION=$(PART)/images/$*_congestion.png DRAW_LAYERS=M2-M5 \
	openroad -no_init -no_splash -exit scripts/draw_layout.tcl > $(PART)/logs/$*_image.log 2>&1

# OpenROAD's own global route of the whole strip takes a quarter of an
# hour, so the top's congestion is read from the layout log instead.
$(TOP)/images/%.png: $(TOP)/%.odb scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DRAW_LEFS="$(DRAW_LEFS) $(PART)/abstract/npa_part.lef" DRAW_DEF=$(TOP)/$*.def \
	DRAW_IMAGE=$@ openroad -no_init -no_splash -exit scripts/draw_layout.tcl > $(TOP)/logs/$*_image.log 2>&1

# --------------------------------------------------------------------------
# Early sign-off and the floorplan check
# --------------------------------------------------------------------------

early: $(PART)/3_place.odb
	signoff run signoff/npa_part.toml --early $(PART)/3_place.def --out $(BUILD)/signoff/npa_part.early
	if [ -f $(TOP)/3_place.def ]; then \
	    signoff run signoff/npa_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/npa_top.early; \
	else \
	    signoff run signoff/npa_top.toml --early $(TOP)/1_synth.v --out $(BUILD)/signoff/npa_top.early; \
	fi

check: $(PART)/3_place.odb
	python3 scripts/check_floorplan.py npa_part $(PART)/2_floorplan.def $(PART)/3_place.def
	if [ -f $(TOP)/3_place.def ]; then \
	    python3 scripts/check_floorplan.py npa_top $(TOP)/2_floorplan.def $(TOP)/3_place.def; \
	fi

# The check must refuse a layout that breaks the floorplan rules.
check-selftest:
	! python3 scripts/check_floorplan.py npa_part tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def

# Every stage that times shift mode must be redone when its constraints
# change. The self-test blanks them from a copy of this file.
.PHONY: check-stage-inputs check-stage-inputs-selftest
check-stage-inputs:
	python3 scripts/check_stage_inputs.py

check-stage-inputs-selftest:
	@mkdir -p $(BUILD)/stage_inputs
	sed 's/^PART_SHIFT_SDC := .*/PART_SHIFT_SDC :=/; s/^TOP_SHIFT_SDC  := .*/TOP_SHIFT_SDC  :=/' Makefile \
	    > $(BUILD)/stage_inputs/Makefile.bad
	! python3 scripts/check_stage_inputs.py --makefile $(BUILD)/stage_inputs/Makefile.bad

# --------------------------------------------------------------------------
# Sign-off supply feed points
# --------------------------------------------------------------------------

# The generated sources follow the routed layouts' straps and die; they are
# committed, so that a sign-off run needs no layout tool.
sources: $(PART)/6_final.odb $(TOP)/6_final.odb
	python3 scripts/feed_points.py build/npa_part/6_final.def build/npa_top/6_final.def signoff/npa_part_sources.toml
	python3 scripts/bump_points.py build/npa_top/6_final.def signoff/npa_top_sources.toml

# --------------------------------------------------------------------------
# Sign-off of both revisions
# --------------------------------------------------------------------------

.PHONY: signoff drop-maps checks-b xor-b $(addprefix checks-b-,$(CHECKS_B))

# Revision B's own checks read its netlists and RTL. Its clock trees are
# revision A's, which the metal-only changes leave alone.
CHECKS_B := check-scan check-reset-x check-slvt check-util check-pairs flat-timing check-top-ir check-ir-sum

checks-b: $(addprefix checks-b-,$(CHECKS_B))

checks-b-%: rtl-b $(PART_B)/6_final.odb $(TOP_B)/6_final.odb
	$(MAKE) $* CHECK_PART=$(PART_B) CHECK_TOP=$(TOP_B) CHECKS=$(BUILD)/checks_b TOP_RTL="$(TOP_RTL_B)" TOP_IR_VARIANT=b

xor-b: $(PART)/6_final.gds $(PART_B)/6_final.gds $(TOP)/6_final.gds $(TOP_B)/6_final.gds
	$(MAKE) gds-xor XOR_A=$(PART)/6_final.gds XOR_B=$(PART_B)/6_final.gds XOR_TOP=npa_part
	$(MAKE) gds-xor XOR_A=$(TOP)/6_final.gds XOR_B=$(TOP_B)/6_final.gds XOR_TOP=npa_top

# One whole run at a time, each partition ahead of its top, whose level
# check reads the partition's verdict. SIGNOFF_RELEASE=1 follows each
# whole run with a release run of the same configuration in a folder of
# its own, and SIGNOFF_FLAGS reaches the whole runs (--record, for one).
# Every run and check goes ahead when one before it fails (make -k for the
# own checks, so that a listed miss does not keep the later checks from
# running), and the target fails at the end. The drop over both levels
# needs the partitions' whole runs, so it comes last.
SIGNOFF_CONFIGS := npa_part:a npa_top:a npa_part:b npa_top:b
SIGNOFF_FLAGS   ?=
SIGNOFF_RELEASE ?=

signoff: all revision-b synth-b-part synth-b-top
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    level=$${config%:*}; variant=$${config#*:}; \
	    signoff run signoff/$$level.toml -D variant=$$variant $(SIGNOFF_FLAGS) || failed=1; \
	    if [ -n "$(SIGNOFF_RELEASE)" ]; then \
	        signoff run signoff/$$level.toml -D variant=$$variant --release \
	            --out $(BUILD)/signoff/$$level-$$variant.release || failed=1; \
	    fi; \
	done; \
	$(MAKE) -k checks || failed=1; \
	$(MAKE) -k checks-b || failed=1; \
	$(MAKE) xor-b || failed=1; \
	exit $$failed

# Pictures of each level's worst rail, committed with the sign-off figures:
# the partition's from its whole run, the top's from its own drop check and,
# beside it, from the command's drop check of the same layout
drop-maps:
	python3 scripts/drop_map.py $(BUILD)/signoff/npa_part-a/ir/VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 200 --zoom 3 --out doc/images/npa_part_drop_vdd.png
	python3 scripts/drop_map.py $(BUILD)/checks/top_ir/ir_VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 1400 --out doc/images/npa_top_drop_vdd.png
	python3 scripts/drop_map.py $(BUILD)/signoff/npa_top-a/ir/VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 1400 --out doc/images/npa_top_drop_vdd_command.png

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	scripts/ci_flow

clean:
	rm -rf $(PART) $(TOP) $(PART_B) $(TOP_B) $(BUILD)/revb $(BUILD)/sim $(BUILD)/signoff/npa_part* $(BUILD)/signoff/npa_top*

FORCE:

include scripts/checks.mk
include scripts/xor.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/grade.mk
