BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(BASE_DIR)/..)

# RELEASE BEFORE
# This release is a second metal-only change. Its base is the result of
# release 1.2, which is 1.2's change routed on the base layers of 1.1. The
# 1.2 tree is taken from the repository's own history and built by its own
# make, which rebuilds 1.1 from 1.1's commit in a tree of its own. Each tree
# has its build folder inside it, so content stamps reuse every stage on a
# later run. The trees are no checkouts, so their make finds the history
# through GIT_DIR.
PREV_COMMIT ?= de7810c
PREV_TREE = $(PROJECT_ROOT)/build/prev/tree
PREV_FINAL = $(PREV_TREE)/build/eco/final
PREV_SPARES = $(PREV_TREE)/build/checks/spares.csv
BASE_FINAL = $(PREV_TREE)/build/base/tree/build/back/final

# The rebuilt 1.2 result must equal r22's, the run of record of 1.2
PREV_DEF_MD5 = 1a9543ce81cfa3f4adedc684ccbcbe2c
PREV_NETLIST_MD5 = e4ad363e23f71ac9c95f4f50a41b0aca

# The change routed on it in metal alone
ECO_RELEASE_CHANGE = $(PROJECT_ROOT)/flow/changes/result_current.tcl
ECO_FINAL = $(PROJECT_ROOT)/build/eco/final

.PHONY: prev eco-final

$(PREV_TREE)/commit: FORCE
	@mkdir -p $(PREV_TREE)/build
	@if [ "$$(cat $@ 2>/dev/null)" != "$$(git -C $(PROJECT_ROOT) rev-parse $(PREV_COMMIT))" ]; then \
	  echo "prev: taking $(PREV_COMMIT) into $(PREV_TREE)"; \
	  git -C $(PROJECT_ROOT) archive $(PREV_COMMIT) | tar -x -C $(PREV_TREE) && \
	  git -C $(PROJECT_ROOT) rev-parse $(PREV_COMMIT) > $@; \
	fi

# The tree's own make runs with none of this make's variables, so a setting
# given here on the command line cannot change the release before.
prev: $(PREV_TREE)/commit
	GIT_DIR=$$(git -C $(PROJECT_ROOT) rev-parse --absolute-git-dir) env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
	  $(MAKE) --no-print-directory -C $(PREV_TREE) eco-final
	GIT_DIR=$$(git -C $(PROJECT_ROOT) rev-parse --absolute-git-dir) env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
	  $(MAKE) --no-print-directory -C $(PREV_TREE) spare-list
	@def=$$(md5sum < $(PREV_FINAL)/cedch.def | cut -c1-32); \
	netlist=$$(md5sum < $(PREV_FINAL)/cedch.v | cut -c1-32); \
	echo "prev: 1.2 result DEF $$def, netlist $$netlist"; \
	if [ "$$def" != $(PREV_DEF_MD5) ] || [ "$$netlist" != $(PREV_NETLIST_MD5) ]; then \
	  echo "prev: FAIL the rebuilt 1.2 result differs from r22's (DEF $(PREV_DEF_MD5), netlist $(PREV_NETLIST_MD5))"; \
	  exit 1; \
	fi

# METAL-ONLY CHANGE ON THE RELEASE BEFORE
$(ECO_FINAL).inputs: FORCE | prev
	@mkdir -p $(ECO_FINAL)
	@sha256sum $(PREV_FINAL)/cedch.odb $(PREV_SPARES) $(ECO_RELEASE_CHANGE) $(BASE_DIR)/eco_metal.tcl \
	  $(BASE_DIR)/settings.tcl $(BASE_DIR)/corners.tcl $(BASE_DIR)/split_nets.tcl \
	  $(PROJECT_ROOT)/scripts/spef_opens.py $(PROJECT_ROOT)/constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL)/cedch.gds: $(ECO_FINAL).inputs
	$(MAKE) --no-print-directory eco-metal ECO_BASE=$(PREV_FINAL)/cedch.odb ECO_SPARES=$(PREV_SPARES) \
	  ECO_CHANGE=$(ECO_RELEASE_CHANGE) ECO_OUT=$(ECO_FINAL)

eco-final: $(ECO_FINAL)/cedch.gds
