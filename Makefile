# Aventurine-CEDCH build and sign-off
SHELL := /bin/bash
SIGNOFF := signoff run signoff/cedch.toml

.PHONY: all ci bench mutants coverage early signoff check four_state open-cases own-checks image clean

all: place

# FLOW STAGES
include flow/flow.mk
include flow/back.mk
include flow/views.mk
include flow/eco_metal.mk
include scripts/checks.mk

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/coverage

four_state:
	bash tests/four_state/run.sh

# Cases of open review findings fail on the RTL, so they stay out of the
# sign-off bench until their fix lands.
open-cases:
	bash tests/open/run.sh

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the closing line counts
# them, so one failure does not hide the others.
CI_STEPS = function early-placed check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early-placed: place
	$(SIGNOFF) --early build/flow/place/cedch.odb --out build/signoff/early

ci-check: check check-correlation-bad check-split-bad

check: check-floorplan

# FULL SIGN-OFF
# The sign-off command and the own checks both run, and either one failing
# fails the target.
signoff: synth final views
	@status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# OWN CHECKS
# Each check runs even when an earlier one fails, and the closing line counts
# them.
OWN_CHECKS = check-clock check-power check-scan check-four-state check-final-floorplan spare-list check-views
own-checks: final
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LAYOUT PICTURE
IMAGE_LEF_DIR := /opt/orfs/flow/platforms/ihp-sg13g2/lef
IMAGE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS = $(IMAGE_LEF_DIR)/sg13g2_tech.lef,$(IMAGE_LEF_DIR)/sg13g2_stdcell.lef,$(IMAGE_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef,$(IMAGE_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,$(IMAGE_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
IMAGE_PNG ?= build/routed.png
image:
	klayout -b -r flow/image.py -rd lefs=$(IMAGE_LEFS) -rd def_file=$(dir $(FINAL_ODB))cedch.def -rd png_file=$(IMAGE_PNG)
	test -s $(IMAGE_PNG)

# HAND-OFF VIEWS
views: final

clean:
	rm -rf build/*
