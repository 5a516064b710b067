# Simeulue-CSE flow through placement, run from the repository root

DESIGN      ?= simeulue_cse
BUILD       ?= build/$(DESIGN)
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
FLOW_DESIGN ?= flow/$(DESIGN)
FLOW_LIB    := flow/lib
SDC_FUNC    ?= constraints/func.sdc

json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d.get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)

TOP     := $(call json,top)
SOURCES := $(call json,files)
INCLUDE := $(call json,inc)
DEFINES := $(call json,defines)

export FLOW_HOME
export FLOW_DESIGN
export FLOW_BUILD   = $(BUILD)
export FLOW_TOP     = $(TOP)
export FLOW_SOURCES = $(SOURCES)
export FLOW_INCLUDE = $(INCLUDE)
export FLOW_DEFINES = $(DEFINES)
export FLOW_SDC     = $(SDC_FUNC)
export FLOW_THREADS = $(THREADS)

OPENROAD = openroad -exit -no_init -threads $(THREADS)
SETTINGS = tclsh $(FLOW_LIB)/settings.tcl $(FLOW_DESIGN)/setup.tcl

.PHONY: synth floorplan place_gp place place-image flow-ci FORCE

synth: $(BUILD)/1_synth.v $(BUILD)/reports/1_synth.checks
floorplan: $(BUILD)/2_floorplan.odb
place_gp: $(BUILD)/3_place_gp.odb
place: $(BUILD)/3_place.odb
place-image: $(BUILD)/place.png

# CI runs through global placement and fails on any failed stage check:
# a name in the SDC that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
flow-ci: $(BUILD)/reports/1_synth.checks $(BUILD)/3_place_gp.odb
	@cat $(BUILD)/reports/1_synth.checks $(BUILD)/reports/2_floorplan.checks $(BUILD)/reports/3_place_gp.checks
	@! grep -q '^fail' $(BUILD)/reports/1_synth.checks $(BUILD)/reports/2_floorplan.checks $(BUILD)/reports/3_place_gp.checks

$(BUILD)/logs $(BUILD)/reports $(BUILD)/objects:
	mkdir -p $@

# kit libraries
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAVOURS := LVT RVT SLVT

$(BUILD)/lib/.unpacked: | $(BUILD)/objects
	mkdir -p $(BUILD)/lib/slow $(BUILD)/lib/fast
	for corner in slow:SS fast:FF; do \
	  dir=$${corner%%:*}; kit=$${corner##*:}; \
	  for flavour in $(FLAVOURS); do \
	    for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do \
	      name=asap7sc7p5t_$${group%%_*}_$${flavour}_$${kit}_nldm_$${group##*_}.lib; \
	      gunzip -c $(KIT_LIB)/$$name.gz > $(BUILD)/lib/$$dir/$$name; \
	    done; \
	    name=asap7sc7p5t_SEQ_$${flavour}_$${kit}_nldm_220123.lib; \
	    cp $(KIT_LIB)/$$name $(BUILD)/lib/$$dir/$$name; \
	  done; \
	  for macro in fakeram7_2048x39 fakeram_256x128; do \
	    cp $(KIT_LIB)/$$macro.lib $(BUILD)/lib/$$dir/$$macro.lib; \
	  done; \
	done
	touch $@

# content stamps
# A stamp is rewritten only when its digest changes, so a stage whose inputs
# were touched but not changed is not run again.
define stamp
	@{ $(SETTINGS) $(2); cat $(3); } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

$(BUILD)/objects/synth.stamp: FORCE $(DESIGN_JSON) | $(BUILD)/objects
	$(call stamp,$@,design libraries synth,$(FLOW_LIB)/synth.tcl $(SOURCES) $(DESIGN_JSON))

$(BUILD)/objects/synth_report.stamp: FORCE $(BUILD)/1_synth.v
	$(call stamp,$@,design libraries,$(FLOW_LIB)/synth_report.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/1_synth.v $(SDC_FUNC))

$(BUILD)/objects/floorplan.stamp: FORCE $(BUILD)/1_synth.v $(BUILD)/reports/1_synth.checks
	$(call stamp,$@,design libraries floorplan routing pdn,$(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/pdn.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(FLOW_DESIGN)/floorplan.tcl $(BUILD)/1_synth.v $(SDC_FUNC))

$(BUILD)/objects/place_gp.stamp: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$@,design libraries routing place,$(FLOW_LIB)/global_place.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/2_floorplan.odb $(SDC_FUNC))

$(BUILD)/objects/place.stamp: FORCE $(BUILD)/3_place_gp.odb
	$(call stamp,$@,design libraries routing place,$(FLOW_LIB)/detail_place.tcl $(FLOW_LIB)/regions.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/3_place_gp.odb $(SDC_FUNC))

# stages
$(BUILD)/1_synth.v: $(BUILD)/objects/synth.stamp $(BUILD)/lib/.unpacked | $(BUILD)/logs $(BUILD)/reports
	@test -n "$(SOURCES)" || { echo "error: $(DESIGN_JSON) lists no sources"; exit 1; }
	yosys -c $(FLOW_LIB)/synth.tcl -q -l $(BUILD)/logs/1_synth.log > /dev/null

$(BUILD)/reports/1_synth.checks: $(BUILD)/objects/synth_report.stamp
	$(OPENROAD) -log $(BUILD)/logs/1_synth_report.log $(FLOW_LIB)/synth_report.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/objects/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log $(FLOW_LIB)/floorplan.tcl

$(BUILD)/3_place_gp.odb: $(BUILD)/objects/place_gp.stamp
	$(OPENROAD) -log $(BUILD)/logs/3_place_gp.log $(FLOW_LIB)/global_place.tcl

$(BUILD)/3_place.odb: $(BUILD)/objects/place.stamp
	$(OPENROAD) -log $(BUILD)/logs/3_place.log $(FLOW_LIB)/detail_place.tcl

$(BUILD)/place.png: $(BUILD)/3_place.odb $(FLOW_LIB)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/place_image.log $(FLOW_LIB)/layout_image.tcl
