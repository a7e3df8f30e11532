# Full sign-off run

SIGNOFF_LOGS := build/scripts_signoff
SIGNOFF_JOBS := 8
SIGNOFF_STEP_JOBS := 1
SIGNOFF_RUN := unrecorded
# SIGNOFF_RELEASE=1 runs both levels' sign-off with the release bars (signoff run --release), where
# an item on the pending list fails rather than leaving the level open.
SIGNOFF_RELEASE :=
SIGNOFF_OPTIONS := -j $(SIGNOFF_JOBS)$(if $(SIGNOFF_RELEASE), --release)
SIGNOFF_RUNS := build/signoff
SIGNOFF_FLAT := FLAT_TOP=$(SIGNOFF_RUNS)/zrop FLAT_PIPE=$(SIGNOFF_RUNS)/stencil_pipe FLAT_THREADS=$(SIGNOFF_JOBS) FLAT_OUT=build/scripts_flat
SIGNOFF_STA := sta -no_splash -exit

SIGNOFF_STEPS := build_pipe signoff_stencil_pipe build_top bumps_current signoff_zrop \
  scan_shift_stencil_pipe scan_shift_zrop reset_four_state \
  flat_timing_func_SS flat_timing_func_FF flat_timing_shift_FF clock_skew_SS clock_skew_FF \
  floorplan_stencil_pipe floorplan_zrop withdrawn handoff

.PHONY: signoff signoff-steps $(addprefix signoff-,$(SIGNOFF_STEPS))

# Step: NAME COMMAND [build]
# The console shows the tools' own progress lines, and the log keeps everything. Each step leaves
# its verdict beside its log: signoff's own word where the log ends with one, else PASS or FAIL from
# the exit status. Only a failed build stops make, and only for the steps that need it, so every
# check runs and the summary alone decides.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(1) started, log in $(SIGNOFF_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if set -o pipefail; $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log | awk '/^[a-z_]+: |^SIGNOFF /{print "  " $$0; fflush()}'; \
	then verdict=PASS; else verdict=FAIL; fi; \
	word=$$(grep -oE '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$(1).log | tail -1 | cut -d' ' -f2); \
	verdict=$${word:-$$verdict}; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$verdict $$seconds" > $(SIGNOFF_LOGS)/$(1).status; \
	echo "signoff: $(1) $$verdict in $$seconds s"; \
	[ "$(3)" != build ] || [ "$$verdict" = PASS ]
endef

# Run every step, then judge
# SIGNOFF_STEP_JOBS runs independent steps side by side, for example the partition's sign-off
# beside the top's build, each step still at SIGNOFF_JOBS threads.
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(SIGNOFF_STEP_JOBS) signoff-steps || true
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_LOGS)/$$step.status ]; then read -r verdict seconds < $(SIGNOFF_LOGS)/$$step.status; \
	  else verdict="NOT RUN"; seconds="-"; fi; \
	  printf 'signoff: %-26s %-8s %6s s\n' $$step "$$verdict" $$seconds; \
	  [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps did not pass"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-steps: $(addprefix signoff-,$(SIGNOFF_STEPS))

# Build both levels to GDS and their views
# Unpack the cell library first, so that steps that read it alone (the reset simulation) never
# race the build for it on an empty build folder
.PHONY: signoff-platform
signoff-platform:
	@$(MAKE) --no-print-directory -j1 platform

signoff-build_pipe: signoff-platform
	$(call signoff_step,build_pipe,$(MAKE) --no-print-directory -j1 pipe views,build)

signoff-build_top: signoff-build_pipe
	$(call signoff_step,build_top,$(MAKE) --no-print-directory -j1 top,build)

# Sign off each level, the partition first
# The top's levels check reads the partition's run under build/signoff.
signoff-signoff_stencil_pipe: signoff-build_pipe
	$(call signoff_step,signoff_stencil_pipe,signoff run signoff/stencil_pipe.toml $(SIGNOFF_OPTIONS))

# Check that the committed bump feed points follow the top's grid
signoff-bumps_current: signoff-build_top
	$(call signoff_step,bumps_current,$(FLOW_PYTHON) scripts/bump_sources.py $(FLOW_TOP)/2_floorplan.odb $(SIGNOFF_LOGS)/zrop_bumps.toml && diff -q signoff/zrop_bumps.toml $(SIGNOFF_LOGS)/zrop_bumps.toml)

signoff-signoff_zrop: signoff-build_top signoff-signoff_stencil_pipe
	$(call signoff_step,signoff_zrop,signoff run signoff/zrop.toml $(SIGNOFF_OPTIONS))

# Flush every scan chain
signoff-scan_shift_stencil_pipe: signoff-build_pipe
	$(call signoff_step,scan_shift_stencil_pipe,python3 scripts/scan_shift.py stencil_pipe --odb $(FLOW_PIPE)/6_final.odb --threads $(SIGNOFF_JOBS))

signoff-scan_shift_zrop: signoff-build_top
	$(call signoff_step,scan_shift_zrop,python3 scripts/scan_shift.py zrop --odb $(FLOW_TOP)/6_final.odb --pipe-odb $(FLOW_PIPE)/6_final.odb --threads $(SIGNOFF_JOBS))

# Simulate resets in four states
signoff-reset_four_state: signoff-platform
	$(call signoff_step,reset_four_state,python3 scripts/reset_four_state.py stencil_pipe zrop)

# Time the flat design on signoff's netlists and parasitics
signoff-flat_timing_func_SS: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,flat_timing_func_SS,$(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS=timing $(SIGNOFF_STA) scripts/flat_timing.tcl)

signoff-flat_timing_func_FF: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,flat_timing_func_FF,$(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=FF FLAT_CHECKS=timing $(SIGNOFF_STA) scripts/flat_timing.tcl)

signoff-flat_timing_shift_FF: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,flat_timing_shift_FF,$(SIGNOFF_FLAT) FLAT_MODE=shift FLAT_CORNER=FF FLAT_CHECKS=timing $(SIGNOFF_STA) scripts/flat_timing.tcl)

signoff-clock_skew_SS: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,clock_skew_SS,$(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=SS $(SIGNOFF_STA) scripts/clock_skew.tcl)

signoff-clock_skew_FF: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,clock_skew_FF,$(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=FF $(SIGNOFF_STA) scripts/clock_skew.tcl)

# Hold both final databases to the floorplan and scan plan
signoff-floorplan_stencil_pipe: signoff-build_pipe
	$(call signoff_step,floorplan_stencil_pipe,$(FLOW_PYTHON) scripts/check_floorplan.py stencil_pipe $(FLOW_PIPE)/6_final.odb)

signoff-floorplan_zrop: signoff-build_top
	$(call signoff_step,floorplan_zrop,$(FLOW_PYTHON) scripts/check_floorplan.py zrop $(FLOW_TOP)/6_final.odb)

# Look for the withdrawn shape in every netlist
signoff-withdrawn: signoff-build_top
	$(call signoff_step,withdrawn,scripts/check_withdrawn.sh build)

# Bump feed points of the top
# The committed file is regenerated from the top's grid, so that a change of the grid shows in git.
.PHONY: bumps
bumps: $(FLOW_TOP)/2_floorplan.odb
	$(FLOW_PYTHON) scripts/bump_sources.py $(FLOW_TOP)/2_floorplan.odb signoff/zrop_bumps.toml

# Write the hand-off views of both levels once both are judged
# They are built whatever the verdict, because a release of a level that is not signed off goes
# out from its best routed database. The manifest names SIGNOFF_RUN.
signoff-handoff: signoff-signoff_stencil_pipe signoff-signoff_zrop
	$(call signoff_step,handoff,$(MAKE) --no-print-directory -j1 handoff HANDOFF_RUN="$(SIGNOFF_RUN)")
