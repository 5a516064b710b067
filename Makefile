# Simeulue-CSE build
#   make ci         what CI runs on every landing
#   make place      the flow through detailed placement
#   make model      the Murphi models (outside CI)
#   make signoff    every stage to GDS, then the sign-off run and the project's own checks

DESIGN    := simeulue_cse
BUILD     := build/$(DESIGN)
SIGNOFF   := signoff run signoff/$(DESIGN).toml
THREADS   ?= 8

.PHONY: all ci bench early check-floorplan clean

all: place

include flow/flow.mk
include model/murphi/model.mk
include model/cases.mk
include scripts/checks.mk

bench:
	$(SIGNOFF) --only lock,design,bench,mutants

early: $(BUILD)/3_place_gp.odb
	$(SIGNOFF) --early $(BUILD)/3_place_gp.odb

check-floorplan: $(BUILD)/3_place_gp.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place_gp.odb

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)
