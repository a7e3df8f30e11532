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

# Thread count of the stages from the clock tree on
# Repair and detailed routing repeat exactly only at the same count. The partition's signed-off
# run used 4 threads, so that the top could run beside it, and the top uses 8.
FLOW_THREADS_stencil_pipe := 4
FLOW_THREADS_zrop := 8

# The top's detailed routing runs alone, so its routing stages take 14 threads. A stage's own
# count (FLOW_THREADS_LEVEL_STAGE) wins over the level's.
FLOW_THREADS_zrop_5_2_route := 14
FLOW_THREADS_zrop_5_3_eco := 14
FLOW_THREADS_zrop_5_4_final := 14

# Nothing runs beside the partition's routing stages, since the top waits for its views, so they
# take 12 threads. Its clock tree and global route keep 4, the count of its earlier signed-off runs.
FLOW_THREADS_stencil_pipe_5_2_route := 12
FLOW_THREADS_stencil_pipe_5_3_eco := 12

FLOW_PIPE := build/stencil_pipe
FLOW_TOP := build/zrop
FLOW_VIEWS := $(FLOW_PIPE)/views
FLOW_VIEW_FILES := $(FLOW_VIEWS)/stencil_pipe.lef $(foreach corner,SS TT FF,$(FLOW_VIEWS)/stencil_pipe_$(corner).lib $(FLOW_VIEWS)/stencil_pipe_$(corner).clock)
FLOW_PLATFORM_READY := $(PLATFORM_DIR)/.ready
FLOW_COMMON := flow/platform.tcl flow/settings.py flow/pins.py

# RTL lists kept in the design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_PIPE_RTL := $(call design_files,stencil_pipe)
FLOW_TOP_RTL := $(call design_files,zrop)

.PHONY: all platform pipe top views ci-flow check-withdrawn check-floorplan-pipe check-floorplan-top early-pipe early-top clean-flow FORCE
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
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).sdc FLOW_THREADS=$(or $(FLOW_THREADS_$(1)_$(2)),$(FLOW_THREADS_$(1))) $(3) 2>&1 \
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
# The pipe is a black box here and enters the floorplan with the views of the routed pipe.
$(eval $(call stamp_rule,zrop,1_synth,$(FLOW_PLATFORM_READY) $(FLOW_TOP_RTL) flow/synth.tcl flow/config_zrop.tcl $(FLOW_COMMON)))
$(FLOW_TOP)/1_synth.v: $(FLOW_TOP)/stamps/1_synth.sha
	$(call run,zrop,1_synth,RTL_FILES="$(FLOW_TOP_RTL)" $(FLOW_YOSYS) -c flow/synth.tcl)

# Top floorplan, scan swap, taps and grid
$(eval $(call stamp_rule,zrop,2_floorplan,$(FLOW_TOP)/1_synth.v $(FLOW_VIEW_FILES) constraints/zrop.sdc flow/floorplan_top.tcl flow/floorplan_top.py flow/scan_swap.py flow/pdn_top.tcl flow/config_zrop.tcl $(FLOW_COMMON)))
$(FLOW_TOP)/2_floorplan.odb: $(FLOW_TOP)/stamps/2_floorplan.sha
	$(call run,zrop,2_1_floorplan,$(FLOW_OPENROAD) flow/floorplan_top.tcl)
	$(call run,zrop,2_2_macros,$(FLOW_PYTHON) flow/floorplan_top.py $(FLOW_TOP)/2_1_init.odb $(FLOW_TOP)/2_2_macros.odb)
	$(call run,zrop,2_3_scan_swap,$(FLOW_PYTHON) flow/scan_swap.py $(FLOW_TOP)/2_2_macros.odb $(FLOW_TOP)/2_3_scan.odb)
	$(call run,zrop,2_4_pdn,$(FLOW_OPENROAD) flow/pdn_top.tcl)
	$(call run,zrop,2_5_bumps,$(FLOW_PYTHON) flow/bump_grid.py $(FLOW_TOP)/2_floorplan.odb $(FLOW_TOP)/reports/bump_grid.txt)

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

# Clock tree, routing and final stages at either level
# The ECO stage repairs what routing left, then fills, and writes the final database.
define route_rules
$(eval $(call stamp_rule,$(1),4_cts,build/$(1)/3_place.odb flow/cts.tcl flow/clock_balance.tcl $(wildcard flow/cts_$(1).tcl flow/cts_$(1)_*.tcl) flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/4_cts.odb: build/$(1)/stamps/4_cts.sha
	$$(call run,$(1),4_cts,$(FLOW_OPENROAD) flow/cts.tcl)

$(eval $(call stamp_rule,$(1),5_1_grt,build/$(1)/4_cts.odb flow/global_route.tcl flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/5_1_grt.odb: build/$(1)/stamps/5_1_grt.sha
	$$(call run,$(1),5_1_grt,$(FLOW_OPENROAD) flow/global_route.tcl)

$(eval $(call stamp_rule,$(1),5_2_route,build/$(1)/5_1_grt.odb flow/detail_route.tcl flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/5_2_route.odb build/$(1)/5_2_route.def &: build/$(1)/stamps/5_2_route.sha
	$$(call run,$(1),5_2_route,$(FLOW_OPENROAD) flow/detail_route.tcl)

# A level may have an ECO stage of its own (flow/eco_LEVEL.tcl). A level with a final ECO stage
# (flow/eco_LEVEL_final.tcl) keeps the ECO stage's filled database as 5_3_eco.*, and the final ECO
# stage writes 6_final.* from it.
$(eval $(call stamp_rule,$(1),5_3_eco,build/$(1)/5_2_route.odb $(or $(wildcard flow/eco_$(1).tcl),flow/eco.tcl) $(if $(wildcard flow/eco_$(1).tcl),flow/clock_balance.tcl flow/eco_fill.tcl flow/eco_rounds.tcl flow/eco_$(1)_signal.tcl) $(wildcard flow/cts_$(1)_*.tcl) flow/extract.tcl flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
ifeq ($(wildcard flow/eco_$(1)_final.tcl),)
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v &: build/$(1)/stamps/5_3_eco.sha
	$$(call run,$(1),5_3_eco,$(FLOW_OPENROAD) $(or $(wildcard flow/eco_$(1).tcl),flow/eco.tcl))
else
build/$(1)/5_3_eco.odb build/$(1)/5_3_eco.def build/$(1)/5_3_eco.v &: build/$(1)/stamps/5_3_eco.sha
	$$(call run,$(1),5_3_eco,$(FLOW_OPENROAD) $(or $(wildcard flow/eco_$(1).tcl),flow/eco.tcl))
	mv build/$(1)/6_final.odb build/$(1)/5_3_eco.odb
	mv build/$(1)/6_final.def build/$(1)/5_3_eco.def
	mv build/$(1)/6_final.v build/$(1)/5_3_eco.v
	cp build/$(1)/reports/eco_summary.txt build/$(1)/reports/eco_stage_summary.txt
$$(eval $$(call stamp_rule,$(1),5_4_final,build/$(1)/5_3_eco.odb flow/eco_$(1)_final.tcl flow/eco_$(1)_signal.tcl flow/eco_rounds.tcl flow/eco_fill.tcl flow/extract.tcl flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v &: build/$(1)/stamps/5_4_final.sha
	$$(call run,$(1),5_4_final,$(FLOW_OPENROAD) flow/eco_$(1)_final.tcl)
endif

$(eval $(call stamp_rule,$(1),6_final,build/$(1)/6_final.odb flow/final.tcl scripts/layout_picture.py flow/corners.tcl flow/config_$(1).tcl $(FLOW_COMMON)))
build/$(1)/6_final.spef build/$(1)/reports/final_summary.txt &: build/$(1)/stamps/6_final.sha
	$$(call run,$(1),6_1_report,$(FLOW_OPENROAD) flow/final.tcl)
	$$(call run,$(1),6_2_picture,$(FLOW_PYTHON) scripts/layout_picture.py build/$(1)/6_final.odb build/$(1)/reports/$(1)_route.png 1000)
endef
$(eval $(call route_rules,stencil_pipe))
$(eval $(call route_rules,zrop))

# GDS, merged with the cell and macro layouts
# The layer file names its LEFs relative to the DEF's folder, or the merged layout loses its vias.
define gds_rules
$(eval $(call stamp_rule,$(1),6_gds,build/$(1)/6_final.def flow/gds.sh $(2)))
build/$(1)/6_final.gds: build/$(1)/stamps/6_gds.sha
	$$(call run,$(1),6_3_gds,flow/gds.sh $(1) $(2))
endef
$(eval $(call gds_rules,stencil_pipe,))
$(eval $(call gds_rules,zrop,$(FLOW_PIPE)/6_final.gds))

# Pipe views, one corner a session
# Several corners in one session would give every view the slow clock-to-output.
$(eval $(call stamp_rule,stencil_pipe,views,$(FLOW_PIPE)/6_final.odb $(FLOW_PIPE)/6_final.spef constraints/stencil_pipe.sdc flow/views.tcl $(FLOW_COMMON)))
$(FLOW_VIEW_FILES) &: $(FLOW_PIPE)/stamps/views.sha
	$(call run,stencil_pipe,7_views_SS,CORNER=SS $(FLOW_OPENROAD) flow/views.tcl)
	$(call run,stencil_pipe,7_views_TT,CORNER=TT $(FLOW_OPENROAD) flow/views.tcl)
	$(call run,stencil_pipe,7_views_FF,CORNER=FF $(FLOW_OPENROAD) flow/views.tcl)

pipe: $(FLOW_PIPE)/6_final.gds $(FLOW_PIPE)/reports/final_summary.txt $(FLOW_VIEW_FILES)
views: $(FLOW_VIEW_FILES)
top: $(FLOW_TOP)/6_final.gds $(FLOW_TOP)/reports/final_summary.txt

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
