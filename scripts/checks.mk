# Project checks beside the sign-off command

CHECK_DATABASE     ?= $(BUILD)/3_place.odb
CHECK_SPEF         ?=
CHECK_NETLIST      ?= $(BUILD)/1_synth.v
FLOORPLAN_DATABASE ?= $(BUILD)/3_place_gp.odb
SCAN_NETLIST       ?= $(BUILD)/3_scan.v
CHECK_LIBRARIES    ?= $(BUILD)/lib

.PHONY: check-bank-paths check-scan-en-hold check-slvt check-reset-x check-reset-x-netlist check-selftest

check-bank-paths: $(BUILD)/lib/.unpacked
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(BUILD)/reports/bank_paths.txt \
	    $(OPENROAD) scripts/bank_paths.tcl

check-scan-en-hold: $(BUILD)/lib/.unpacked
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(BUILD)/reports/scan_en_hold.txt \
	    $(OPENROAD) scripts/scan_en_hold.tcl

check-slvt:
	openroad -python -exit -no_splash scripts/check_slvt.py $(CHECK_DATABASE)

check-reset-x:
	RESET_X_WORK=$(BUILD)/reset_x bash scripts/reset_x.sh

check-reset-x-netlist:
	RESET_X_WORK=$(BUILD)/reset_x_netlist bash scripts/reset_x.sh $(CHECK_NETLIST)

check-selftest:
	SELFTEST_WORK=$(BUILD)/selftest FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) CHECK_DATABASE=$(CHECK_DATABASE) \
	    SCAN_NETLIST=$(SCAN_NETLIST) CHECK_LIBRARIES=$(CHECK_LIBRARIES) bash scripts/check_selftest.sh

# sign-off
# Every stage to GDS, then the sign-off run, and beside it the hand-off views
# with their read-back and the project's own checks on the routed database.
# The run's verdict and each check's outcome are summed up at the end.
.PHONY: signoff own-checks

signoff: $(BUILD)/6_final.gds $(BUILD)/route.png
	bash scripts/signoff_all.sh

own-checks:
	bash scripts/signoff_all.sh --own

# latency table
# The latency run's worst completion latency for each bank, from a sign-off
# output folder. LATENCY_SOURCES=bench reads a folder of --only bench.
SIGNOFF_OUT     ?= build/signoff/$(DESIGN)
LATENCY_SOURCES ?= bench,final
LATENCY_TABLE   ?= runs/latency.rst
LATENCY_RUN     ?=
LATENCY_COMMIT  ?=

.PHONY: latency-table

latency-table:
	python3 scripts/latency_table.py $(SIGNOFF_OUT) --sources $(LATENCY_SOURCES) --output $(LATENCY_TABLE) \
	    $(if $(LATENCY_RUN),--run "$(LATENCY_RUN)") $(if $(LATENCY_COMMIT),--commit "$(LATENCY_COMMIT)")
