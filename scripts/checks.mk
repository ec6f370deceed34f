FINAL_ODB ?= build/back/final/cedch.odb
FINAL_NETLIST ?= build/back/final/cedch.v
FINAL_SPEF ?= build/back/final/cedch.spef
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?=
CLOCK_OUT ?= build/checks
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(FINAL_SPEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)
FOUR_STATE_NETLIST ?= $(FINAL_NETLIST)
BAD_OUT ?= build/checks_bad

.PHONY: check-clock check-clock-bad check-power check-power-bad check-scan check-scan-bad check-four-state \
  check-four-state-bad check-final-floorplan

# CLOCK TREE
# Without CLOCK_SPEF the database is extracted afresh as sign-off extracts it.
check-clock:
	CLOCK_OUT=$(CLOCK_OUT) scripts/clock_tree.sh $(CLOCK_ODB) $(CLOCK_SPEF)

check-clock-bad:
	CLOCK_OUT=$(CLOCK_OUT) bash tests/cases/clock_tree_bad_db.sh $(CLOCK_ODB) $(CLOCK_SPEF)

# IDLE POWER
check-power:
	scripts/idle_power.sh $(POWER_NETLIST) "$(POWER_SPEF)"

check-power-bad:
	BAD_OUT=$(BAD_OUT) bash tests/cases/idle_power_bad_netlist.sh $(POWER_NETLIST) "$(POWER_SPEF)"

# SCAN SHIFT
check-scan:
	scripts/scan_shift.sh $(SCAN_NETLIST)

check-scan-bad:
	BAD_OUT=$(BAD_OUT) bash tests/cases/scan_shift_bad_netlist.sh $(SCAN_NETLIST)

# FOUR-STATE RESET ON THE NETLIST
check-four-state:
	bash tests/four_state/run.sh $(FOUR_STATE_NETLIST)

check-four-state-bad:
	BAD_OUT=$(BAD_OUT) bash tests/cases/four_state_bad_netlist.sh $(FOUR_STATE_NETLIST)

# FLOORPLAN, UTILIZATION AND SCAN RULES ON THE FINAL DATABASE
check-final-floorplan:
	CHECK_DB=$(FINAL_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# FLOW AGAINST SIGN-OFF TIMING
CORRELATION_TSV ?= build/back/7_3_eco_endpoints.tsv
CORRELATION_TIMING ?= build/signoff/full/timing
check-correlation:
	python3 scripts/correlation.py $(CORRELATION_TSV) $(CORRELATION_TIMING)

# The bad case reads a setup slack 0.3 ns away from sign-off's.
check-correlation-bad:
	! python3 scripts/correlation.py tests/cases/correlation_bad/flow.tsv tests/cases/correlation_bad
