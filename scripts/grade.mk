# ==========================================================================
# grade.mk: the 1.25 GHz speed grade, npa_part_g125 and npa_top_g125
# ==========================================================================
#
# Revision B's function (changes 1 and 2 in the logic, build/revb/rtl),
# placed and routed anew at core_clk 800 ps and axi_clk 1600 ps on the
# released outline, pins and partition places. The layout scripts are the
# released levels' own; the grade gives them its constraints and the
# released floorplan (flow/grade/LEVEL_released.tcl), and builds in folders
# of its own, so that revisions A and B stay as they are.

.PHONY: grade grade-part grade-top synth-part-g125 place-part-g125 cts-part-g125 final-part-g125 \
        abstract-part-g125 synth-top-g125 place-top-g125 cts-top-g125 final-top-g125 \
        grade-sdc released-floorplans grade-gap

G125_PART     := $(BUILD)/npa_part_g125
G125_TOP      := $(BUILD)/npa_top_g125
G125_SDC_PART := constraints/npa_part_g125_func.sdc
G125_SDC_TOP  := constraints/npa_top_g125_func.sdc

grade: grade-part grade-top
grade-part: final-part-g125 abstract-part-g125
grade-top: final-top-g125

# The grade's constraints and released floorplans are generated and
# committed; these targets write them again.
grade-sdc:
	python3 scripts/grade_sdc.py npa_part $(G125_SDC_PART)
	python3 scripts/grade_sdc.py npa_top $(G125_SDC_TOP)

released-floorplans: $(PART)/6_final.odb $(TOP)/6_final.odb
	python3 scripts/released_floorplan.py $(PART)/6_final.def flow/grade/npa_part_released.tcl
	python3 scripts/released_floorplan.py $(TOP)/6_final.def flow/grade/npa_top_released.tcl --insts 'u_part[0-3]'

# Environment of a grade stage: $(call g125_env,level,build folder,sdc)
g125_env = $(call stage_env,$(1),$(2)) FLOW_SDC=$(ROOT)/$(3) FLOW_PART_VIEWS=$(G125_PART)/abstract \
           FLOW_RELEASED=$(ROOT)/flow/grade/$(1)_released.tcl \
           $(if $(filter npa_top,$(1)),FLOW_PART_PORT_LATENCY=$(G125_PORT_LATENCY))

# The patched sources come with revision B's stamp.
$(REVB)/rtl/%.sv: $(REVB)/rtl.stamp ;

# $(call g125_stage,folder,level,sdc,stage,previous stage,its output,script,inputs)
define g125_stage
$(1)/$(4).stamp: $(1)/$(5).stamp flow/$(2)/$(7) $(8) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^)

$(1)/$(4).odb: $(1)/$(4).stamp | $(1)/$(6)
	$$(call g125_env,$(2),$(1),$(3)) FLOW_INPUT=$(1)/$(6) FLOW_OUTPUT=$(1)/$(4) \
	$$(call layout,flow/$(2)/$(7),$(1)/logs/$(4).log)
endef

# --------------------------------------------------------------------------
# npa_part_g125
# --------------------------------------------------------------------------

synth-part-g125: $(G125_PART)/1_synth.v
place-part-g125: $(G125_PART)/3_place.odb $(G125_PART)/images/3_place.png
cts-part-g125: $(G125_PART)/4_cts.odb
final-part-g125: $(G125_PART)/6_final.odb $(G125_PART)/6_final.gds $(G125_PART)/images/6_final.png
abstract-part-g125: $(G125_PART)/abstract/npa_part.lef $(foreach c,$(CORNERS),$(G125_PART)/abstract/npa_part_$(c).lib) \
                    $(G125_PART)/abstract/npa_part_port_latency.txt

$(G125_PART)/1_synth.stamp: $(PART_RTL_B) $(SYNTH_SCRIPT) $(G125_SDC_PART) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) "$(TOOL_VERSIONS)"

$(G125_PART)/1_synth.v: $(G125_PART)/1_synth.stamp
	@mkdir -p $(G125_PART)/reports $(G125_PART)/logs
	SYNTH_TOP=npa_part SYNTH_FILES="$(PART_RTL_B)" SYNTH_SDC=$(G125_SDC_PART) \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(G125_PART)/reports SYNTH_STAGES=$(G125_PART)/1_synth_stages \
	$(call synthesize,$(G125_PART)/logs/1_synth.log)

$(eval $(call g125_stage,$(G125_PART),npa_part,$(G125_SDC_PART),2_floorplan,1_synth,1_synth.v,floorplan.tcl,\
    $(FLOW_LIB) flow/npa_part/setup.tcl flow/npa_part/scan.tcl flow/grade/npa_part_released.tcl $(LAYOUT_HOOK)))
$(eval $(call g125_stage,$(G125_PART),npa_part,$(G125_SDC_PART),3_place,2_floorplan,2_floorplan.odb,place.tcl,\
    flow/npa_part/spares.tcl flow/npa_part/stitch.tcl))
$(eval $(call g125_stage,$(G125_PART),npa_part,$(G125_SDC_PART),4_cts,3_place,3_place.odb,clock.tcl,\
    $(PART_SHIFT_SDC) $(LAYOUT_HOOK)))
$(eval $(call g125_stage,$(G125_PART),npa_part,$(G125_SDC_PART),5_route,4_cts,4_cts.odb,route.tcl,\
    $(PART_SHIFT_SDC)))
$(eval $(call g125_stage,$(G125_PART),npa_part,$(G125_SDC_PART),6_final,5_route,5_route.odb,final.tcl,\
    $(PART_SHIFT_SDC)))

$(G125_PART)/6_final.gds: $(G125_PART)/6_final.odb scripts/merge_gds.py
	$(merge_gds) --def $(G125_PART)/6_final.def --top npa_part --out $@ \
	    --lef $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef --gds $(CELL_GDS) \
	    > $(G125_PART)/logs/6_final_gds.log 2>&1 || { cat $(G125_PART)/logs/6_final_gds.log; exit 1; }

$(G125_PART)/abstract/npa_part_views.sdc: $(G125_SDC_PART)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(G125_PART)/abstract.stamp: $(G125_PART)/6_final.stamp flow/npa_part/abstract.tcl $(G125_SDC_PART) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(G125_PART)/abstract/npa_part_%.lib: $(G125_PART)/abstract.stamp $(G125_PART)/abstract/npa_part_views.sdc \
                                      | $(G125_PART)/6_final.odb
	$(call g125_env,npa_part,$(G125_PART),$(G125_SDC_PART)) FLOW_SDC=$(G125_PART)/abstract/npa_part_views.sdc \
	FLOW_CORNER=$* FLOW_INPUT=$(G125_PART)/6_final.odb FLOW_OUTPUT=$(G125_PART)/abstract/npa_part \
	$(call layout,flow/npa_part/abstract.tcl,$(G125_PART)/logs/abstract_$*.log)

$(G125_PART)/abstract/npa_part.lef: $(G125_PART)/abstract/npa_part_SS.lib

# The mean clock latency of the partition's port registers, which the
# top's clock stage levels with the top's registers (scripts/port_latency.tcl)
G125_PORT_LATENCY := $(G125_PART)/abstract/npa_part_port_latency.txt

$(G125_PORT_LATENCY): $(G125_PART)/6_final.odb scripts/port_latency.tcl $(G125_SDC_PART)
	@mkdir -p $(@D)
	FLOW_ROOT=$(ROOT) PORT_NETLIST=$(G125_PART)/6_final.v PORT_SPEF=$(G125_PART)/6_final.spef \
	PORT_SDC=$(G125_SDC_PART) PORT_OUTPUT=$@ sta -no_init -exit scripts/port_latency.tcl \
	    > $(G125_PART)/logs/port_latency.log 2>&1 || { tail -n 20 $(G125_PART)/logs/port_latency.log; exit 1; }

$(G125_PART)/images/%.png: $(G125_PART)/%.odb scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DRAW_LEFS="$(DRAW_LEFS)" DRAW_DEF=$(G125_PART)/$*.def DRAW_IMAGE=$@ \
	DRAW_CONGESTION=$(G125_PART)/images/$*_congestion.png DRAW_LAYERS=M2-M5 \
	openroad -no_init -no_splash -exit scripts/draw_layout.tcl > $(G125_PART)/logs/$*_image.log 2>&1

# --------------------------------------------------------------------------
# npa_top_g125
# --------------------------------------------------------------------------

synth-top-g125: $(G125_TOP)/1_synth.v
place-top-g125: $(G125_TOP)/3_place.odb $(G125_TOP)/images/3_place.png
cts-top-g125: $(G125_TOP)/4_cts.odb
final-top-g125: $(G125_TOP)/6_final.odb $(G125_TOP)/6_final.gds $(G125_TOP)/images/6_final.png

$(G125_TOP)/1_synth.stamp: $(TOP_RTL_B) $(SYNTH_SCRIPT) $(G125_SDC_TOP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) "$(TOOL_VERSIONS)"

$(G125_TOP)/1_synth.v: $(G125_TOP)/1_synth.stamp
	@mkdir -p $(G125_TOP)/reports $(G125_TOP)/logs
	SYNTH_TOP=npa_top SYNTH_FILES="$(TOP_RTL_B)" SYNTH_SDC=$(G125_SDC_TOP) SYNTH_BLACKBOX=npa_part \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(G125_TOP)/reports SYNTH_STAGES=$(G125_TOP)/1_synth_stages \
	$(call synthesize,$(G125_TOP)/logs/1_synth.log)

# The floorplan waits for the grade partition's views.
$(G125_TOP)/2_floorplan.odb: | abstract-part-g125
$(eval $(call g125_stage,$(G125_TOP),npa_top,$(G125_SDC_TOP),2_floorplan,1_synth,1_synth.v,floorplan.tcl,\
    $(G125_PART)/abstract.stamp $(FLOW_LIB) $(TOP_FLOORPLAN_TCL) flow/grade/npa_top_released.tcl $(LAYOUT_HOOK)))
$(eval $(call g125_stage,$(G125_TOP),npa_top,$(G125_SDC_TOP),3_place,2_floorplan,2_floorplan.odb,place.tcl,\
    $(TOP_PLACE_TCL)))
$(eval $(call g125_stage,$(G125_TOP),npa_top,$(G125_SDC_TOP),4_cts,3_place,3_place.odb,clock.tcl,\
    flow/npa_top/axi_window.tcl $(G125_PORT_LATENCY) $(TOP_SHIFT_SDC) $(LAYOUT_HOOK)))
$(eval $(call g125_stage,$(G125_TOP),npa_top,$(G125_SDC_TOP),5_route,4_cts,4_cts.odb,route.tcl,\
    flow/npa_top/axi_window.tcl $(TOP_SHIFT_SDC)))
$(eval $(call g125_stage,$(G125_TOP),npa_top,$(G125_SDC_TOP),6_final,5_route,5_route.odb,final.tcl,\
    $(TOP_SHIFT_SDC)))

$(G125_TOP)/6_final.gds: $(G125_TOP)/6_final.odb $(G125_PART)/6_final.gds scripts/merge_gds.py
	$(merge_gds) --def $(G125_TOP)/6_final.def --top npa_top --out $@ \
	    --lef $(CELL_LEFS) $(addprefix $(PLATFORM)/lef/,fakeram7_64x256.lef fakeram7_128x64.lef) \
	          $(G125_PART)/abstract/npa_part.lef \
	    --gds $(CELL_GDS) --block $(G125_PART)/6_final.gds \
	    > $(G125_TOP)/logs/6_final_gds.log 2>&1 || { cat $(G125_TOP)/logs/6_final_gds.log; exit 1; }

$(G125_TOP)/images/%.png: $(G125_TOP)/%.odb scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DRAW_LEFS="$(DRAW_LEFS) $(G125_PART)/abstract/npa_part.lef" \
	DRAW_DEF=$(G125_TOP)/$*.def DRAW_IMAGE=$@ \
	openroad -no_init -no_splash -exit scripts/draw_layout.tcl > $(G125_TOP)/logs/$*_image.log 2>&1

# --------------------------------------------------------------------------
# The gap of the released layouts at the grade's clocks
# --------------------------------------------------------------------------

# Revision B's routed levels timed at 800 ps and 1600 ps, each level
# alone and the strip flat, and the failing endpoints sorted by class
# (record g125-01-gap).
GAP_DIR := $(BUILD)/grade_gap

grade-gap: $(PART_B)/6_final.odb $(TOP_B)/6_final.odb abstract-part-b
	@mkdir -p $(GAP_DIR)
	@for level in npa_part npa_top flat; do \
	    sdc=$(G125_SDC_TOP); [ $$level = npa_part ] && sdc=$(G125_SDC_PART); \
	    ( FLOW_ROOT=$(ROOT) GAP_LEVEL=$$level GAP_SDC=$$sdc GAP_PART=$(PART_B) GAP_TOP=$(TOP_B) \
	      GAP_OUTPUT=$(GAP_DIR)/$$level sta -no_init -exit scripts/gap_timing.tcl \
	      > $(GAP_DIR)/$$level.log 2>&1 || { tail -n 20 $(GAP_DIR)/$$level.log; exit 1; } ) & \
	done; wait
	python3 scripts/gap_classes.py $(GAP_DIR)/npa_part_endpoints.tsv $(GAP_DIR)/npa_top_endpoints.tsv \
	    $(GAP_DIR)/flat_endpoints.tsv

# --------------------------------------------------------------------------
# Own checks of the grade
# --------------------------------------------------------------------------

# The released levels' own checks on the grade's netlists, layouts and
# constraints: limits that follow the period (skew at 5%) take 800 ps
# and 1600 ps from the grade's constraints. The top's drop reads the
# grade top's power run and the grade partition's run.
CHECKS_G125 := check-scan check-reset-x check-slvt check-util check-skew check-pairs flat-timing \
               check-top-ir check-top-ir-spread check-ir-sum
G125_POWER  ?= $(BUILD)/signoff/npa_top_g125/power/instances.tsv

.PHONY: checks-g125 check-g125-pins check-g125-pins-selftest

checks-g125: $(addprefix checks-g125-,$(CHECKS_G125)) check-g125-pins

checks-g125-%: rtl-b $(G125_PART)/6_final.odb $(G125_TOP)/6_final.odb
	$(MAKE) $* CHECK_PART=$(G125_PART) CHECK_TOP=$(G125_TOP) CHECKS=$(BUILD)/checks_g125 TOP_RTL="$(TOP_RTL_B)" \
	    TOP_IR_VARIANT=g125 TOP_IR_BLOCK_RUN=npa_part_g125 TOP_IR_LIMITS=signoff/npa_top_g125.limits.toml \
	    TOP_IR_POWER=$(G125_POWER) TOP_IR_SUM_BLOCK=$(BUILD)/signoff/npa_part_g125/report.json \
	    FLAT_FUNC_SDC=$(ROOT)/$(G125_SDC_TOP) SKEW_DIR=$(G125_PART) SKEW_SDC=$(ROOT)/$(G125_SDC_PART)

# Every signal pin of each routed grade level stands where the released
# level has it (flow/grade/LEVEL_released.tcl), with the same layer and
# rectangle, and the partitions where the released top has them.
# $(call pins_check,name,def,released file,options)
pins_check = python3 scripts/released_floorplan.py $(2) $(BUILD)/checks_g125/$(1).tcl $(4) > /dev/null && \
             if cmp -s <(tail -n +3 $(3)) <(tail -n +3 $(BUILD)/checks_g125/$(1).tcl); then \
                 echo "pins_$(1)  $$(grep -c '^    {' $(BUILD)/checks_g125/$(1).tcl) pins and places as released  PASS"; \
             else \
                 echo "pins_$(1)  $$(diff <(tail -n +3 $(3)) <(tail -n +3 $(BUILD)/checks_g125/$(1).tcl) | grep -c '^>') lines differ from the release  FAIL"; \
                 false; \
             fi

check-g125-pins: $(G125_PART)/6_final.odb $(G125_TOP)/6_final.odb
	@mkdir -p $(BUILD)/checks_g125
	@$(call pins_check,npa_part_g125,$(G125_PART)/6_final.def,flow/grade/npa_part_released.tcl,)
	@$(call pins_check,npa_top_g125,$(G125_TOP)/6_final.def,flow/grade/npa_top_released.tcl,--insts 'u_part[0-3]')

# The pin check refuses a layout whose pins are elsewhere: the grade's
# strip against the released partition.
check-g125-pins-selftest: $(G125_TOP)/6_final.odb
	@mkdir -p $(BUILD)/checks_g125
	@! ( $(call pins_check,selftest,$(G125_TOP)/6_final.def,flow/grade/npa_part_released.tcl,) ) \
	    > $(BUILD)/checks_g125/pins_selftest.log 2>&1
	@grep -q 'FAIL$$' $(BUILD)/checks_g125/pins_selftest.log && echo "pins_selftest: refused its bad input"

# The committed constraints and released floorplans are what their
# generators write from the released sources and routed DEFs.
.PHONY: grade-generated-check
grade-generated-check: $(PART)/6_final.odb $(TOP)/6_final.odb
	@mkdir -p $(BUILD)/checks_g125/generated
	@python3 scripts/grade_sdc.py npa_part $(BUILD)/checks_g125/generated/npa_part_g125_func.sdc
	@python3 scripts/grade_sdc.py npa_top $(BUILD)/checks_g125/generated/npa_top_g125_func.sdc
	@python3 scripts/released_floorplan.py $(PART)/6_final.def $(BUILD)/checks_g125/generated/npa_part_released.tcl
	@python3 scripts/released_floorplan.py $(TOP)/6_final.def $(BUILD)/checks_g125/generated/npa_top_released.tcl \
	    --insts 'u_part[0-3]'
	@for file in $(G125_SDC_PART) $(G125_SDC_TOP) flow/grade/npa_part_released.tcl flow/grade/npa_top_released.tcl; do \
	    cmp $$file $(BUILD)/checks_g125/generated/$$(basename $$file) || exit 1; \
	done; echo "grade's generated files: as committed"

# --------------------------------------------------------------------------
# Equivalence of the grade's routed netlists
# --------------------------------------------------------------------------

# Each level's routed netlist against revision B's RTL, with the hints of
# the grade's own synthesis.
.PHONY: equiv-g125 equiv-part-g125 equiv-top-g125
equiv-g125: equiv-part-g125 equiv-top-g125

equiv-part-g125: $(G125_PART)/6_final.odb rtl-b
	PROVE_TOP=npa_part PROVE_NETLIST=build/npa_part_g125/6_final.v PROVE_FILES="$(PART_RTL_B)" \
	PROVE_CLOCKS=core_clk PROVE_STAGES=build/npa_part_g125/1_synth_stages PROVE_DIR=build/npa_part_g125/equiv \
	$(prove)

equiv-top-g125: $(G125_TOP)/6_final.odb rtl-b
	PROVE_TOP=npa_top PROVE_NETLIST=build/npa_top_g125/6_final.v PROVE_FILES="$(TOP_RTL_B)" \
	PROVE_CLOCKS="core_clk axi_clk" PROVE_STAGES=build/npa_top_g125/1_synth_stages PROVE_DIR=build/npa_top_g125/equiv \
	PROVE_BLACKBOX=npa_part PROVE_BLOCK_LIB=build/npa_part_g125/abstract/npa_part_SS.lib $(prove)

# --------------------------------------------------------------------------
# Sign-off of the grade
# --------------------------------------------------------------------------

# The partition's whole run before the top's, whose level check and drop
# read it; SIGNOFF_RELEASE=1 follows each with its release run in a
# folder of its own, as make signoff does for revisions A and B. Then the
# grade's proofs, pin check and own checks (make -k, past a listed miss).
.PHONY: signoff-g125
signoff-g125: grade synth-part-g125 synth-top-g125
	@failed=0; \
	for config in npa_part_g125 npa_top_g125; do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || failed=1; \
	    if [ -n "$(SIGNOFF_RELEASE)" ]; then \
	        signoff run signoff/$$config.toml --release --out $(BUILD)/signoff/$$config.release || failed=1; \
	    fi; \
	done; \
	$(MAKE) equiv-g125 || failed=1; \
	$(MAKE) -k checks-g125 || failed=1; \
	exit $$failed

# Pictures of the grade's VDD drop: the partition's from its whole run, the
# top's from both own drop models, after make signoff-g125
.PHONY: drop-maps-g125
drop-maps-g125:
	python3 scripts/drop_map.py $(BUILD)/signoff/npa_part_g125/ir/VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 200 --zoom 3 --out doc/images/npa_part_g125_drop_vdd.png
	python3 scripts/drop_map.py $(BUILD)/checks_g125/top_ir/ir_VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 1400 --out doc/images/npa_top_g125_drop_vdd.png
	python3 scripts/drop_map.py $(BUILD)/checks_g125/top_ir_spread/ir_VDD.voltage.csv --net VDD --supply 0.63 \
	    --width 1400 --out doc/images/npa_top_g125_drop_vdd_spread.png
