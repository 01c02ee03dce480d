BUILD ?= build/kerria_prc
FLOW_HOME ?= /opt/orfs/flow
RESULTS = $(BUILD)/results/asap7/kerria_prc/base
STAGE = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) flow/run_stage.sh

.PHONY: synth floorplan place cts route final early check-floorplan signoff ci clean

# FLOW
# Each stage runs again only when the content of its inputs or of an earlier stage changed.
synth:
	$(STAGE) synth

floorplan: synth
	$(STAGE) floorplan

place: floorplan
	$(STAGE) place

cts: place
	$(STAGE) cts

route: cts
	$(STAGE) route

final: route
	$(STAGE) final

# CHECKS
early: place
	signoff run signoff/kerria_prc.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	BUILD=$(BUILD) scripts/check_floorplan

signoff: final check-floorplan
	signoff run signoff/kerria_prc.toml

# Landing checks: lock, design, bench and mutants, then the flow through placement with
# its constraints, taps and floorplan targets.
ci:
	signoff run signoff/kerria_prc.toml --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
