# PROJECT CHECKS
# Each target judges one level's final views and ends with a line
# "CHECK NAME PASS|FAIL figures". Override LEVEL or any input on the command
# line, e.g. make check-scan_shift LEVEL=rcu_top.

LEVEL ?= rcu_port
LEVEL_RESULTS = build/$(LEVEL)/results/asap7/$(LEVEL)/base
FINAL_NETLIST ?= $(LEVEL_RESULTS)/6_final.v
FINAL_ODB ?= $(LEVEL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(LEVEL_RESULTS)/6_final.spef
PORT_RESULTS = build/rcu_port/results/asap7/rcu_port/base
PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
CHECKS_WORK = build/checks/$(LEVEL)

KIT_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The top's netlist holds the partition as a cell, so its simulations read
# the partition's netlist and the kit's SRAM models too.
LEVEL_NETLISTS_rcu_port = $(FINAL_NETLIST)
LEVEL_NETLISTS_rcu_top = $(FINAL_NETLIST) $(PORT_NETLIST)
LEVEL_MODELS_rcu_port =
LEVEL_MODELS_rcu_top = fakeram7_256x256 fakeram_256x64

# SCAN SHIFT
SCAN_SHIFT_CLOCKS_rcu_port = core_clk port_clk
SCAN_SHIFT_CLOCKS_rcu_top = scan_clk
SCAN_SHIFT_HIGH_rcu_port = scan_mode scan_en core_rst_n port_rst_n
SCAN_SHIFT_HIGH_rcu_top = scan_mode scan_en core_rst_n ring_rst_n port0_rst_n port1_rst_n port2_rst_n port3_rst_n
SCAN_SHIFT_SEED ?= 1

.PHONY: check-scan_shift
check-scan_shift:
	python3 checks/scan_shift.py --top $(LEVEL) --netlist $(LEVEL_NETLISTS_$(LEVEL)) \
	  --macros "$(LEVEL_MODELS_$(LEVEL))" --clocks "$(SCAN_SHIFT_CLOCKS_$(LEVEL))" \
	  --high "$(SCAN_SHIFT_HIGH_$(LEVEL))" --seed $(SCAN_SHIFT_SEED) --work $(CHECKS_WORK)/scan_shift

# UNKNOWNS AFTER RESET
# Minimum reset lengths are the specification's. Port clocks run at their
# slowest (100 MHz), the case those lengths are sized for.
XPROP_CLOCKS_rcu_port = core_clk=1.25 port_clk=10
XPROP_CLOCKS_rcu_top = core_clk=1.25 port0_clk=10 port1_clk=10 port2_clk=10 port3_clk=10 ring_clk=20
XPROP_RESETS_rcu_port = core_rst_n=200 port_rst_n=200
XPROP_RESETS_rcu_top = core_rst_n=200 port0_rst_n=200 port1_rst_n=200 port2_rst_n=200 port3_rst_n=200 ring_rst_n=400
XPROP_CONTROL = *valid *ready *sof *eof *first pool_req *push *pop *clear *eol *sol
XPROP_CYCLES ?= 400

.PHONY: check-xprop
check-xprop:
	python3 checks/xprop.py --top $(LEVEL) --netlist $(LEVEL_NETLISTS_$(LEVEL)) \
	  --macros "$(LEVEL_MODELS_$(LEVEL))" --clocks "$(XPROP_CLOCKS_$(LEVEL))" \
	  --resets "$(XPROP_RESETS_$(LEVEL))" --control "$(XPROP_CONTROL)" --cycles $(XPROP_CYCLES) \
	  --work $(CHECKS_WORK)/xprop

# SLVT SHARE
SLVT_LIMIT_PCT ?= 25

.PHONY: check-slvt
check-slvt:
	CHECK_INPUT=$(FINAL_ODB) CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -no_init -exit checks/slvt.tcl

# IDLE POWER
# Activity comes from the bench's idle and workload runs. On the partition
# it is the sum over the four port instances, and the top adds that sum to
# its own cells, so the partition's check runs first.
POWER_LIMIT_PCT ?= 18
POWER_SCOPES_rcu_port = rcu_top_tb/dut/u_port0 rcu_top_tb/dut/u_port1 rcu_top_tb/dut/u_port2 rcu_top_tb/dut/u_port3
POWER_SCOPES_rcu_top = rcu_top_tb/dut
POWER_LIBS_rcu_port =
POWER_LIBS_rcu_top = $(KIT_MACRO_LIBS)
POWER_ADD_rcu_port =
POWER_ADD_rcu_top = build/checks/rcu_port/power/summary.json

.PHONY: check-power_ratio
check-power_ratio:
	python3 checks/power_ratio.py --odb $(FINAL_ODB) --spef "$(FINAL_SPEF)" --sdc constraints/$(LEVEL).func.sdc \
	  --scopes "$(POWER_SCOPES_$(LEVEL))" --extra-libs "$(POWER_LIBS_$(LEVEL))" --add "$(POWER_ADD_$(LEVEL))" --limit-pct $(POWER_LIMIT_PCT) \
	  --work $(CHECKS_WORK)/power

# IDLE POWER BY CLASS, UNIT AND THRESHOLD
# Reads the power ratio check's activity and summary, so that check runs first.
POWER_ACTIVITY_FILES = $(foreach run,idle full,$(foreach scope,$(POWER_SCOPES_$(LEVEL)),\
  $(CHECKS_WORK)/power/activity_$(run)_$(subst /,.,$(scope)).tcl))

BREAKDOWN_SDC ?= constraints/$(LEVEL).func.sdc

.PHONY: check-power_breakdown
check-power_breakdown:
	POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(BREAKDOWN_SDC) \
	  POWER_EXTRA_LIBS="$(POWER_LIBS_$(LEVEL))" POWER_ADD="$(POWER_ADD_$(LEVEL))" \
	  POWER_SUMMARY=$(CHECKS_WORK)/power/summary.json POWER_ACTIVITY="$(strip $(POWER_ACTIVITY_FILES))" \
	  openroad -no_init -exit -threads 1 checks/power_breakdown.tcl

# FLAT TIMING
# The top with every partition copy read as its netlist and parasitics.
TOP_RESULTS = build/rcu_top/results/asap7/rcu_top/base
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_MODES ?= func scan
FLAT_CORNERS ?= slow fast

.PHONY: check-flat_timing
check-flat_timing:
	FLAT_TOP=rcu_top FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PART_NETLIST=$(PORT_NETLIST) FLAT_PART_SPEF=$(PORT_SPEF) \
	  FLAT_PART_INSTANCES="u_port0 u_port1 u_port2 u_port3" \
	  FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  sh checks/flat_timing.sh build/checks/rcu_top/flat_timing

# FLAT CLOCKS
# core_clk at every sink, the six regional gates and each port clock from its
# partition pin, on the same flat design in functional mode, one corner a
# session. The limits are the specification's.
FLAT_CLOCKS_CORNERS ?= slow fast
FLAT_CORE_INSERTION ?= 590
FLAT_CORE_SKEW ?= 100
FLAT_GATE_WINDOW ?= 40
FLAT_PORT_INSERTION ?= 350
FLAT_PORT_SKEW ?= 80
FLAT_CLOCKS_WORK ?= build/checks/rcu_top/flat_clocks

.PHONY: check-flat_clocks
check-flat_clocks:
	mkdir -p $(FLAT_CLOCKS_WORK); \
	status=0; \
	for corner in $(FLAT_CLOCKS_CORNERS); do \
	  log=$(FLAT_CLOCKS_WORK)/flat_clocks_$$corner.log; \
	  FLAT_TOP=rcu_top FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PART_NETLIST=$(PORT_NETLIST) FLAT_PART_SPEF=$(PORT_SPEF) \
	    FLAT_PART_INSTANCES="u_port0 u_port1 u_port2 u_port3" \
	    FLAT_SDC=constraints/rcu_top.func.sdc FLAT_CORNER=$$corner \
	    FLAT_CORE_INSERTION=$(FLAT_CORE_INSERTION) FLAT_CORE_SKEW=$(FLAT_CORE_SKEW) \
	    FLAT_GATE_WINDOW=$(FLAT_GATE_WINDOW) FLAT_PORT_INSERTION=$(FLAT_PORT_INSERTION) \
	    FLAT_PORT_SKEW=$(FLAT_PORT_SKEW) \
	    sta -no_init -exit checks/flat_clocks.tcl > $$log 2>&1; \
	  line=$$(grep "^CHECK flat_clocks" $$log | tail -1); \
	  if [ -z "$$line" ]; then \
	    line="CHECK flat_clocks FAIL corner $$corner did not finish, see $$log"; \
	  fi; \
	  echo "$$line"; \
	  case "$$line" in \
	    "CHECK flat_clocks PASS "*) ;; \
	    *) status=1 ;; \
	  esac; \
	done; \
	exit $$status

# KEPT REGISTERS AND ASYNCHRONOUS RESETS
# A reset asserted asynchronously may fall inside any register's setup and
# hold window, so no register that it keeps (does not clear) may read it in
# its D or enable input. Read from the RTL; the bad case must fail, listing
# its read pointer.
RESET_KEEP_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
RESET_KEEP_NETS_rcu_port = port_reset_n

.PHONY: check-reset_keep check-reset_keep-bad
check-reset_keep:
	python3 checks/reset_keep.py --design designs/$(LEVEL).json --lib $(RESET_KEEP_LIB) \
	  $(addprefix --reset ,$(RESET_KEEP_NETS_$(LEVEL))) --work $(CHECKS_WORK)/reset_keep

check-reset_keep-bad:
	mkdir -p build/checks
	python3 checks/reset_keep.py --top reset_keep_bad --files tests/cases/checks/reset_keep_bad.sv \
	  --reset rst_n --work build/checks/reset_keep_bad > build/checks/reset_keep_bad.log; \
	  status=$$?; cat build/checks/reset_keep_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^  rst_n: read_ptr (4 bits)" build/checks/reset_keep_bad.log \
	    || ! grep -q "^CHECK reset_keep FAIL .* readers 2 held 1 sampled 0 kept 1$$" build/checks/reset_keep_bad.log; then \
	    echo "CHECK reset_keep_bad FAIL the check did not fail on its bad case as it must"; exit 1; \
	  fi; echo "CHECK reset_keep_bad PASS the check fails on its bad case"
