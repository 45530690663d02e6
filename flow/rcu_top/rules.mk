CI_TARGETS += ci-rcu_top

TOP_SYNTH_V := $(call results,rcu_top)/1_2_yosys.v
TOP_PARTITION_VIEWS := build/rcu_top/partition

# CI
# The top is not placed in CI, so signoff's early run judges its constraints
# on the synthesized netlist, with the partitions as black boxes.
.PHONY: ci-rcu_top
ci-rcu_top:
	$(call orfs,rcu_top) $(TOP_SYNTH_V)
	signoff run signoff/rcu_top.toml --early $(TOP_SYNTH_V)

# INTERIM PARTITION VIEWS
# Until the partition's flow writes its abstract, the top is built against a
# LEF and timing models taken from a partition database, one corner a
# session. From a database with a clock tree (PARTITION_VIEWS_TREE=1) the
# models carry the measured insertion. The views land in
# build/rcu_top/partition, which config.mk reads when the abstract is
# missing, and the sessions work in that folder, not the partition's.
# PARTITION_CORE_LATENCY (ps), when given, replaces the core_clk tree by the
# planned insertion.
PARTITION_VIEWS_ODB ?= $(call results,rcu_port)/3_place.odb
PARTITION_VIEWS_TREE ?= 0
PARTITION_CORE_LATENCY ?=
partition_views = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rcu_port/config.mk WORK_HOME=$(TOP_PARTITION_VIEWS) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=flow/rcu_top/partition_views.tcl \
	VIEWS_ODB=$(abspath $(PARTITION_VIEWS_ODB)) VIEWS_TREE=$(PARTITION_VIEWS_TREE) VIEWS_DIR=$(TOP_PARTITION_VIEWS) \
	$(if $(PARTITION_CORE_LATENCY),VIEWS_CORE_LATENCY=$(PARTITION_CORE_LATENCY))
.PHONY: rcu_top-partition-views
rcu_top-partition-views: $(PARTITION_VIEWS_ODB)
	$(partition_views) RUN_LOG_NAME_STEM=top_views_slow CORNERS=slow
	$(partition_views) RUN_LOG_NAME_STEM=top_views_typ CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)'
	$(partition_views) RUN_LOG_NAME_STEM=top_views_fast CORNERS=fast

# FLOORPLAN CHECK
# The top against its floorplan targets, on the final database unless
# CHECK_ODB is given. The mode pins are held, so that each flop on a chain
# sees a single clock behind its clock mux.
TOP_CHECK_ODB = $(if $(filter file undefined,$(origin CHECK_ODB)),6_final.odb,$(CHECK_ODB))
.PHONY: rcu_top-check
rcu_top-check:
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/check_floorplan.tcl RCU_MODE_PINS_FREE=0 \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(TOP_CHECK_ODB) CHECK_ROWS=$(or $(CHECK_ROWS),1)

# STATIC DROP
# An estimate on the placed database at the typical corner. Each partition
# draws IR_PARTITION_MW until its own power run gives the figure.
IR_PARTITION_MW ?= 20
TOP_PARTITION_TYP_LIB = $(abspath $(firstword $(wildcard $(call results,rcu_port)/rcu_port_typ.lib) \
  $(TOP_PARTITION_VIEWS)/rcu_port_typ.lib))
.PHONY: rcu_top-ir
rcu_top-ir:
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/rcu_top/ir.tcl RUN_LOG_NAME_STEM=ir \
	  IR_ODB=$(call results,rcu_top)/3_place.odb IR_PARTITION_MW=$(IR_PARTITION_MW) IR_SUPPLY=0.7 \
	  CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TOP_MACRO_LIBS) $(TOP_PARTITION_TYP_LIB)'

# PICTURES
# A stage's database is drawn by KLayout from its DEF, against the kit's and
# the macros' LEFs, into build/rcu_top/STAGE.png.
IMAGE_STAGE ?= 2_floorplan
TOP_IMAGE_LEFS = $(abspath $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(filter-out %tech_1x_201209.lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)) \
  $(firstword $(wildcard $(call results,rcu_port)/rcu_port.lef) $(TOP_PARTITION_VIEWS)/rcu_port.lef))
.PHONY: rcu_top-image
rcu_top-image:
	$(call orfs,rcu_top) $(IMAGE_STAGE).odb.def
	IMAGE_DEF=$(call results,rcu_top)/$(IMAGE_STAGE).odb.def IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  IMAGE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp IMAGE_FILE=build/rcu_top/$(IMAGE_STAGE).png \
	  klayout -b -r flow/rcu_top/image.py

# CLOCK REPORT
# Insertion, skew, histogram and the regional gate window on a stage's
# database, one corner a session: make rcu_top-clock-report CORNERS=slow,
# then CORNERS=fast. The mode pins are held by case analysis here, since
# a free scan_mode would reach every clock pin as unclocked data.
CLOCK_ODB ?= 4_cts.odb
CLOCK_LIMITS ?= core_clk 590 100
GATE_WINDOW ?= 40
.PHONY: rcu_top-clock-report
rcu_top-clock-report:
	test "$(words $(CORNERS))" = 1
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CORNERS) \
	  CHECK_ODB=$(CLOCK_ODB) CHECK_SDC=constraints/rcu_top.func.sdc RCU_MODE_PINS_FREE=0 \
	  'CLOCK_LIMITS=$(CLOCK_LIMITS)' GATE_WINDOW=$(GATE_WINDOW) CORNERS=$(CORNERS)

# HUB ARRIVAL
# The clock arrival at the register that each of the block's own budgets
# counts from, at each corner, one corner a session, on the final database
# and its parasitics unless HUB_ODB names an earlier stage (then an
# estimate). The hub's constraint files add these to the budgets.
HUB_ODB ?= 6_final.odb
HUB_SPEF ?= $(if $(filter 6_final.odb,$(HUB_ODB)),$(call results,rcu_top)/6_final.spef)
.PHONY: rcu_top-hub-arrival
rcu_top-hub-arrival:
	set -e; for corner in slow fast; do \
	  $(call orfs,rcu_top) run RUN_SCRIPT=flow/rcu_top/hub_arrival.tcl RUN_LOG_NAME_STEM=hub_arrival_func_$$corner \
	    CORNERS=$$corner HUB_ODB=$(HUB_ODB) HUB_SPEF=$(HUB_SPEF) CHECK_SDC=constraints/rcu_top.func.sdc \
	    RCU_MODE_PINS_FREE=0 'HUB_CLOCKS=core_clk ring_clk'; \
	  $(call orfs,rcu_top) run RUN_SCRIPT=flow/rcu_top/hub_arrival.tcl RUN_LOG_NAME_STEM=hub_arrival_scan_$$corner \
	    CORNERS=$$corner HUB_ODB=$(HUB_ODB) HUB_SPEF=$(HUB_SPEF) CHECK_SDC=constraints/rcu_top.scan.sdc \
	    RCU_MODE_PINS_FREE=0 HUB_CLOCKS=scan_clk; \
	done
	grep -h HUB_ARRIVAL build/rcu_top/logs/asap7/rcu_top/base/hub_arrival_*.log

# The routed top's picture for the run records, from its merged GDS.
.PHONY: rcu_top-routed-image
rcu_top-routed-image:
	IMAGE_GDS=$(call results,rcu_top)/6_final.gds IMAGE_PNG=runs/rcu_top_routed.png \
	  klayout -b -r flow/rcu_top/routed_image.py

# ECO
# The routed database's last hold and setup misses, taken by threshold
# swaps where they suffice and otherwise repaired on extracted parasitics
# in both modes, with the nets the repair changed routed again in at most
# the same 12 passes as the route itself. As at the partition, a stamp
# keeps the stage from running twice on one route.
# The round's clock edits (clock_eco.tcl) hang the chain-end flops on the
# register-tree leaf nearest them, give distant groups of slow clock pins a
# local buffer, and delay leaves of port registers clocked well ahead of
# the port registers' mean. Transitions are judged at the slow corner
# against 55 ps, inside the 60 ps clock limit, and the early leaves are
# those over 50 ps ahead, brought to within 30 ps of the mean, inside the
# 62.5 ps port-register window.
#
# Its data edits (slew_eco.tcl) put repeaters on nets whose load pins
# exceed 300 ps at the slow corner, inside the 320 ps Liberty limit, one
# every 150 um. The partitions' views set no limit on their pins, so long
# nets into them were left unrepaired by the earlier stages.
TOP_CLOCK_ECO := 'ECO_EDIT_TCL=flow/rcu_top/clock_eco.tcl flow/rcu_top/slew_eco.tcl' ECO_CLOCK_SLEW=55 \
	ECO_CLOCK_REACH=40 ECO_PORT_EARLY=50 ECO_PORT_TARGET=30 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L \
	ECO_CHAIN_END=scan_end_%d ECO_DATA_SLEW=300 ECO_REPEATER_STEP=150 ECO_REPEATER=BUFx4_ASAP7_75t_R
TOP_ECO_STAMP := $(call results,rcu_top)/5_4_eco.done
$(TOP_ECO_STAMP): $(call results,rcu_top)/5_route.sdc flow/common/eco.tcl flow/common/vt_twins.tcl \
	  flow/rcu_top/clock_eco.tcl flow/rcu_top/slew_eco.tcl flow/rcu_top/leaf_split.tcl flow/rcu_top/plan.tcl
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_ROUTE_PASSES=12 $(TOP_CLOCK_ECO)
	touch $@
# The partition's pins as its current LEF has them. A partition laid out
# again under a routed top can move pins inside their edge ranges; this
# stage puts its instances on the new view and routes the moved pins' nets
# again, and ends at once when no pin moved (every build from synthesis).
TOP_PINS_STAMP := $(call results,rcu_top)/5_4_pins.done
$(TOP_PINS_STAMP): $(TOP_ECO_STAMP) build/rcu_port/results/asap7/rcu_port/base/rcu_port.lef flow/rcu_top/pin_update.tcl
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/rcu_top/pin_update.tcl RUN_LOG_NAME_STEM=5_4_pins \
	  PARTITION_LEF=build/rcu_port/results/asap7/rcu_port/base/rcu_port.lef ECO_ROUTE_PASSES=12
	touch $@
# A second round without edits, on the first round's routed database. The
# first round repairs the new clock and repeater nets before they are
# routed, on pin loads alone, so a path that the routed wires make shorter
# can miss hold by a few ps. This round reads the routed parasitics, and
# runs its repair and route only on a miss that is left (otherwise it swaps
# thresholds at most, or leaves the database as it is).
TOP_ECO2_STAMP := $(call results,rcu_top)/5_5_eco.done
$(TOP_ECO2_STAMP): $(TOP_PINS_STAMP) flow/common/eco.tcl flow/common/vt_twins.tcl
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_ROUTE_PASSES=12 ECO_EDIT_TCL=
	touch $@
.PHONY: rcu_top-final
rcu_top-final:
	$(call orfs,rcu_top) $(call results,rcu_top)/5_route.odb $(call results,rcu_top)/5_route.sdc
	$(MAKE) --no-print-directory $(TOP_ECO2_STAMP)
	$(call orfs,rcu_top) finish
rcu_top-finish: rcu_top-final

# ABSTRACT
# The block's LEF and a Liberty view for each corner, each in a session of
# its own, for the hub top, and written again only when older than the
# final database.
TOP_VIEWS := $(foreach corner,slow fast,$(call results,rcu_top)/rcu_top_$(corner).lib)
.PHONY: rcu_top-abstract
rcu_top-abstract: rcu_top-finish
	$(MAKE) --no-print-directory $(TOP_VIEWS)
$(call results,rcu_top)/rcu_top_%.lib: $(call results,rcu_top)/6_final.odb
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$*

# ROUTING BAND LOAD
# The band's guide demand against its tracks at the first global route of
# the tree-stage database, before any repair (design review E13).
.PHONY: rcu_top-band-usage
rcu_top-band-usage:
	$(call orfs,rcu_top) run RUN_SCRIPT=flow/rcu_top/band_usage.tcl RUN_LOG_NAME_STEM=band_usage
	python3 flow/rcu_top/band_usage.py $(call results,rcu_top)/band_regions.txt $(call results,rcu_top)/band.guide
