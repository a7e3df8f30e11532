# Continuous integration

CI_DIR := build/ci
CI_JOBS := 8

.PHONY: ci ci-function ci-flow-checks

# Run every check that CI holds the design to
ci: ci-function ci-flow-checks
	@echo "ci: every check passed"

# Check the bench, mutants and the lock at both levels
ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/stencil_pipe.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/pipe_function -j $(CI_JOBS)
	signoff run signoff/zrop.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/zrop_function -j $(CI_JOBS)

# Place the partition, then check constraints, floorplan and the withdrawn shape
ci-flow-checks: ci-flow $(FLOW_TOP)/1_synth.v
	signoff run signoff/stencil_pipe.toml --early $(FLOW_PIPE)/3_2_chains.odb --out $(CI_DIR)/pipe_early -j $(CI_JOBS)
	signoff run signoff/zrop.toml --early $(FLOW_TOP)/1_synth.v --out $(CI_DIR)/zrop_early -j $(CI_JOBS)
	$(FLOW_PYTHON) scripts/check_floorplan.py stencil_pipe $(FLOW_PIPE)/3_2_chains.odb
	scripts/check_withdrawn.sh
