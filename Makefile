FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export FLOW_HOME

LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))

# The platform assigns DONT_USE_CELLS itself, so only the command line can
# extend it. DFFHQx4 has no scan twin, so synthesis must not map to it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = build/$(1)/results/asap7/$(1)/base

.PHONY: all ci signoff help
all: $(foreach level,$(LEVELS),$(level)-finish)

help:
	@echo "make LEVEL-STAGE      run ORFS for a level (synth floorplan place cts route finish)"
	@echo "make LEVEL-do-STEP    rerun one ORFS step, e.g. rcu_port-do-3_3_place_gp"
	@echo "make ci               the checks that run on every landing"
	@echo "make signoff          every level to GDS, then signoff on each"
	@echo "levels: $(LEVELS)"

# ORFS STAGES
define level_rules
$(1)-%:
	$$(call orfs,$(1)) $$*

.PHONY: signoff-$(1)
signoff-$(1): $(1)-finish
	signoff run signoff/$(1).toml
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CI
CI_TARGETS :=
include $(wildcard flow/*/rules.mk)
include $(wildcard checks/rules.mk)
include flow/handoff.mk

# Coverage has run since the RTL freeze, and mutants since every bench run
# passes. The rate testbench counts the engines' lost cycles, which the
# sign-off testbench cannot reach.
.PHONY: ci-bench
ci-bench:
	set -e; for config in $(filter-out %.limits.toml,$(wildcard signoff/*.toml)); do \
	  signoff run $$config --only lock,design,bench,coverage,mutants; \
	done
	NUM_CORES=$(NUM_CORES) tests/unit/run_rate.sh

ci: ci-bench $(CI_TARGETS)

# SIGN-OFF
# The top is built on the partition's abstract. Own checks run after both
# levels, each to the end, and the target fails if any of them failed.
rcu_top-finish: rcu_port-abstract

.PHONY: own-checks
own-checks:
	status=0; \
	for level in rcu_port rcu_top; do \
	  for check in scan_shift xprop slvt power_ratio; do \
	    $(MAKE) --no-print-directory check-$$check LEVEL=$$level || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory check-flat_timing || status=1; \
	$(MAKE) --no-print-directory check-flat_clocks || status=1; \
	$(MAKE) --no-print-directory rcu_port-clocks || status=1; \
	exit $$status

signoff: $(foreach level,$(LEVELS),signoff-$(level)) own-checks handoff
