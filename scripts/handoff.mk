# ==========================================================================
# handoff.mk: views for chip integration, by revision and level
# ==========================================================================

.PHONY: handoff handoff-A handoff-B

HANDOFF           := $(BUILD)/handoff
HANDOFF_REVISIONS ?= A B
HANDOFF_LEVELS    := npa_part npa_top
HANDOFF_MODES     := func shift
HANDOFF_SUFFIXES  := .gds .lef .v $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)

# Routed layouts of each revision. Those of B come from the ECO.
handoff_from_A = $(BUILD)/$(1)
handoff_from_B = $(BUILD)/$(1)_b

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# A hand-off SDC must stand alone: no file sourced, no call into the
# sign-off helper, and a clock.
check_standalone = if grep -nE '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival' $(1); then \
                       echo "$(1): leans on another file"; exit 1; \
                   fi; \
                   grep -q '^create_clock' $(1) || { echo "$(1): no clock"; exit 1; }

# --------------------------------------------------------------------------
# One level of one revision
# --------------------------------------------------------------------------

# $(call handoff_level,revision,level,routed folder)
define handoff_level
handoff_$(1)_files += $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),$(HANDOFF_SUFFIXES))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $(3)/6_final.v $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)/6_final.odb flow/handoff/spef.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	$$(call stage_env,$(2)) FLOW_BUILD=$(3) FLOW_CORNER=$$* FLOW_INPUT=$$< FLOW_OUTPUT=$$(basename $$@) \
	$$(call layout,flow/handoff/spef.tcl,$(HANDOFF)/$(1)/logs/$(2)_spef_$$*.log)

# Views are written one corner a session, from constraints without
# driving cells.
$(HANDOFF)/$(1)/work/$(2)_views.sdc: constraints/$(2)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/6_final.odb flow/$(2)/abstract.tcl $(HANDOFF)/$(1)/work/$(2)_views.sdc \
                                 $(if $(filter npa_top,$(2)),$(HANDOFF)/$(1)/npa_part/npa_part_%.lib)
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	$$(call stage_env,$(2)) FLOW_BUILD=$(3) FLOW_SDC=$(HANDOFF)/$(1)/work/$(2)_views.sdc FLOW_CORNER=$$* \
	FLOW_PART_VIEWS=$(HANDOFF)/$(1)/npa_part FLOW_INPUT=$$< FLOW_OUTPUT=$(HANDOFF)/$(1)/$(2)/$(2) \
	$$(call layout,flow/$(2)/abstract.tcl,$(HANDOFF)/$(1)/logs/$(2)_abstract_$$*.log)

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF)/$(1)/$(2)/$(2)_SS.lib
	@test -f $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/6_final.odb flow/handoff/sdc.tcl constraints/$(2)_%.sdc \
                                 $(CORNERS:%=$(HANDOFF)/$(1)/$(2)/$(2)_%.spef) \
                                 $(if $(filter npa_top,$(2)),$(CORNERS:%=$(HANDOFF)/$(1)/npa_part/npa_part_%.lib))
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call stage_env,$(2)) FLOW_BUILD=$(3) FLOW_SDC=$(ROOT)/constraints/$(2)_$$*.sdc FLOW_CORNERS="$(CORNERS)" \
	FLOW_SPEF=$(HANDOFF)/$(1)/$(2)/$(2) FLOW_PART_VIEWS=$(HANDOFF)/$(1)/npa_part FLOW_INPUT=$$< \
	FLOW_OUTPUT=$$(basename $$@) $$(call layout,flow/handoff/sdc.tcl,$(HANDOFF)/$(1)/logs/$(2)_sdc_$$*.log)
	@$$(call check_standalone,$$@)
endef

# --------------------------------------------------------------------------
# One revision
# --------------------------------------------------------------------------

# $(call handoff_revision,revision)
define handoff_revision
handoff-$(1): $$(handoff_$(1)_files)
	cd $(HANDOFF)/$(1) && sha256sum $$(patsubst $(HANDOFF)/$(1)/%,%,$$^) > SHA256SUMS
	@echo "handoff-$(1): $$(words $$^) views in $(HANDOFF)/$(1)"
endef

$(foreach revision,A B,$(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_level,$(revision),$(level),$(call handoff_from_$(revision),$(level))))))
$(foreach revision,A B,$(eval $(call handoff_revision,$(revision))))
