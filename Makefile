# Lapeer-ZROP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

PLATFORM_DIR := build/platform/asap7
export PLATFORM_DIR

FLOW_YOSYS := yosys
FLOW_OPENROAD := openroad -no_splash -exit
FLOW_PYTHON := openroad -python -exit
FLOW_SIGNOFF := signoff

FLOW_PIPE := build/stencil_pipe
FLOW_TOP := build/zrop
FLOW_ABSTRACT := $(FLOW_PIPE)/abstract
FLOW_PLATFORM_READY := $(PLATFORM_DIR)/.ready
FLOW_COMMON := flow/platform.tcl flow/settings.py flow/pins.py

# RTL lists kept in the design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_PIPE_RTL := $(call design_files,stencil_pipe)
FLOW_TOP_RTL := $(call design_files,zrop)

.PHONY: all platform pipe top abstract ci-flow check-withdrawn check-floorplan-pipe check-floorplan-top early-pipe early-top clean-flow FORCE
FORCE:

# Stage stamp: LEVEL STAGE INPUTS
# A stage reruns only when the content of one of its inputs changes.
define stamp_rule
build/$(1)/stamps/$(2).sha: $(3) FORCE
	@scripts/stamp.sh $$@ $(3)
endef

# Stage command: LEVEL LOG COMMAND
# The log keeps everything, and the console shows the scripts' own progress lines.
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "make: $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).sdc $(3) 2>&1 \
	  | tee build/$(1)/logs/$(2).log | awk '/^[a-z_]+: /{print; fflush()}' \
	  || { tail -30 build/$(1)/logs/$(2).log; echo "make: $(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds" >> build/$(1)/logs/times.txt; \
	echo "make: $(1) $(2) done in $$seconds s"
endef

all: top

# Platform copy
platform: $(FLOW_PLATFORM_READY)
$(eval $(call stamp_rule,platform,setup,scripts/setup_platform.sh))
$(FLOW_PLATFORM_READY): build/platform/stamps/setup.sha
	scripts/setup_platform.sh

# Pipe synthesis
$(eval $(call stamp_rule,stencil_pipe,1_synth,$(FLOW_PLATFORM_READY) $(FLOW_PIPE_RTL) flow/synth.tcl flow/config_stencil_pipe.tcl $(FLOW_COMMON)))
$(FLOW_PIPE)/1_synth.v: $(FLOW_PIPE)/stamps/1_synth.sha
	$(call run,stencil_pipe,1_synth,RTL_FILES="$(FLOW_PIPE_RTL)" $(FLOW_YOSYS) -c flow/synth.tcl)

# Pipe floorplan, scan swap, taps and grid
$(eval $(call stamp_rule,stencil_pipe,2_floorplan,$(FLOW_PIPE)/1_synth.v constraints/stencil_pipe.sdc flow/floorplan_pipe.tcl flow/floorplan_pipe.py flow/scan_swap.py flow/pdn_pipe.tcl flow/config_stencil_pipe.tcl $(FLOW_COMMON)))
$(FLOW_PIPE)/2_floorplan.odb: $(FLOW_PIPE)/stamps/2_floorplan.sha
	$(call run,stencil_pipe,2_1_floorplan,$(FLOW_OPENROAD) flow/floorplan_pipe.tcl)
	$(call run,stencil_pipe,2_2_macros,$(FLOW_PYTHON) flow/floorplan_pipe.py $(FLOW_PIPE)/2_1_init.odb $(FLOW_PIPE)/2_2_macros.odb)
	$(call run,stencil_pipe,2_3_scan_swap,$(FLOW_PYTHON) flow/scan_swap.py $(FLOW_PIPE)/2_2_macros.odb $(FLOW_PIPE)/2_3_scan.odb)
	$(call run,stencil_pipe,2_4_pdn,$(FLOW_OPENROAD) flow/pdn_pipe.tcl)

# Top synthesis
# The pipe is a black box here and enters the floorplan as its placed abstract.
$(eval $(call stamp_rule,zrop,1_synth,$(FLOW_PLATFORM_READY) $(FLOW_TOP_RTL) flow/synth.tcl flow/config_zrop.tcl $(FLOW_COMMON)))
$(FLOW_TOP)/1_synth.v: $(FLOW_TOP)/stamps/1_synth.sha
	$(call run,zrop,1_synth,RTL_FILES="$(FLOW_TOP_RTL)" $(FLOW_YOSYS) -c flow/synth.tcl)

# Top floorplan, scan swap, taps and grid
$(eval $(call stamp_rule,zrop,2_floorplan,$(FLOW_TOP)/1_synth.v $(FLOW_ABSTRACT)/stencil_pipe.lef $(FLOW_ABSTRACT)/stencil_pipe_SS.lib constraints/zrop.sdc flow/floorplan_top.tcl flow/floorplan_top.py flow/scan_swap.py flow/pdn_top.tcl flow/config_zrop.tcl $(FLOW_COMMON)))
$(FLOW_TOP)/2_floorplan.odb: $(FLOW_TOP)/stamps/2_floorplan.sha
	$(call run,zrop,2_1_floorplan,$(FLOW_OPENROAD) flow/floorplan_top.tcl)
	$(call run,zrop,2_2_macros,$(FLOW_PYTHON) flow/floorplan_top.py $(FLOW_TOP)/2_1_init.odb $(FLOW_TOP)/2_2_macros.odb)
	$(call run,zrop,2_3_scan_swap,$(FLOW_PYTHON) flow/scan_swap.py $(FLOW_TOP)/2_2_macros.odb $(FLOW_TOP)/2_3_scan.odb)
	$(call run,zrop,2_4_pdn,$(FLOW_OPENROAD) flow/pdn_top.tcl)

# Placement at either level
define place_rules
$(eval $(call stamp_rule,$(1),3_1_global,build/$(1)/2_floorplan.odb flow/global_place.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/3_1_global.odb: build/$(1)/stamps/3_1_global.sha
	$$(call run,$(1),3_1_global,$(FLOW_OPENROAD) flow/global_place.tcl)

$(eval $(call stamp_rule,$(1),3_2_chains,build/$(1)/3_1_global.odb flow/scan_stitch.py flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/3_2_chains.odb: build/$(1)/stamps/3_2_chains.sha
	$$(call run,$(1),3_2_chains,$(FLOW_PYTHON) flow/scan_stitch.py $(1) build/$(1)/3_1_global.odb build/$(1)/3_2_chains.odb)

$(eval $(call stamp_rule,$(1),3_place,build/$(1)/3_2_chains.odb flow/place.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/3_place.odb: build/$(1)/stamps/3_place.sha
	$$(call run,$(1),3_3_place,$(FLOW_OPENROAD) flow/place.tcl)
endef
$(eval $(call place_rules,stencil_pipe))
$(eval $(call place_rules,zrop))

# Pipe abstract, one corner a session
# Several corners in one session would give every view the slow clock-to-output.
$(eval $(call stamp_rule,stencil_pipe,abstract,$(FLOW_PIPE)/3_place.odb constraints/stencil_pipe.sdc flow/abstract.tcl $(FLOW_COMMON)))
$(FLOW_ABSTRACT)/stencil_pipe.lef $(FLOW_ABSTRACT)/stencil_pipe_SS.lib $(FLOW_ABSTRACT)/stencil_pipe_TT.lib $(FLOW_ABSTRACT)/stencil_pipe_FF.lib &: $(FLOW_PIPE)/stamps/abstract.sha
	$(call run,stencil_pipe,4_abstract_SS,CORNER=SS $(FLOW_OPENROAD) flow/abstract.tcl)
	$(call run,stencil_pipe,4_abstract_TT,CORNER=TT $(FLOW_OPENROAD) flow/abstract.tcl)
	$(call run,stencil_pipe,4_abstract_FF,CORNER=FF $(FLOW_OPENROAD) flow/abstract.tcl)

pipe: $(FLOW_PIPE)/3_place.odb $(FLOW_ABSTRACT)/stencil_pipe.lef
abstract: $(FLOW_ABSTRACT)/stencil_pipe.lef
top: $(FLOW_TOP)/3_place.odb

# Flow check for continuous integration
# The pipe is taken through global placement and scan stitching, then held to its constraints,
# macros and supplies.
ci-flow: $(FLOW_PIPE)/3_2_chains.odb
	$(call run,stencil_pipe,ci_check,STAGE_ODB=$(FLOW_PIPE)/3_2_chains.odb $(FLOW_OPENROAD) flow/check_stage.tcl)

# Project checks
check-withdrawn:
	scripts/check_withdrawn.sh build

check-floorplan-pipe: $(FLOW_PIPE)/3_place.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py stencil_pipe $(FLOW_PIPE)/3_place.odb

check-floorplan-top: $(FLOW_TOP)/3_place.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py zrop $(FLOW_TOP)/3_place.odb

early-pipe: $(FLOW_PIPE)/3_place.odb
	$(FLOW_SIGNOFF) run signoff/stencil_pipe.toml --early $(FLOW_PIPE)/3_place.odb --out build/flow_early_pipe -j 8

early-top: $(FLOW_TOP)/3_place.odb
	$(FLOW_SIGNOFF) run signoff/zrop.toml --early $(FLOW_TOP)/3_place.odb --out build/flow_early_top -j 8

clean-flow:
	rm -rf $(FLOW_PIPE) $(FLOW_TOP)

-include mk/*.mk
