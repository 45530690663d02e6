CI_TARGETS += ci-rcu_port

PORT_PLACED := $(call results,rcu_port)/3_3_place_gp.odb

# CI: the partition through global placement, its own checks, then
# signoff's early run on the placed database.
.PHONY: ci-rcu_port rcu_port-check
ci-rcu_port:
	$(call orfs,rcu_port) $(PORT_PLACED)
	$(MAKE) --no-print-directory rcu_port-check CHECK_ODB=3_3_place_gp.odb CHECK_ROWS=0
	signoff run signoff/rcu_port.toml --early $(PORT_PLACED)

# The checks read the constraints as signoff does, with the mode pins held.
CHECK_ODB ?= 3_5_place_dp.odb
CHECK_ROWS ?= 1
rcu_port-check:
	$(call orfs,rcu_port) run RUN_SCRIPT=flow/common/check_place.tcl RCU_MODE_PINS_FREE=0 \
	  RUN_LOG_NAME_STEM=check_place_func CHECK_MODE=func CHECK_ODB=$(CHECK_ODB) CHECK_ROWS=$(CHECK_ROWS)
	$(call orfs,rcu_port) run RUN_SCRIPT=flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place_scan CHECK_MODE=scan CHECK_ODB=$(CHECK_ODB) CHECK_ROWS=$(CHECK_ROWS)
	$(call orfs,rcu_port) run RUN_SCRIPT=flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB) CHECK_ROWS=$(CHECK_ROWS)

# ECO
# Scripted changes on the routed database, ahead of fill and the final
# report. A stamp holds the time of the stage's last run, so it runs again
# only after a new route (which writes 5_route.sdc, which the stage leaves
# alone) or a change of its scripts. The script finds what
# it changes, so it can also run again on its own output. Setup has no
# margin here: the routed partition meets it (+4.4 ps at sign-off), and a
# margin would swap cells that sign-off does not ask for.
PORT_ECO_STAMP := $(call results,rcu_port)/5_4_eco.done
$(PORT_ECO_STAMP): $(call results,rcu_port)/5_route.sdc flow/common/eco.tcl flow/common/vt_twins.tcl
	$(call orfs,rcu_port) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10
	touch $@
.PHONY: rcu_port-final
rcu_port-final:
	$(call orfs,rcu_port) $(call results,rcu_port)/5_route.odb $(call results,rcu_port)/5_route.sdc
	$(MAKE) --no-print-directory $(PORT_ECO_STAMP)
	$(call orfs,rcu_port) finish
rcu_port-finish: rcu_port-final

# ABSTRACT
# LEF once, and a Liberty view for each corner in a session of its own,
# each written again only when older than the final database.
PORT_VIEWS := $(foreach corner,slow fast typ,$(call results,rcu_port)/rcu_port_$(corner).lib)
.PHONY: rcu_port-abstract
rcu_port-abstract: rcu_port-final
	$(MAKE) --no-print-directory $(PORT_VIEWS)
$(call results,rcu_port)/rcu_port_%.lib: $(call results,rcu_port)/6_final.odb
	$(call orfs,rcu_port) run RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$*

# CLOCKS
# Insertion and skew from the partition pin at each corner, one corner a
# session, on the routed database and its parasitics. The limits are the
# partition's share of the flat budget: 320 ps and 80 ps on core_clk, 350 ps
# and 80 ps on port_clk.
.PHONY: rcu_port-clocks
rcu_port-clocks: rcu_port-final
	status=0; \
	for corner in slow fast; do \
	  $(call orfs,rcu_port) run RUN_SCRIPT=flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$$corner \
	    CORNERS=$$corner CHECK_ODB=6_final.odb CHECK_SPEF=$(call results,rcu_port)/6_final.spef \
	    CHECK_SDC=constraints/rcu_port.func.sdc RCU_MODE_PINS_FREE=0 \
	    CLOCK_LIMITS="core_clk 320 80 port_clk 350 80" || status=1; \
	done; \
	exit $$status

# PICTURE
# The small layout picture of the run records, from the routed GDS.
.PHONY: rcu_port-image
rcu_port-image:
	IMAGE_GDS=$(call results,rcu_port)/6_final.gds IMAGE_PNG=runs/rcu_port_routed.png \
	  klayout -b -r flow/rcu_port/image.py
