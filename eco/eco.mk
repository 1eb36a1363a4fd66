# ==========================================================================
# eco.mk: revision B sources, benches and synthesis
# ==========================================================================

.PHONY: rtl-b lint-b sim-b sim-b-top sim-b-part sim-b-solver sim-cases-a sim-b-selftest \
        synth-b-part synth-b-top

REVB        := build/revb
ECO_PATCHES := eco/change1.patch eco/change2.patch

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The B design descriptions name the patched copies in build/revb/rtl.
PART_RTL_B    := $(call json_list,designs/npa_part_b.json,files)
TOP_RTL_B     := $(call json_list,designs/npa_top_b.json,files)
BENCH_TOP_B    = $(call json_list,designs/npa_top_b.json,bench.top)
BENCH_FILES_B  = $(call json_list,designs/npa_top_b.json,bench.files)

# A patch that no longer applies without fuzz stops the build, because
# the frozen sources must not have moved under it.
$(REVB)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)/rtl
	cp rtl/*.sv $(REVB)/rtl/
	for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 -d $(REVB) < $$patch; done
	touch $@

rtl-b: $(REVB)/rtl.stamp

lint-b: $(REVB)/rtl.stamp
	$(LINT) --top-module npa_part $(PART_RTL_B) $(MACRO_RTL) -v $(CELL_MODELS)
	$(LINT) --top-module npa_top $(TOP_RTL_B) $(MACRO_RTL) -v $(CELL_MODELS)

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

SIM_B         := $(REVB)/sim
PART_BENCH    := tests/npa_part_tb.sv
SOLVER_BENCH  := tests/npa_solver_tb.sv
PART_SIM_A     = $(PART_RTL) $(MACRO_RTL) $(PART_BENCH) -v $(CELL_MODELS)
PART_SIM_B     = $(PART_RTL_B) $(MACRO_RTL) $(PART_BENCH) -v $(CELL_MODELS)
TOP_SIM_A      = $(TOP_RTL) $(MACRO_RTL) $(BENCH_FILES) -v $(CELL_MODELS)
TOP_SIM_B      = $(TOP_RTL_B) $(MACRO_RTL) $(BENCH_FILES_B) -v $(CELL_MODELS)
SOLVER_SIM_A   = $(filter rtl/npa_booth_mul.sv rtl/npa_solver%,$(TOP_RTL)) $(SOLVER_BENCH)
SOLVER_SIM_B   = $(filter $(REVB)/rtl/npa_booth_mul.sv $(REVB)/rtl/npa_solver%,$(TOP_RTL_B)) $(SOLVER_BENCH)


# $(call bench_run,name,files,top,plusargs): one run into its own log,
# which passes on the bench's pass line only
bench_log     = $(SIM_B)/$(1)_$${args//[ +=\/]/_}.log
bench_run     = args="$(4)"; log=$(call bench_log,$(1)); echo "$(1): $$args"; \
                $(call simulate,$(2),$(3),1,$$args) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
                grep -qE '^(BENCH PASS|PASS: .*)$$' $$log || { tail -n 20 $$log; exit 1; }; tail -n 1 $$log

# $(call bench_refused,name,files,top,plusargs): a run that must fail on
# its own mismatch lines, and not for want of running
bench_refused = args="$(4)"; log=$(call bench_log,$(1)); echo "$(1): $$args"; \
                if $(call simulate,$(2),$(3),1,$$args) > $$log 2>&1; then \
                    echo "$(1): passed, but must fail"; exit 1; \
                fi; \
                grep -qE '^(BENCH FAIL|ERROR: .*FAIL: [0-9]+ errors)$$' $$log || { tail -n 20 $$log; exit 1; }; \
                echo "$(1): refused with $$(grep -cE '^ERROR' $$log) error lines"

$(REVB)/solver_%/count.hex: tests/solver_vectors.py
	@mkdir -p $(@D)
	python3 tests/solver_vectors.py --revision $* --out $(@D) > $(@D)/vectors.log

sim-b: sim-b-top sim-b-part sim-b-solver

sim-b-top: $(REVB)/rtl.stamp
	@mkdir -p $(SIM_B)
	@python3 scripts/design_field.py designs/npa_top_b.json bench.plusargs --lines | \
	while read -r line; do \
	    $(call bench_run,top,$(TOP_SIM_B),$(BENCH_TOP_B),$$line); \
	done

sim-b-part: $(REVB)/rtl.stamp
	@mkdir -p $(SIM_B)
	@python3 scripts/design_field.py designs/npa_part_b.json bench.plusargs --lines | \
	while read -r line; do \
	    $(call bench_run,part,$(PART_SIM_B),npa_part_tb,$$line); \
	done

sim-b-solver: $(REVB)/rtl.stamp $(REVB)/solver_B/count.hex
	@mkdir -p $(SIM_B)
	@$(call bench_run,solver,$(SOLVER_SIM_B),npa_solver_tb,+rev=B +vectors=$(REVB)/solver_B)

# The directed runs of revision B on revision A, with A's expectations
sim-cases-a: $(REVB)/solver_A/count.hex
	@mkdir -p $(SIM_B)
	@$(call bench_run,part_a,$(PART_SIM_A),npa_part_tb,+test=carry +seed=1)
	@$(call bench_run,solver_a,$(SOLVER_SIM_A),npa_solver_tb,+rev=A +vectors=$(REVB)/solver_A)

# Revision A must fail revision B's expectations in every run that holds
# a directed case of either change.
sim-b-selftest: $(REVB)/solver_B/count.hex
	@mkdir -p $(SIM_B)
	@$(call bench_refused,refused_part,$(PART_SIM_A),npa_part_tb,+test=carry +seed=1 +rev=B)
	@$(call bench_refused,refused_solver,$(SOLVER_SIM_A),npa_solver_tb,+rev=B +vectors=$(REVB)/solver_B)
	@for run in "+test=contexts" "+test=solver"; do \
	    $(call bench_refused,refused_top,$(TOP_SIM_A),$(BENCH_TOP),$$run +rev=B); \
	done

# --------------------------------------------------------------------------
# Synthesis of revision B
# --------------------------------------------------------------------------

# Revision B's own synthesis gives the changes' gate counts and the
# reference of the B-stepping's proofs. Its layout is not built from this
# netlist but by the ECO on revision A's routed database.
REVB_SYNTH ?= $(REVB)/synth

synth-b-part: $(REVB_SYNTH)/npa_part/1_synth.v
synth-b-top: $(REVB_SYNTH)/npa_top/1_synth.v

$(REVB_SYNTH)/npa_part/1_synth.v: $(REVB)/rtl.stamp $(SYNTH_SCRIPT) constraints/npa_part_func.sdc
	@mkdir -p $(@D)/reports $(@D)/logs
	SYNTH_TOP=npa_part SYNTH_FILES="$(PART_RTL_B)" SYNTH_SDC=constraints/npa_part_func.sdc \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/1_synth_stages \
	$(call synthesize,$(@D)/logs/1_synth.log)

$(REVB_SYNTH)/npa_top/1_synth.v: $(REVB)/rtl.stamp $(SYNTH_SCRIPT) constraints/npa_top_func.sdc
	@mkdir -p $(@D)/reports $(@D)/logs
	SYNTH_TOP=npa_top SYNTH_FILES="$(TOP_RTL_B)" SYNTH_SDC=constraints/npa_top_func.sdc SYNTH_BLACKBOX=npa_part \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/1_synth_stages \
	$(call synthesize,$(@D)/logs/1_synth.log)
