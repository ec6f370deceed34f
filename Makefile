# Aventurine-CEDCH build and sign-off
SHELL := /bin/bash
SIGNOFF := signoff run signoff/cedch.toml

.PHONY: all ci bench mutants coverage early signoff model check four_state clean

all: place

# FLOW STAGES
-include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	python3 model/generate.py

four_state:
	bash tests/four_state/run.sh

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) place
	$(SIGNOFF) --early build/flow/place/cedch.odb --out build/signoff/early
	$(MAKE) check

# FULL SIGN-OFF
signoff: final
	$(SIGNOFF) --out build/signoff/full

clean:
	rm -rf build/*
