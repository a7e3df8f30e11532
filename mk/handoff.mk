# Hand-off views

# Source and output folders
# HANDOFF_SOURCE holds LEVEL/6_final.* and the pipe's views, as build/ does after make top.
HANDOFF_SOURCE := build
HANDOFF_DIR := build/handoff
HANDOFF_RUN := unrecorded
HANDOFF_THREADS := 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_splash -exit

# Read-back probe of each level: an input and an output on the core clock
HANDOFF_PROBE_stencil_pipe := q_valid c_valid
HANDOFF_PROBE_zrop := co_stall qi_stall

# Clock pins of each level
HANDOFF_CLOCKS_stencil_pipe := clk
HANDOFF_CLOCKS_zrop := clk reg_clk

# Signal pin edges of each level, as pattern and edge, the first match winning
HANDOFF_SIDES_stencil_pipe := * north
HANDOFF_SIDES_zrop := qi_* west co_* east l2_* north * south

# Supply pin layer of a level, from its locked limits
handoff_supply_layer = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["routing"]["top_supply_layer"])' signoff/$(1).limits.toml)

# SDC file of a mode: LEVEL MODE
handoff_sdc_source = constraints/$(1)$(if $(filter func,$(2)),,_$(2)).sdc

# Files of a level's hand-off
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

# Inputs read with a level's database
# The top reads the pipe's abstract and timing views as its flow did.
HANDOFF_PIPE_VIEWS := $(addprefix $(HANDOFF_SOURCE)/stencil_pipe/views/stencil_pipe,.lef _SS.lib _TT.lib _FF.lib)
HANDOFF_INPUTS_stencil_pipe := $(HANDOFF_SOURCE)/stencil_pipe/6_final.odb $(HANDOFF_SOURCE)/stencil_pipe/6_final.spef
HANDOFF_INPUTS_zrop := $(HANDOFF_SOURCE)/zrop/6_final.odb $(HANDOFF_SOURCE)/zrop/6_final.spef $(HANDOFF_PIPE_VIEWS)

.PHONY: handoff handoff-stencil_pipe handoff-zrop

handoff: handoff-stencil_pipe handoff-zrop

# Stage command of the hand-off: LEVEL LOG COMMAND
# As the flow's run macro, with logs and times under the hand-off folder, so that a hand-off from a
# copy writes nothing into the copied build.
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs/$(1)
	@echo "make: handoff $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=$(1) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_THREADS=$(HANDOFF_THREADS) $(3) 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1)/$(2).log | awk '/^[a-z_]+: /{print; fflush()}' \
	  || { tail -30 $(HANDOFF_DIR)/logs/$(1)/$(2).log; echo "make: handoff $(1) $(2) failed, see $(HANDOFF_DIR)/logs/$(1)/$(2).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds" >> $(HANDOFF_DIR)/logs/$(1)/times.txt; \
	echo "make: handoff $(1) $(2) done in $$seconds s"
endef

# Stamp of a hand-off stage: LEVEL STAGE INPUTS
define handoff_stamp_rule
$(HANDOFF_DIR)/stamps/$(1)/$(2).sha: $(3) FORCE
	@scripts/stamp.sh $$@ $(3)
endef

define handoff_rules
# Copies of the layout, netlist and parasitics
# ASAP7 has one extraction rule set, and sign-off reads the same parasitics at SS, TT and FF, so
# one SPEF serves every corner.
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_SOURCE)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Liberty and constraints stamps
$(eval $(call handoff_stamp_rule,$(1),views,$(HANDOFF_INPUTS_$(1)) constraints/$(1).sdc flow/handoff_views.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
$(eval $(call handoff_stamp_rule,$(1),sdc,$(HANDOFF_INPUTS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_source,$(1),$(mode))) /opt/signoff/sdc.tcl flow/handoff_sdc.tcl flow/config_$(1).tcl $(FLOW_COMMON)))

# Read the abstract back into OpenROAD and the Liberty into OpenSTA
$(HANDOFF_DIR)/reports/$(1)/lef_readback.txt: $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff_lef.tcl
	$$(call handoff_run,$(1),readback_lef,SUPPLY_LAYER=$$(call handoff_supply_layer,$(1)) PIN_SIDES="$(HANDOFF_SIDES_$(1))" REPORT=$$@ $(FLOW_OPENROAD) flow/handoff_lef.tcl)

$(HANDOFF_DIR)/reports/$(1)/lib_readback.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) flow/handoff_lib.tcl
	$$(call handoff_run,$(1),readback_lib,PROBE_PINS="$(HANDOFF_PROBE_$(1))" CLOCK_PINS="$(HANDOFF_CLOCKS_$(1))" REPORT=$$@ $(HANDOFF_STA) flow/handoff_lib.tcl)

# Manifest, written afresh on every call for the run name and commit
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) $(HANDOFF_DIR)/reports/$(1)/lef_readback.txt $(HANDOFF_DIR)/reports/$(1)/lib_readback.txt flow/handoff_manifest.py FORCE
	$$(call handoff_run,$(1),manifest,python3 flow/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) --run "$(HANDOFF_RUN)" --database $(HANDOFF_SOURCE)/$(1)/6_final.odb $(call handoff_files,$(1)))

handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt
endef
$(eval $(call handoff_rules,stencil_pipe))
$(eval $(call handoff_rules,zrop))

# Liberty at one corner, and the abstract with the SS view: LEVEL CORNER
# A session with several corners would give the fast view the slow clock-to-output.
define handoff_lib_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF_DIR)/$(1)/$(1).lef) &: $(HANDOFF_DIR)/stamps/$(1)/views.sha | $(FLOW_PLATFORM_READY)
	$$(call handoff_run,$(1),views_$(2),CORNER=$(2) SDC_FILE=constraints/$(1).sdc $(FLOW_OPENROAD) flow/handoff_views.tcl)
endef

# Constraints of one mode at one corner: LEVEL MODE CORNER
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/stamps/$(1)/sdc.sha | $(FLOW_PLATFORM_READY)
	$$(call handoff_run,$(1),sdc_$(2)_$(3),MODE=$(2) CORNER=$(3) SDC_FILE=$(call handoff_sdc_source,$(1),$(2)) $(FLOW_OPENROAD) flow/handoff_sdc.tcl)
endef

$(foreach level,stencil_pipe zrop,$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_lib_rule,$(level),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
