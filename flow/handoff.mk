# HAND-OFF VIEWS
# The hub's views of both levels go to build/handoff with a manifest of
# their sources and checksums. The folder is written beside its final
# place and moved there only when every view is in, so a failed run leaves
# no partial hand-off.
HANDOFF_DIR ?= build/handoff
HANDOFF_PORT ?= $(call results,rcu_port)
HANDOFF_TOP ?= $(call results,rcu_top)

# The abstract targets bring each level up to date first. The ECO stage and
# the views run only when older than what they are built from, so on
# finished levels they only check. HANDOFF_ABSTRACTS cleared takes the views
# as they stand, and the recipe then refuses a view older than its
# database.
HANDOFF_ABSTRACTS ?= rcu_port-abstract rcu_top-abstract

# view=source
HANDOFF_VIEWS = \
  rcu_top.gds=$(HANDOFF_TOP)/6_final.gds \
  rcu_port.gds=$(HANDOFF_PORT)/6_final.gds \
  rcu_top.lef=$(HANDOFF_TOP)/rcu_top.lef \
  rcu_port.lef=$(HANDOFF_PORT)/rcu_port.lef \
  rcu_top_slow.lib=$(HANDOFF_TOP)/rcu_top_slow.lib \
  rcu_top_fast.lib=$(HANDOFF_TOP)/rcu_top_fast.lib \
  rcu_port_slow.lib=$(HANDOFF_PORT)/rcu_port_slow.lib \
  rcu_port_fast.lib=$(HANDOFF_PORT)/rcu_port_fast.lib \
  rcu_top.v=$(HANDOFF_TOP)/6_final.v \
  rcu_port.v=$(HANDOFF_PORT)/6_final.v \
  rcu_top.spef=$(HANDOFF_TOP)/6_final.spef \
  rcu_port.spef=$(HANDOFF_PORT)/6_final.spef \
  rcu_top.func.sdc=constraints/hub/rcu_top.func.sdc \
  rcu_top.scan.sdc=constraints/hub/rcu_top.scan.sdc

# view=database it was built from
HANDOFF_STALE = \
  $(HANDOFF_PORT)/rcu_port.lef=$(HANDOFF_PORT)/6_final.odb \
  $(HANDOFF_PORT)/rcu_port_slow.lib=$(HANDOFF_PORT)/6_final.odb \
  $(HANDOFF_PORT)/rcu_port_fast.lib=$(HANDOFF_PORT)/6_final.odb \
  $(HANDOFF_TOP)/rcu_top.lef=$(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF_TOP)/rcu_top_slow.lib=$(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF_TOP)/rcu_top_fast.lib=$(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF_TOP)/6_final.odb=$(HANDOFF_PORT)/rcu_port.lef \
  $(HANDOFF_TOP)/6_final.gds=$(HANDOFF_PORT)/6_final.gds

.PHONY: handoff
handoff: $(HANDOFF_ABSTRACTS)
	@missing=0; \
	for file in $(foreach pair,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(pair)))) $(subst =, ,$(HANDOFF_STALE)); do \
	  test -s $$file || { echo "handoff: missing $$file" >&2; missing=1; }; \
	done; \
	test $$missing = 0

# A view or database older than the one it was built from is stale.
	@stale=0; \
	for pair in $(HANDOFF_STALE); do \
	  if test $${pair%%=*} -ot $${pair#*=}; then \
	    echo "handoff: $${pair%%=*} is older than $${pair#*=}" >&2; stale=1; \
	  fi; \
	done; \
	test $$stale = 0

# The top's netlist must hold the four partitions as instances.
	@test "$$(grep -c '^ *rcu_port u_port[0-3] ' $(HANDOFF_TOP)/6_final.v)" = 4 || \
	  { echo "handoff: $(HANDOFF_TOP)/6_final.v does not instantiate u_port0..u_port3" >&2; exit 1; }

	rm -rf $(HANDOFF_DIR).partial
	mkdir -p $(HANDOFF_DIR).partial
	set -e; for pair in $(HANDOFF_VIEWS); do \
	  cp $${pair#*=} $(HANDOFF_DIR).partial/$${pair%%=*}; \
	done

# MANIFEST
	set -e; manifest=$(HANDOFF_DIR).partial/MANIFEST; \
	changed=$$(git status --porcelain -- constraints/hub | wc -l); \
	{ \
	  echo "Topaz-RCU hand-off views"; \
	  echo "checkout $$(git rev-parse HEAD)$$(test $$changed = 0 || echo ', constraints/hub differs from it')"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  echo "database sha256 source"; \
	  echo "rcu_port $$(sha256sum < $(HANDOFF_PORT)/6_final.odb | cut -d' ' -f1) $(HANDOFF_PORT)/6_final.odb"; \
	  echo "rcu_top $$(sha256sum < $(HANDOFF_TOP)/6_final.odb | cut -d' ' -f1) $(HANDOFF_TOP)/6_final.odb"; \
	  echo; \
	  echo "view sha256 database source"; \
	  for pair in $(HANDOFF_VIEWS); do \
	    view=$${pair%%=*}; source=$${pair#*=}; \
	    case $$source in \
	      constraints/*) database=checkout ;; \
	      $(HANDOFF_PORT)/*) database=rcu_port ;; \
	      *) database=rcu_top ;; \
	    esac; \
	    echo "$$view $$(sha256sum < $(HANDOFF_DIR).partial/$$view | cut -d' ' -f1) $$database $$source"; \
	  done; \
	} > $$manifest

	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST
