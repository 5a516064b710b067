# Hand-off views of the routed block

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEWS_SDC    := $(BUILD)/objects/views.sdc

BLOCK_VIEWS  := $(addprefix $(VIEWS)/$(DESIGN),.spef .lef .v .pwr.v)
MODE_VIEWS   := $(VIEW_MODES:%=$(VIEWS)/$(DESIGN).%.sdc)
MODEL_VIEWS  := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
ALL_VIEWS    := $(BLOCK_VIEWS) $(MODE_VIEWS) $(MODEL_VIEWS) $(VIEWS)/$(DESIGN).gds

.PHONY: views views-check integration-tables

views: $(ALL_VIEWS)
	@for view in $(ALL_VIEWS); do \
	  test -s $$view || { echo "error: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(ALL_VIEWS)

$(VIEWS):
	mkdir -p $@

# typical libraries
$(BUILD)/lib/typ/.unpacked: | $(BUILD)/objects
	mkdir -p $(@D)
	for flavour in $(FLAVOURS); do \
	  for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do \
	    name=asap7sc7p5t_$${group%%_*}_$${flavour}_TT_nldm_$${group##*_}.lib; \
	    gunzip -c $(KIT_LIB)/$$name.gz > $(@D)/$$name; \
	  done; \
	  cp $(KIT_LIB)/asap7sc7p5t_SEQ_$${flavour}_TT_nldm_220123.lib $(@D); \
	done
	for macro in fakeram7_2048x39 fakeram_256x128; do \
	  cp $(KIT_LIB)/$$macro.lib $(@D); \
	done
	touch $@

# timing model SDC
# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from the functional SDC without set_driving_cell.
$(VIEWS_SDC): $(SDC_FUNC) | $(BUILD)/objects
	grep -v '^set_driving_cell ' $< > $@
	@! cmp -s $< $@ || { echo "error: $< has no set_driving_cell line"; rm $@; exit 1; }

# extraction, abstract and netlists
# Each session gets its SDC in the recipe, as a target-specific FLOW_SDC would
# also pass to the targets' prerequisites.
$(BLOCK_VIEWS) &: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/lib/.unpacked $(FLOW_LIB)/views.tcl $(STAGE_TCL) \
    | $(VIEWS) $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/views.log $(FLOW_LIB)/views.tcl || { rm -f $(BLOCK_VIEWS); exit 1; }

# constraints, one session for each mode
$(VIEWS)/$(DESIGN).%.sdc: constraints/%.sdc $(VIEWS)/$(DESIGN).spef $(BUILD)/lib/.unpacked $(FLOW_LIB)/views.tcl $(STAGE_TCL) \
    | $(BUILD)/logs
	FLOW_MODE=$* FLOW_SDC=$< \
	    $(OPENROAD) -log $(BUILD)/logs/views_$*.log $(FLOW_LIB)/views.tcl || { rm -f $@; exit 1; }

# timing models, one session for each corner
$(VIEWS)/$(DESIGN)_typ.lib: $(BUILD)/lib/typ/.unpacked

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(VIEWS_SDC) $(BUILD)/lib/.unpacked $(FLOW_LIB)/timing_model.tcl \
    | $(BUILD)/logs
	FLOW_CORNER=$* FLOW_SDC=$(VIEWS_SDC) \
	    $(OPENROAD) -log $(BUILD)/logs/views_$*.log $(FLOW_LIB)/timing_model.tcl || { rm -f $@; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

# read-back
# The views are not prerequisites here: the check reads what stands in the
# views folder and fails on anything missing, rather than building it.
# At each corner the model is read in a top of its own and the netlist with
# its parasitics in a second session. One more reads the power-aware
# netlist, the shift constraints and the stream, and the last compares the
# rest and writes the clock insertion table.
VIEWS_SOURCE ?= $(BUILD)/6_final.odb
READ_BACK    := VIEWS_DIR=$(VIEWS) VIEWS_CORNERS="$(VIEW_CORNERS)" VIEWS_LIBRARIES=$(BUILD)/lib \
    VIEWS_SOURCE="$(VIEWS_SOURCE)"

views-check: | $(BUILD)/lib/.unpacked $(BUILD)/lib/typ/.unpacked $(BUILD)/logs
	rm -rf $(VIEWS)/check
	mkdir -p $(VIEWS)/check
	for corner in $(VIEW_CORNERS); do \
	  for step in model block; do \
	    $(READ_BACK) VIEWS_STEP=$$step VIEWS_CORNER=$$corner \
	        $(OPENROAD) -log $(BUILD)/logs/views_check_$${step}_$$corner.log scripts/read_views.tcl || exit 1; \
	  done; \
	done
	$(READ_BACK) VIEWS_STEP=other $(OPENROAD) -log $(BUILD)/logs/views_check_other.log scripts/read_views.tcl
	$(READ_BACK) VIEWS_STEP=report $(OPENROAD) -log $(BUILD)/logs/views_check.log scripts/read_views.tcl
	@cat $(VIEWS)/read_back.rpt

# integration tables
# Generated into doc/ and committed, so that the integration notes show the
# release database's figures. Each file names the database it came from.
integration-tables: $(BUILD)/6_final.odb views-check
	python3 scripts/integration_tables.py $(BUILD)/6_final.odb doc/integration_tables.rst $(VIEWS)/clock_latency.rst
