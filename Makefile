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

# The ECO's copy gets coverage and mutants, and the frozen RTL its bench.
# The rate testbench counts the engines' lost cycles, which the sign-off
# testbench cannot reach.
.PHONY: ci-bench
ci-bench: eco-src
	set -e; for config in $(wildcard signoff/*_eco.toml); do \
	  signoff run $$config --only lock,design,bench,coverage,mutants; \
	done
	set -e; for config in $(filter-out %.limits.toml %_eco.toml,$(wildcard signoff/*.toml)); do \
	  signoff run $$config --only lock,design,bench; \
	done
	cd $(ECO_DIR) && NUM_CORES=$(NUM_CORES) tests/unit/run_rate.sh workload cases_a rate_chunk rate_tail rate_dense rate_lag rate_short rate_unused rate_burst

# ECO
# Changes after the RTL freeze are patches on the frozen sources, applied in
# order to a copy of the project in build/eco, whose test cases are then
# written again by the patched model. The copy builds every level as the
# checkout does, into build/eco/build, and signoff/*_eco.toml judge it. A file of the copy is written again only when its content changes, so
# the copy's stages keep their dates. make eco-TARGET runs make TARGET in
# the copy, e.g. make eco-rcu_port-finish.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := Makefile checks constraints designs flow model rtl signoff tb tests
ECO_DIR := build/eco
ECO_RESULTS = $(ECO_DIR)/build/$(1)/results/asap7/$(1)/base

.PHONY: eco-src
eco-src:
	rm -rf build/eco.stage
	mkdir -p build/eco.stage $(ECO_DIR)/build
	rsync -rlp $(ECO_SOURCES) build/eco.stage/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d build/eco.stage < $$patch; done
	cd build/eco.stage && python3 model/gen_cases.py > gen_cases.log && python3 tests/bench_cases.py > bench_cases.log
	rm build/eco.stage/gen_cases.log build/eco.stage/bench_cases.log
	rsync -rlp --checksum --delete --exclude /build build/eco.stage/ $(ECO_DIR)/
	rm -rf build/eco.stage

eco-%: eco-src
	$(MAKE) --no-print-directory -C $(ECO_DIR) NUM_CORES=$(NUM_CORES) $*

# CI places the ECO's partition and synthesizes its top, with the same
# checks and early sign-off runs as the frozen levels had.
CI_TARGETS := ci-eco-rcu_port ci-eco-rcu_top
.PHONY: ci-eco-rcu_port ci-eco-rcu_top
ci-eco-rcu_port: eco-src
	cd $(ECO_DIR) && $(call orfs,rcu_port) $(PORT_PLACED)
	$(MAKE) --no-print-directory -C $(ECO_DIR) NUM_CORES=$(NUM_CORES) rcu_port-check CHECK_ODB=3_3_place_gp.odb CHECK_ROWS=0
	signoff run signoff/rcu_port_eco.toml --early $(ECO_DIR)/$(PORT_PLACED)
ci-eco-rcu_top: eco-src
	cd $(ECO_DIR) && $(call orfs,rcu_top) $(TOP_SYNTH_V)
	signoff run signoff/rcu_top_eco.toml --early $(ECO_DIR)/$(TOP_SYNTH_V)

# The port reset's kept registers, on the ECO copy's partition RTL, after
# the check has failed on its bad case.
.PHONY: ci-reset-keep
ci-reset-keep: eco-src
	mkdir -p build/checks
	$(MAKE) --no-print-directory check-reset_keep-bad
	$(MAKE) --no-print-directory -C $(ECO_DIR) check-reset_keep LEVEL=rcu_port

ci: ci-reset-keep ci-bench $(CI_TARGETS)

# The frozen levels' synthesized netlists are the start of the ECO's
# frozen check, which holds the block's ports.
.PHONY: eco-frozen-start
eco-frozen-start:
	$(call orfs,rcu_port) $(call results,rcu_port)/1_2_yosys.v
	$(call orfs,rcu_top) $(call results,rcu_top)/1_2_yosys.v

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
	$(MAKE) --no-print-directory check-reset_keep LEVEL=rcu_port || status=1; \
	$(MAKE) --no-print-directory check-flat_timing || status=1; \
	$(MAKE) --no-print-directory check-flat_clocks || status=1; \
	$(MAKE) --no-print-directory rcu_port-clocks || status=1; \
	exit $$status

# The design of record is the ECO's copy: make signoff builds and judges
# it, and make signoff-frozen the frozen levels.
.PHONY: signoff-frozen
signoff-frozen: $(foreach level,$(LEVELS),signoff-$(level)) own-checks handoff

signoff: eco-src eco-frozen-start
	$(MAKE) --no-print-directory -C $(ECO_DIR) NUM_CORES=$(NUM_CORES) rcu_port-abstract rcu_top-abstract
	signoff run signoff/rcu_port_eco.toml
	signoff run signoff/rcu_top_eco.toml
	$(MAKE) --no-print-directory -C $(ECO_DIR) NUM_CORES=$(NUM_CORES) own-checks
	$(MAKE) --no-print-directory handoff HANDOFF_ABSTRACTS= \
	  HANDOFF_PORT=$(call ECO_RESULTS,rcu_port) HANDOFF_TOP=$(call ECO_RESULTS,rcu_top)
