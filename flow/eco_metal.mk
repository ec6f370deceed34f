ECO_STAGE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(ECO_STAGE_DIR)/..)
BACK_BUILD ?= $(PROJECT_ROOT)/build/back
FLOW_HOME ?= /opt/orfs/flow
BACK_THREADS ?= 8
BACK_CPUS ?= 0-7

# METAL-ONLY ECO
# The change file has no default, so that a bare 'make eco-metal' stops in
# the stage instead of routing an empty change.
ECO_BUILD ?= $(PROJECT_ROOT)/build/eco_metal
ECO_BASE ?= $(ECO_BUILD)/base/cedch.odb
ECO_SPARES ?= $(ECO_BUILD)/base/cedch_spares.csv
ECO_CHANGE ?=
ECO_OUT ?= $(ECO_BUILD)/result

.PHONY: eco-metal eco-metal-bad

eco-metal:
	@mkdir -p $(ECO_OUT)
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) ECO_BASE=$(ECO_BASE) ECO_SPARES=$(ECO_SPARES) \
	  ECO_CHANGE=$(ECO_CHANGE) ECO_OUT=$(ECO_OUT) \
	  taskset -c $(BACK_CPUS) openroad -no_init -exit -threads $(BACK_THREADS) \
	  $(ECO_STAGE_DIR)/eco_metal.tcl > $(ECO_OUT)/eco_metal.log 2>&1 || status=$$?; \
	grep '^eco_metal' $(ECO_OUT)/eco_metal.log; \
	exit $$status

# BAD CASE
# A change that puts a ninth load on a reset branch must stop in the stage.
ECO_BAD_OUT ?= $(ECO_BUILD)/bad
eco-metal-bad:
	@mkdir -p $(ECO_BAD_OUT)
	@if $(MAKE) --no-print-directory eco-metal ECO_CHANGE=$(PROJECT_ROOT)/tests/cases/eco_metal_fanout_bad.tcl \
	    ECO_OUT=$(ECO_BAD_OUT) > $(ECO_BAD_OUT)/make.log 2>&1; then \
	  echo "FAIL eco-metal bad case: the stage passed a ninth load"; exit 1; \
	fi
	@grep -q 'over the fanout limit of 8' $(ECO_BAD_OUT)/eco_metal.log \
	  && echo "PASS eco-metal bad case: the stage refused the ninth load" \
	  || { echo "FAIL eco-metal bad case: the stage stopped for another reason, see $(ECO_BAD_OUT)/eco_metal.log"; exit 1; }
