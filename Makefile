BUILD ?= build/kerria_prc
FLOW_HOME ?= /opt/orfs/flow
RESULTS = $(BUILD)/results/asap7/kerria_prc/base
STAGE = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) flow/run_stage.sh

.PHONY: synth floorplan place cts grt route eco final views views-read views-timing early check-floorplan
.PHONY: check-layout check-scan check-reset signoff ci ci-bench ci-flow clean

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

grt: cts
	$(STAGE) grt

route: grt
	$(STAGE) route

eco: route
	$(STAGE) eco

final: eco
	$(STAGE) final

# HAND-OFF VIEWS
VIEWS = $(BUILD)/views
VIEW_FILES = kerria_prc.gds kerria_prc.v kerria_prc.spef kerria_prc.lef kerria_prc_slow.lib kerria_prc_fast.lib \
	kerria_prc_slow_early.lib kerria_prc_fast_early.lib kerria_prc_func.sdc kerria_prc_shift.sdc kerria_prc_scan_chains.txt
views: final
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) flow/views.sh
	status=0; for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "views: $(VIEWS)/$$view is missing or empty"; status=1; }; \
	done; exit $$status

# Each view read back by the tool that loads it: OpenROAD for the abstract, timing models,
# netlist, parasitics and constraints, KLayout for the GDS.
views-read: views
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) scripts/check_views read

# Arcs of each corner's timing model against the block's own timing at that corner.
views-timing: views
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) scripts/check_views timing

# CHECKS
early: place
	signoff run signoff/kerria_prc.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	BUILD=$(BUILD) scripts/check_floorplan

# The layout scripts measure what signoff does not: the clock tree, cell mix, clock gating,
# requirement 9, and the scan chains with a flush of the final netlist.
LAYOUT_CHECKS = check_clock_tree check_cells check_clock_gating check_fanout
check-layout: final
	status=0; for check in $(LAYOUT_CHECKS); do BUILD=$(BUILD) scripts/$$check || status=1; done; exit $$status

check-scan: final
	status=0; BUILD=$(BUILD) scripts/check_scan_chains || status=1; BUILD=$(BUILD) scripts/scan_flush || status=1; exit $$status

check-reset:
	scripts/check_reset_x

# Sign-off: the signoff command on the final database, then every project script. Each one
# runs, whatever the others gave, and any failure fails the target.
signoff: final
	status=0; \
	signoff run signoff/kerria_prc.toml || status=1; \
	$(MAKE) -k check-floorplan check-layout check-scan check-reset || status=1; \
	exit $$status

# Landing checks: lock, design, bench, mutants and coverage, and beside them the flow through
# placement with its constraints, taps and floorplan targets. Each half runs to its end, and
# either one failing fails the target.
ci:
	$(MAKE) -k -j2 ci-bench ci-flow

ci-bench:
	signoff run signoff/kerria_prc.toml --only lock,design,bench,mutants,coverage -j 10 --out $(BUILD)/../signoff-ci

ci-flow:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
