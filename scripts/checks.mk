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

.PHONY: reach spare-list spare-list-bad check-clock check-clock-bad check-power check-power-bad check-scan check-scan-bad check-four-state \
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

# CLOCK REACH
# Trunk delay per stage and per mm, and each tap's insertion against its
# sinks' distance from the core_clk port, at the slow corner.
REACH_ODB ?= $(FINAL_ODB)
REACH_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
reach:
	@mkdir -p $(CLOCK_OUT)
	REACH_DB=$(REACH_ODB) REACH_SPEF=$(REACH_SPEF) openroad -no_init -exit -threads 4 \
	  scripts/clock_reach.tcl > $(CLOCK_OUT)/clock_reach.log 2>&1 || { tail -3 $(CLOCK_OUT)/clock_reach.log; exit 1; }
	grep '^reach: \(port\|fit\|tap\)' $(CLOCK_OUT)/clock_reach.log

# SPARE CELLS
# Lists every spare for the metal-only ECO stage and checks that each is
# unused, tied, dont_touch where a gate, clocked where a flop, outside the
# scan chains, and within 200 um of every cell.
SPARE_ODB ?= $(FINAL_ODB)
SPARE_LIST ?= $(CLOCK_OUT)/spares.csv
spare-list:
	@mkdir -p $(dir $(SPARE_LIST))
	SPARE_DB=$(SPARE_ODB) SPARE_LIST=$(SPARE_LIST) openroad -no_init -exit scripts/spare_list.tcl \
	  > $(CLOCK_OUT)/spare_list.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) spares|^spares:' $(CLOCK_OUT)/spare_list.log; exit $$status

spare-list-bad:
	BAD_OUT=$(BAD_OUT) bash tests/cases/spare_list_bad_db.sh $(SPARE_ODB)

# SPLIT NETS
# The bad case holds one net whose second load hangs on a wire of its own.
check-split-bad:
	python3 scripts/spef_opens.py tests/cases/split_net.spef | grep -q '^open split_net 3 pins in 2 parts'
