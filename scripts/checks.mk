# Project checks beside the sign-off command

CHECK_DATABASE ?= $(BUILD)/3_place.odb
CHECK_SPEF     ?=
CHECK_NETLIST  ?= $(BUILD)/1_synth.v

.PHONY: check-bank-paths check-slvt check-reset-x check-reset-x-netlist

check-bank-paths: $(BUILD)/lib/.unpacked
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(BUILD)/reports/bank_paths.txt \
	    $(OPENROAD) scripts/bank_paths.tcl

check-slvt:
	openroad -python -exit -no_splash scripts/check_slvt.py $(CHECK_DATABASE)

check-reset-x:
	RESET_X_WORK=$(BUILD)/reset_x bash scripts/reset_x.sh

check-reset-x-netlist:
	RESET_X_WORK=$(BUILD)/reset_x_netlist bash scripts/reset_x.sh $(CHECK_NETLIST)
