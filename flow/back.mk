BACK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(BACK_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
BACK_BUILD ?= $(PROJECT_ROOT)/build/back
FLOW_HOME ?= /opt/orfs/flow
BACK_THREADS ?= 8
BACK_CPUS ?= 0-7

BACK_OPENROAD = FLOW_HOME=$(FLOW_HOME) BACK_BUILD=$(BACK_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
  taskset -c $(BACK_CPUS) openroad -no_init -exit -threads $(BACK_THREADS)
BACK_SETTINGS = $(BACK_DIR)/settings.tcl $(BACK_DIR)/corners.tcl $(BACK_DIR)/tree.tcl
BACK_SDC = $(PROJECT_ROOT)/constraints/func.sdc
SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

.PHONY: tree cts shift groute route trim elec eco shift-eco final FORCE

# CONTENT STAMPS
# As in the front stages, a stamp holds the hashes of a stage's inputs and
# changes only when their content does.
define back_stamp
$(BACK_BUILD)/$(1).inputs: FORCE | $(3)
	@mkdir -p $(BACK_BUILD)/logs
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call back_stamp,start,,$(FLOW_BUILD)/5_3_place.odb))
$(eval $(call back_stamp,tree,$(BACK_DIR)/cts.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/5_3_place.odb))
$(eval $(call back_stamp,cts,$(BACK_DIR)/cts_repair.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/6_1_tree.odb))
$(eval $(call back_stamp,shift,$(BACK_DIR)/shift_hold.tcl $(BACK_SETTINGS) $(BACK_SDC) $(SHIFT_SDC),$(BACK_BUILD)/6_2_cts.odb))
$(eval $(call back_stamp,groute,$(BACK_DIR)/groute.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/6_3_shift.odb))
$(eval $(call back_stamp,route,$(BACK_DIR)/route.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/7_1_groute.odb))
$(eval $(call back_stamp,elec,$(BACK_DIR)/eco_elec.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/7_2_route.odb))
$(eval $(call back_stamp,trim,$(BACK_DIR)/trim.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/7_2_elec.odb))
$(eval $(call back_stamp,eco,$(BACK_DIR)/eco.tcl $(BACK_SETTINGS) $(BACK_SDC),$(BACK_BUILD)/7_2_trim.odb))
$(eval $(call back_stamp,shift_eco,$(BACK_DIR)/eco_shift.tcl $(BACK_SETTINGS) $(SHIFT_SDC),$(BACK_BUILD)/7_3_eco.odb))
$(eval $(call back_stamp,final,$(BACK_DIR)/finish.tcl $(BACK_DIR)/split_nets.tcl $(PROJECT_ROOT)/scripts/spef_opens.py $(BACK_SETTINGS),$(BACK_BUILD)/7_4_shift.odb))

# PLACED DATABASE
$(BACK_BUILD)/5_3_place.odb: $(BACK_BUILD)/start.inputs
	cp $(FLOW_BUILD)/5_3_place.odb $@

# CLOCK TREE
$(BACK_BUILD)/6_1_tree.odb: $(BACK_BUILD)/tree.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/cts.tcl > $(BACK_BUILD)/logs/6_1_tree.log 2>&1
	grep '^root:\|^latency:\|^tree:' $(BACK_BUILD)/logs/6_1_tree.log

$(BACK_BUILD)/6_2_cts.odb: $(BACK_BUILD)/cts.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/cts_repair.tcl > $(BACK_BUILD)/logs/6_2_cts.log 2>&1
	grep '^tree:\|^cts:' $(BACK_BUILD)/logs/6_2_cts.log

$(BACK_BUILD)/6_3_shift.odb: $(BACK_BUILD)/shift.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/shift_hold.tcl > $(BACK_BUILD)/logs/6_3_shift.log 2>&1
	grep '^shift:' $(BACK_BUILD)/logs/6_3_shift.log

# ROUTING
$(BACK_BUILD)/7_1_groute.odb: $(BACK_BUILD)/groute.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/groute.tcl > $(BACK_BUILD)/logs/7_1_groute.log 2>&1
	grep '^groute:' $(BACK_BUILD)/logs/7_1_groute.log

$(BACK_BUILD)/7_2_route.odb: $(BACK_BUILD)/route.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/route.tcl > $(BACK_BUILD)/logs/7_2_route.log 2>&1
	grep '^route:' $(BACK_BUILD)/logs/7_2_route.log

# SLEW AND LOAD ON THE ROUTED WIRES
# Ahead of the trim, so that the trim also balances the clock nets that this
# stage splits (on r18, where it ran after the trim, one split tap net moved
# its sinks 0.08 ns later and left the core_clk window at 0.439 ns).
$(BACK_BUILD)/7_2_elec.odb: $(BACK_BUILD)/elec.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/eco_elec.tcl > $(BACK_BUILD)/logs/7_2_elec.log 2>&1
	grep '^eco_elec\|^elec:' $(BACK_BUILD)/logs/7_2_elec.log

# ROUTED TREE TRIM
$(BACK_BUILD)/7_2_trim.odb: $(BACK_BUILD)/trim.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/trim.tcl > $(BACK_BUILD)/logs/7_2_trim.log 2>&1
	grep '^trim:' $(BACK_BUILD)/logs/7_2_trim.log

# ROUTED ECO
$(BACK_BUILD)/7_3_eco.odb: $(BACK_BUILD)/eco.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/eco.tcl > $(BACK_BUILD)/logs/7_3_eco.log 2>&1
	grep '^eco' $(BACK_BUILD)/logs/7_3_eco.log

# SHIFT-MODE HOLD ON THE ROUTED ECO
$(BACK_BUILD)/7_4_shift.odb: $(BACK_BUILD)/shift_eco.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/eco_shift.tcl > $(BACK_BUILD)/logs/7_4_shift.log 2>&1
	grep '^eco_shift\|^shift:' $(BACK_BUILD)/logs/7_4_shift.log

# FILL AND STREAM
$(BACK_BUILD)/final/cedch.gds: $(BACK_BUILD)/final.inputs
	$(BACK_OPENROAD) $(BACK_DIR)/finish.tcl > $(BACK_BUILD)/logs/8_final.log 2>&1
	grep '^finish:' $(BACK_BUILD)/logs/8_final.log

tree: $(BACK_BUILD)/6_1_tree.odb
cts: $(BACK_BUILD)/6_2_cts.odb
shift: $(BACK_BUILD)/6_3_shift.odb
groute: $(BACK_BUILD)/7_1_groute.odb
route: $(BACK_BUILD)/7_2_route.odb
trim: $(BACK_BUILD)/7_2_trim.odb
elec: $(BACK_BUILD)/7_2_elec.odb
eco: $(BACK_BUILD)/7_3_eco.odb
shift-eco: $(BACK_BUILD)/7_4_shift.odb
final: $(BACK_BUILD)/final/cedch.gds
