# ==========================================================================
# checks.mk: the project's own checks beside the sign-off command
# ==========================================================================

.PHONY: checks check-scan check-reset-x check-slvt check-util check-skew check-pairs flat-timing check-top-ir \
        check-top-ir-spread check-ir-sum checks-selftest

CHECKS := $(BUILD)/checks

# Layouts that the checks read; revision B's checks name its own
CHECK_PART ?= $(PART)
CHECK_TOP  ?= $(TOP)

# Layout stages that the checks read
CHECK_STAGE ?= 6_final
SKEW_STAGE  ?= 4_cts
FLAT_STAGE  ?= 6_final

checks: check-scan check-reset-x check-slvt check-util check-skew check-pairs flat-timing check-top-ir \
        check-top-ir-spread check-ir-sum

# Limits of the specification, section 11.8. The partition's own tree is
# held to 400 ps of insertion, which bounds the latency that its registers
# do not share, and skew to 5% of each period.
SLVT_LIMIT   := --limit 25
UTIL_LIMITS  := --target 62 --tolerance 1 --spare-share 0.02
CLOCK_LIMITS := --skew-pct 5 --insertion-ps 400

# $(call run_check,name,log,command): a check that prints its own result
# line; one that could not run gets a FAIL line.
run_check = mkdir -p $(dir $(2)); status=0; $(3) > $(2) 2>&1 || status=$$?; scripts/check_result $(1) $(2) $$status

# The kit models its RVT cells only, so the other flavours get copies.
$(CHECKS)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM)/verilog/stdcell $@

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------

# The top runs with its partitions linked in, so chains 0 to 15 are
# shifted through the partitions' netlists from the top's ports.
SCAN_PART_NETLIST ?= $(CHECK_PART)/$(CHECK_STAGE).v
SCAN_TOP_NETLIST  ?= $(CHECK_TOP)/$(CHECK_STAGE).v

count_lines  = $(or $(shell grep -csE '$(1)' $(2)),0)
scan_models  = tests/npa_scan_shift.sv $(MACRO_RTL) -v $(CHECKS)/cells.v
part_flops   = $(call count_lines,^ *SDFH,$(SCAN_PART_NETLIST))
top_flops    = $(call count_lines,^ *SDFH,$(SCAN_TOP_NETLIST))
part_copies  = $(call count_lines,^ *npa_part ,$(SCAN_TOP_NETLIST))

check-scan: $(CHECKS)/cells.v
	@$(call run_check,scan_npa_part,$(CHECKS)/scan_npa_part.log,\
	    $(call simulate,tests/npa_part_scan_tb.sv $(SCAN_PART_NETLIST) $(scan_models),npa_part_scan_tb,1,\
	    +scan_flops=$(part_flops)))
	@$(call run_check,scan_npa_top,$(CHECKS)/scan_npa_top.log,\
	    $(call simulate,tests/npa_top_scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(scan_models),\
	    npa_top_scan_tb,1,+scan_flops=$$(($(top_flops) + $(part_copies) * $(part_flops)))))

# --------------------------------------------------------------------------
# Four-state reset
# --------------------------------------------------------------------------

reset_x_run = $(call simulate,$(1) $(MACRO_RTL) tests/npa_reset_x_tb.sv -v $(CELL_MODELS),npa_reset_x_tb,1,)

check-reset-x:
	@$(call run_check,reset_x,$(CHECKS)/reset_x.log,$(call reset_x_run,$(TOP_RTL)))

# --------------------------------------------------------------------------
# SLVT share and utilization
# --------------------------------------------------------------------------

UTIL_LEFS := $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(PLATFORM)/lef/fakeregfile_64x64.lef

check-slvt:
	@python3 scripts/check_slvt.py $(SLVT_LIMIT) $(CHECK_PART)/$(CHECK_STAGE).v $(CHECK_TOP)/$(CHECK_STAGE).v

check-util:
	@python3 scripts/check_util.py util_npa_part $(CHECK_PART)/$(CHECK_STAGE).def $(UTIL_LEFS) $(UTIL_LIMITS)

# --------------------------------------------------------------------------
# Clock skew and insertion delay
# --------------------------------------------------------------------------

# Until the clock stage has run there is no database to read, and each
# level fails with "no clock tree".
check-skew: check-skew-npa_part

# SKEW_DIR and SKEW_SDC name another build folder and func constraints
# (the grade's).
SKEW_DIR ?=
SKEW_SDC ?=
skew_dir  = $(or $(SKEW_DIR),$(BUILD)/$(1))

check-skew-%:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/skew_$*.txt
	@if [ -f $(call skew_dir,$*)/$(SKEW_STAGE).odb ]; then \
	    ( $(call stage_env,$*) $(if $(SKEW_SDC),FLOW_SDC=$(SKEW_SDC)) \
	      FLOW_INPUT=$(call skew_dir,$*)/$(SKEW_STAGE).odb FLOW_OUTPUT=$(CHECKS)/skew_$* \
	      $(call layout,scripts/clock_tree.tcl,$(CHECKS)/skew_$*.log) ) || true; \
	fi
	@python3 scripts/check_clocks.py skew_$* $(CHECKS)/skew_$*.txt $(CLOCK_LIMITS) \
	    --database $(call skew_dir,$*)/$(SKEW_STAGE).odb

# --------------------------------------------------------------------------
# Flat timing of the routed strip
# --------------------------------------------------------------------------

# The final stage extracts each level. The sessions read both netlists
# and time the whole strip, one mode at one corner each.
FLAT          := $(CHECKS)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS   := $(foreach level,$(CHECK_PART) $(CHECK_TOP),$(level)/$(FLAT_STAGE).v $(level)/$(FLAT_STAGE).spef)

FLAT_FUNC_SDC ?=
flat_environment = FLOW_ROOT=$(ROOT) FLOW_THREADS=$(TOOL_THREADS) FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) \
                   FLAT_PART_NETLIST=$(CHECK_PART)/$(FLAT_STAGE).v FLAT_TOP_NETLIST=$(CHECK_TOP)/$(FLAT_STAGE).v \
                   FLAT_PART_SPEF=$(CHECK_PART)/$(FLAT_STAGE).spef FLAT_TOP_SPEF=$(CHECK_TOP)/$(FLAT_STAGE).spef

flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).txt)
	@missing=0; \
	for input in $(FLAT_INPUTS); do \
	    [ -f $$input ] || { echo "flat_timing: $$input is missing"; missing=1; }; \
	done; \
	if [ $$missing -eq 0 ]; then \
	    for session in $(FLAT_SESSIONS); do \
	        ( $(flat_environment) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_OUTPUT=$(FLAT)/$$session \
	          sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$$session.log 2>&1 || true ) & \
	    done; \
	    wait; \
	fi
	@python3 scripts/check_flat.py flat_timing $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).txt)

# --------------------------------------------------------------------------
# Clock latency between registers that talk
# --------------------------------------------------------------------------

# The loop's OCV share of 40 ps at 5% on launch and capture bounds the
# clock latency behind the point where two registers' clock paths part
# at 400 ps (specification, section 11.8). The top's registers and the
# partitions' flops share the strip's tree, so the pairs are taken from
# the flat netlists, every endpoint's worst setup path within a clock.
PAIRS       := $(CHECKS)/pairs
PAIR_LIMITS := --noncommon-ps 400 --skew-pct 5

# PAIRS_NEAR=M lists the pairs within M ps of a limit, PAIRS_WORST=N the N
# worst of each figure, with the branch and partition pin of each side.
PAIRS_NEAR  ?=
PAIRS_WORST ?=
pair_list    = $(if $(PAIRS_NEAR)$(PAIRS_WORST),--pairs $(PAIRS)/pairs_all.txt \
               $(if $(PAIRS_NEAR),--near $(PAIRS_NEAR)) $(if $(PAIRS_WORST),--worst $(PAIRS_WORST)))

check-pairs:
	@mkdir -p $(PAIRS)
	@rm -f $(PAIRS)/pairs.txt $(PAIRS)/pairs_all.txt
	@if [ -f $(CHECK_TOP)/$(FLAT_STAGE).spef ] && [ -f $(CHECK_PART)/$(FLAT_STAGE).spef ]; then \
	    ( $(flat_environment) FLAT_OUTPUT=$(PAIRS)/pairs.txt FLAT_DETAIL=$(PAIRS)/pairs_all.txt \
	      sta -no_init -exit scripts/clock_pairs.tcl > $(PAIRS)/pairs.log 2>&1 ) || true; \
	fi
	@python3 scripts/clock_pairs.py pairs_npa_top $(PAIRS)/pairs.txt $(PAIR_LIMITS) $(pair_list)

# --------------------------------------------------------------------------
# Static drop of the top's grid
# --------------------------------------------------------------------------

# The top's drop at the bump points, in the sign-off command's own solver
# (OpenROAD's, run by openroad on the routed DEF) with the command's
# layout, resistances, feed squares and load: each instance's power from
# the command's power run of the same layout (TOP_IR_POWER), the SRAMs
# with the limits' macro_mw and each partition at its own run's power.
# It differs from the command's drop check only where that solver joins a
# partition's supply at one row across its middle (runs/top-07-drop-cause):
# here the partition's supply pins are cut at the top's via stacks in a
# run-time copy of its abstract. The limit is the top's share of 3% a rail
# (specification, section 11.7). TOP_IR_CUT=0 gives the command's reading.
TOP_IR         := $(CHECKS)/top_ir
TOP_IR_LIMIT   := --limit-pct 2.0
TOP_IR_VARIANT ?= a
TOP_IR_POWER   ?= $(BUILD)/signoff/npa_top-$(TOP_IR_VARIANT)/power/instances.tsv
TOP_IR_CUT     ?= 1
TOP_IR_THREADS ?= 8
# The partitions' run whose power loads them, and the top's limits
TOP_IR_BLOCK_RUN ?= npa_part-$(TOP_IR_VARIANT)
TOP_IR_LIMITS    ?= signoff/npa_top.limits.toml
top_ir_environment = FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_PART_VIEWS=$(CHECK_PART)/abstract \
                     TOP_IR_VARIANT=$(TOP_IR_VARIANT) TOP_IR_BLOCK_RUN=$(TOP_IR_BLOCK_RUN) \
                     TOP_IR_LIMITS=$(TOP_IR_LIMITS) TOP_IR_DEF=$(CHECK_TOP)/$(CHECK_STAGE).def \
                     TOP_IR_POWER=$(TOP_IR_POWER)

check-top-ir:
	@mkdir -p $(TOP_IR)
	@rm -f $(TOP_IR)/ir.txt $(TOP_IR)/npa_part_cut.lef
	@if [ ! -f $(TOP_IR_POWER) ]; then \
	    echo "check-top-ir: no power run of the layout: $(TOP_IR_POWER) is missing"; \
	elif [ -f $(CHECK_TOP)/$(CHECK_STAGE).def ]; then \
	    if [ "$(TOP_IR_CUT)" = 1 ]; then \
	        python3 scripts/cut_block_pins.py $(CHECK_PART)/abstract/npa_part.lef $(CHECK_TOP)/$(CHECK_STAGE).def \
	            npa_part $(TOP_IR)/npa_part_cut.lef; \
	    else \
	        cp $(CHECK_PART)/abstract/npa_part.lef $(TOP_IR)/npa_part_cut.lef; \
	    fi && \
	    $(top_ir_environment) TOP_IR_BLOCK_LEF=$(TOP_IR)/npa_part_cut.lef FLOW_OUTPUT=$(TOP_IR)/ir \
	    openroad -exit -no_init -no_splash -threads $(TOP_IR_THREADS) -log $(TOP_IR)/ir.log scripts/top_ir.tcl \
	        > /dev/null || { [ ! -f $(TOP_IR)/ir.log ] || tail -n 20 $(TOP_IR)/ir.log; }; \
	fi
	@python3 scripts/check_top_ir.py ir_npa_top $(TOP_IR)/ir.txt $(TOP_IR_LIMIT) \
	    --database $(CHECK_TOP)/$(CHECK_STAGE).def

# The same drop in the router's solver, with the partition's pins uncut.
# That solver spreads a partition's current along its pin straps, where
# the cut pins above tie all the partition's stacks together as if its
# grid had no resistance, so it can read higher (record
# top-07-drop-cause, step x5). Same inputs and limit.
TOP_IR_SPREAD := $(CHECKS)/top_ir_spread

check-top-ir-spread:
	@mkdir -p $(TOP_IR_SPREAD)
	@rm -f $(TOP_IR_SPREAD)/ir.txt
	@if [ ! -f $(TOP_IR_POWER) ]; then \
	    echo "check-top-ir-spread: no power run of the layout: $(TOP_IR_POWER) is missing"; \
	elif [ -f $(CHECK_TOP)/$(CHECK_STAGE).def ]; then \
	    $(top_ir_environment) TOP_IR_BLOCK_LEF=$(CHECK_PART)/abstract/npa_part.lef FLOW_OUTPUT=$(TOP_IR_SPREAD)/ir \
	    $(call layout,scripts/top_ir.tcl,$(TOP_IR_SPREAD)/ir.log) || true; \
	fi
	@python3 scripts/check_top_ir.py ir_spread_npa_top $(TOP_IR_SPREAD)/ir.txt $(TOP_IR_LIMIT) \
	    --database $(CHECK_TOP)/$(CHECK_STAGE).def

# Over both levels, the top's drop at a partition's terminal, the
# stricter of the two models above, and the partition's own worst drop,
# from its whole sign-off run, add up to at most 3% a rail. The sum needs
# that run, so it follows it in make signoff and does not run in CI.
TOP_IR_SUM_LIMIT := --sum-limit-pct 3.0
TOP_IR_SUM_BLOCK ?= $(BUILD)/signoff/npa_part-$(TOP_IR_VARIANT)/report.json

check-ir-sum:
	@python3 scripts/check_top_ir.py ir_sum_npa_top $(TOP_IR)/ir.txt $(TOP_IR_SUM_LIMIT) \
	    --spread $(TOP_IR_SPREAD)/ir.txt --block-report $(TOP_IR_SUM_BLOCK)

# --------------------------------------------------------------------------
# Each check refuses a bad input
# --------------------------------------------------------------------------

# A self-test passes only on the check's own FAIL line, so that a check
# that could not run does not pass for one that refused its input.
SELFTEST := $(CHECKS)/selftest

expect_fail = ! ( $(2) ) > $(SELFTEST)/$(1).log 2>&1 && grep -qE '^$(1) .* FAIL$$' $(SELFTEST)/$(1).log && \
              echo "$(1): refused its bad input"

checks-selftest: $(CHECKS)/cells.v
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/reset_x
	@$(call expect_fail,scan_npa_part,$(call simulate,tests/npa_part_scan_tb.sv tests/cases/scan_broken.v \
	    $(scan_models),npa_part_scan_tb,1,+scan_flops=$(call count_lines,^ *SDFH,tests/cases/scan_broken.v)))
	@cp --parents $(TOP_RTL) $(SELFTEST)/reset_x && patch -s -p1 -d $(SELFTEST)/reset_x < tests/cases/reset_x_bvalid.patch
	@$(call expect_fail,reset_x,$(call reset_x_run,$(addprefix $(SELFTEST)/reset_x/,$(TOP_RTL))))
	@$(call expect_fail,slvt_npa_part,python3 scripts/check_slvt.py $(SLVT_LIMIT) tests/cases/slvt_heavy.v)
	@$(call expect_fail,util_npa_part,python3 scripts/check_util.py util_npa_part tests/cases/util_sparse.def \
	    $(UTIL_LEFS) $(UTIL_LIMITS))
	@$(call expect_fail,skew_npa_top,python3 scripts/check_clocks.py skew_npa_top tests/cases/clock_tree_skewed.txt \
	    $(CLOCK_LIMITS))
	@$(call expect_fail,flat_timing,python3 scripts/check_flat.py flat_timing tests/cases/flat_timing_negative.txt)
	@$(call expect_fail,pairs_npa_top,python3 scripts/clock_pairs.py pairs_npa_top tests/cases/clock_pairs_late.txt \
	    $(PAIR_LIMITS))
	@$(call expect_fail,ir_npa_top,python3 scripts/check_top_ir.py ir_npa_top tests/cases/top_ir_high.txt \
	    $(TOP_IR_LIMIT))
	@$(call expect_fail,ir_sum_npa_top,python3 scripts/check_top_ir.py ir_sum_npa_top tests/cases/top_ir_sum_high.txt \
	    $(TOP_IR_SUM_LIMIT) --spread tests/cases/top_ir_sum_high.txt --block-report tests/cases/part_ir_report.json)
	@$(call expect_fail,ir_sum_npa_top,python3 scripts/check_top_ir.py ir_sum_npa_top tests/cases/top_ir_sum_low.txt \
	    $(TOP_IR_SUM_LIMIT) --spread tests/cases/top_ir_sum_high.txt --block-report tests/cases/part_ir_report.json)
	@$(call expect_fail,ir_spread_npa_top,$(MAKE) --no-print-directory check-top-ir-spread CHECKS=$(SELFTEST) \
	    TOP_IR_POWER=$(SELFTEST)/no_power_run.tsv)
	@$(call expect_fail,ir_npa_top,$(MAKE) --no-print-directory check-top-ir CHECKS=$(SELFTEST) \
	    TOP_IR_POWER=$(SELFTEST)/no_power_run.tsv)
	@mkdir -p $(SELFTEST)/no_block && cp tests/cases/util_sparse.def $(SELFTEST)/no_block/$(CHECK_STAGE).def
	@$(call expect_fail,ir_npa_top,$(MAKE) --no-print-directory check-top-ir CHECKS=$(SELFTEST)/no_block \
	    CHECK_TOP=$(SELFTEST)/no_block TOP_IR_POWER=tests/cases/util_sparse.def)
