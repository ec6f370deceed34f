VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(VIEWS_SCRIPTS)/..)
BACK_BUILD ?= $(PROJECT_ROOT)/build/back
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
VIEWS_FINAL ?= $(BACK_BUILD)/final
VIEWS_BUILD ?= $(PROJECT_ROOT)/build/views
VIEWS_CHECK ?= $(VIEWS_BUILD)/check
VIEWS_CPUS ?= 8-10
VIEWS_THREADS ?= 3

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_RUN = taskset -c $(VIEWS_CPUS) openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = $(VIEWS_ENV) $(VIEWS_RUN)
# The final stage writes its database on the way to the stream, so the
# stream stands for the whole stage here.
VIEWS_STAGE = $(VIEWS_FINAL)/cedch.odb $(VIEWS_FINAL)/cedch.gds
VIEWS_SETTINGS = $(VIEWS_SCRIPTS)/settings.tcl
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift

VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/cedch_%.spef)
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/cedch_%.lib)
VIEWS_COMMITTED_SDC = $(VIEWS_MODES:%=$(VIEWS_BUILD)/cedch_%.sdc)
VIEWS_TREE_SDC = $(VIEWS_MODES:%=$(VIEWS_BUILD)/cedch_%_tree.sdc)
VIEWS_MODEL_SDC = $(VIEWS_BUILD)/cedch_func_model.sdc
VIEWS_FILES = $(VIEWS_BUILD)/cedch.gds $(VIEWS_BUILD)/cedch.lef $(VIEWS_BUILD)/cedch.v \
  $(VIEWS_BUILD)/cedch.pg.v $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_COMMITTED_SDC) $(VIEWS_TREE_SDC)

.PHONY: views check-views check-views-bad

views: $(VIEWS_FILES)
	@cd $(VIEWS_BUILD) && ls -l $(notdir $(VIEWS_FILES))

$(VIEWS_BUILD)/logs:
	mkdir -p $@

# LAYOUT
# The final stream already holds the SRAM layouts, so it is handed over as
# sign-off reads it, once every placed cell is seen to have shapes.
$(VIEWS_BUILD)/cedch.gds: $(VIEWS_FINAL)/cedch.gds $(VIEWS_SCRIPTS)/views_gds.py | $(VIEWS_BUILD)/logs
	taskset -c $(VIEWS_CPUS) $(PYTHON_EXE) $(VIEWS_SCRIPTS)/views_gds.py $< > $(VIEWS_BUILD)/logs/gds.log 2>&1
	cat $(VIEWS_BUILD)/logs/gds.log
	cp $< $@

# ABSTRACT, NETLISTS AND PARASITICS
$(VIEWS_BUILD)/cedch.lef $(VIEWS_BUILD)/cedch.v $(VIEWS_BUILD)/cedch.pg.v $(VIEWS_SPEF) &: \
    $(VIEWS_STAGE) $(VIEWS_SCRIPTS)/views.tcl $(VIEWS_SETTINGS) | $(VIEWS_BUILD)/logs
	$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views.tcl > $(VIEWS_BUILD)/logs/views.log 2>&1
	grep '^views:' $(VIEWS_BUILD)/logs/views.log

# CONSTRAINTS
$(VIEWS_COMMITTED_SDC): $(VIEWS_BUILD)/cedch_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc | $(VIEWS_BUILD)/logs
	cp $< $@

$(VIEWS_TREE_SDC): $(VIEWS_BUILD)/cedch_%_tree.sdc: $(PROJECT_ROOT)/constraints/%.sdc \
    $(VIEWS_BUILD)/cedch_slow_1p08V_125C.spef $(VIEWS_STAGE) $(VIEWS_SCRIPTS)/views_constraints.tcl
	VIEWS_MODE=$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_constraints.tcl > $(VIEWS_BUILD)/logs/sdc_$*.log 2>&1
	grep '^views:' $(VIEWS_BUILD)/logs/sdc_$*.log

# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written from the functional constraints without port drivers.
$(VIEWS_MODEL_SDC): $(PROJECT_ROOT)/constraints/func.sdc | $(VIEWS_BUILD)/logs
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# TIMING MODELS
$(VIEWS_LIBERTY): $(VIEWS_BUILD)/cedch_%.lib: $(VIEWS_BUILD)/cedch_%.spef $(VIEWS_MODEL_SDC) \
    $(VIEWS_STAGE) $(VIEWS_SCRIPTS)/views_timing.tcl $(VIEWS_SETTINGS)
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_timing.tcl > $(VIEWS_BUILD)/logs/timing_$*.log 2>&1
	grep '^views:' $(VIEWS_BUILD)/logs/timing_$*.log

# OWN CHECK
# Flat timing of the final database is kept between runs, since the check of
# a bad model compares against it as well.
VIEWS_FLAT = $(VIEWS_CHECK)/flat_slow_1p08V_125C.tsv
VIEWS_CHECK_SCRIPT = $(PROJECT_ROOT)/scripts/check_views.tcl

$(VIEWS_FLAT): $(VIEWS_STAGE) $(VIEWS_BUILD)/cedch_slow_1p08V_125C.spef $(VIEWS_MODEL_SDC) $(VIEWS_CHECK_SCRIPT)
	mkdir -p $(VIEWS_CHECK)
	CHECK_ROLE=flat CHECK_TABLE=$@ $(VIEWS_ENV) timeout 3600 $(VIEWS_RUN) $(VIEWS_CHECK_SCRIPT) \
	  > $(VIEWS_CHECK)/flat.log 2>&1 || \
	  { echo "FAIL views - flat timing stopped, see $(VIEWS_CHECK)/flat.log"; rm -f $@; exit 1; }

check-views: $(VIEWS_FLAT) $(VIEWS_BUILD)/cedch.lef $(VIEWS_BUILD)/cedch_slow_1p08V_125C.lib
	VIEWS_BUILD=$(VIEWS_BUILD) $(PROJECT_ROOT)/scripts/check_views.sh \
	  $(VIEWS_BUILD)/cedch_slow_1p08V_125C.lib $(VIEWS_BUILD)/cedch.lef $(VIEWS_FLAT)

check-views-bad: $(VIEWS_FLAT) $(VIEWS_BUILD)/cedch.lef $(VIEWS_BUILD)/cedch_slow_1p08V_125C.lib
	VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_CHECK=$(VIEWS_CHECK) bash $(PROJECT_ROOT)/tests/cases/views_bad_model.sh \
	  $(VIEWS_BUILD)/cedch_slow_1p08V_125C.lib $(VIEWS_BUILD)/cedch.lef $(VIEWS_FLAT)
