FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/cedch/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/1_synth.v \
  taskset -c $(FLOW_CPUS) openroad -no_init -exit -threads $(NUM_CORES)

RTL_FILES := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SETTINGS = $(FLOW_DIR)/settings.tcl
FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc

.PHONY: synth floorplan scan pdn place check-floorplan FORCE
FORCE:

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and never on a date.
define stamp
$(FLOW_BUILD)/$(1).inputs: FORCE | $(3)
	@mkdir -p $(FLOW_BUILD)/logs
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_names.tcl $(FLOW_DIR)/unbuffer.tcl $(SETTINGS) $(FUNC_SDC),))
$(eval $(call stamp,floorplan,$(FLOW_DIR)/floorplan.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/1_synth.v))
$(eval $(call stamp,scan,$(FLOW_DIR)/scan.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call stamp,pdn,$(FLOW_DIR)/pdn.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/3_scan.odb))
$(eval $(call stamp,global,$(FLOW_DIR)/place.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/4_pdn.odb))
$(eval $(call stamp,stitch,$(FLOW_DIR)/stitch.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/5_1_global.odb))
$(eval $(call stamp,spare,$(FLOW_DIR)/spares.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/5_2_stitch.odb))
$(eval $(call stamp,detail,$(FLOW_DIR)/detail.tcl $(SETTINGS) $(FUNC_SDC),$(FLOW_BUILD)/5_2_spare.odb))

# SYNTHESIS
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	$(ORFS) clean_synth > $(FLOW_BUILD)/logs/synth.log 2>&1
	taskset -c $(FLOW_CPUS) $(ORFS) synth >> $(FLOW_BUILD)/logs/synth.log 2>&1
	ORFS_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v $(OPENROAD) $(FLOW_DIR)/unbuffer.tcl > $(FLOW_BUILD)/logs/1_unbuffer.log 2>&1
	grep '^synth:' $(FLOW_BUILD)/logs/1_unbuffer.log
	mkdir -p $(FLOW_BUILD)/synth
	cp $@ $(FLOW_BUILD)/synth/cedch.v

synth: $(FLOW_BUILD)/1_synth.v

# PHYSICAL STAGES
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1
	grep '^floorplan:' $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/scan.inputs
	$(OPENROAD) $(FLOW_DIR)/scan.tcl > $(FLOW_BUILD)/logs/3_scan.log 2>&1
	grep '^scan:' $(FLOW_BUILD)/logs/3_scan.log

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl > $(FLOW_BUILD)/logs/4_pdn.log 2>&1

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/global.inputs
	$(OPENROAD) $(FLOW_DIR)/place.tcl > $(FLOW_BUILD)/logs/5_1_global.log 2>&1

$(FLOW_BUILD)/5_2_stitch.odb: $(FLOW_BUILD)/stitch.inputs
	$(OPENROAD) $(FLOW_DIR)/stitch.tcl > $(FLOW_BUILD)/logs/5_2_stitch.log 2>&1
	grep '^scan:' $(FLOW_BUILD)/logs/5_2_stitch.log

$(FLOW_BUILD)/5_2_spare.odb: $(FLOW_BUILD)/spare.inputs
	$(OPENROAD) $(FLOW_DIR)/spares.tcl > $(FLOW_BUILD)/logs/5_2_spare.log 2>&1
	grep '^spares:' $(FLOW_BUILD)/logs/5_2_spare.log

$(FLOW_BUILD)/5_3_place.odb: $(FLOW_BUILD)/detail.inputs
	$(OPENROAD) $(FLOW_DIR)/detail.tcl > $(FLOW_BUILD)/logs/5_3_place.log 2>&1
	tail -4 $(FLOW_BUILD)/logs/5_3_place.log
	mkdir -p $(FLOW_BUILD)/place
	cp $@ $(FLOW_BUILD)/place/cedch.odb

floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_3_place.odb

check-floorplan: $(FLOW_BUILD)/5_3_place.odb
	CHECK_DB=$< openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
