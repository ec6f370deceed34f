BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(BASE_DIR)/..)

# BASE LAYERS OF THE RELEASE BEFORE
# A metal-only release keeps the base layers of the release it changes. They
# are rebuilt from that release's commit, taken from the repository's own
# history into a tree of its own, with a build folder inside it, so its
# content stamps reuse every stage on a later run. The spare list is written
# from the same database.
BASE_COMMIT ?= a4bf68f
BASE_TREE = $(PROJECT_ROOT)/build/base/tree
BASE_FINAL = $(BASE_TREE)/build/back/final
BASE_SPARES = $(BASE_TREE)/build/checks/spares.csv

# The change routed on the base in metal alone
ECO_RELEASE_CHANGE = $(PROJECT_ROOT)/flow/changes/search_iq_reset.tcl
ECO_FINAL = $(PROJECT_ROOT)/build/eco/final

.PHONY: base eco-final

$(BASE_TREE)/commit: FORCE
	@mkdir -p $(BASE_TREE)/build
	@if [ "$$(cat $@ 2>/dev/null)" != "$$(git -C $(PROJECT_ROOT) rev-parse $(BASE_COMMIT))" ]; then \
	  echo "base: taking $(BASE_COMMIT) into $(BASE_TREE)"; \
	  git -C $(PROJECT_ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
	  git -C $(PROJECT_ROOT) rev-parse $(BASE_COMMIT) > $@; \
	fi

# The base tree's own make runs with none of this make's variables, so a
# setting given here on the command line cannot change the base.
base: $(BASE_TREE)/commit
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(BASE_TREE) final
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(BASE_TREE) spare-list

# METAL-ONLY CHANGE ON THE BASE
$(ECO_FINAL).inputs: FORCE | base
	@mkdir -p $(ECO_FINAL)
	@sha256sum $(BASE_FINAL)/cedch.odb $(BASE_SPARES) $(ECO_RELEASE_CHANGE) $(BASE_DIR)/eco_metal.tcl \
	  $(BASE_DIR)/settings.tcl $(BASE_DIR)/corners.tcl $(BASE_DIR)/split_nets.tcl \
	  $(PROJECT_ROOT)/scripts/spef_opens.py $(PROJECT_ROOT)/constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL)/cedch.gds: $(ECO_FINAL).inputs
	$(MAKE) --no-print-directory eco-metal ECO_BASE=$(BASE_FINAL)/cedch.odb ECO_SPARES=$(BASE_SPARES) \
	  ECO_CHANGE=$(ECO_RELEASE_CHANGE) ECO_OUT=$(ECO_FINAL)

eco-final: $(ECO_FINAL)/cedch.gds
