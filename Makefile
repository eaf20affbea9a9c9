# Damghan-RSS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

help:
	@echo "make ci          tests that CI runs (bench, mutants, flow through placement, early sign-off, floorplan checks)"
	@echo "make bench       signoff lock, design and bench checks"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make signoff     clean build to GDS, then the sign-off command and own checks"

bench:
	signoff run signoff/rss.toml --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run signoff/rss.toml --only lock,design,bench,mutants,coverage --out build/signoff_function

# Sign-off: the flow to GDS, then the whole sign-off command (both modes,
# both corners, its figures added to runs/signoff.csv) and the project's own
# checks side by side; the own checks' summary is printed once both have
# ended. A failure of either fails the target.
SIGNOFF_JOBS ?= 4

OWN_CHECKS ?= check_floorplan check_resets_final fourstate fourstate_selftest scan scan_selftest own_clocks own_selftest

signoff: final views
	mkdir -p build/own
	status=0; \
	signoff/own_checks.sh $(OWN_CHECKS) > build/own/summary.log 2>&1 & own=$$!; \
	signoff run signoff/rss.toml --out build/signoff/rss -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$own || status=1; \
	cat build/own/summary.log; \
	exit $$status

# CI: the function checks run beside the flow through global placement, at
# a lower priority since they end first, and the early sign-off runs beside
# the floorplan check on the placed database. The flow builds under build/ci,
# apart from the one that make signoff uses. Its global placement leaves out
# the timing and routability passes, because CI judges neither timing nor
# congestion there. Synthesis and the floorplan stay as they are, because
# the floorplan check measures them. The flow's own make runs one step at a
# time (-j1).
CI_FLOW = FLOW_BUILD=build/ci/flow GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	$(MAKE) -j 3 --output-sync=target ci_function ci_early ci_floorplan route_memory_selftest

ci_function:
	nice -n 10 signoff run signoff/rss.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j $(SIGNOFF_JOBS)

ci_place:
	$(MAKE) -j1 place_gp $(CI_FLOW)

ci_early: ci_place
	signoff run signoff/rss.toml --early build/ci/flow/results/3_3_place_gp.odb --out build/ci/early -j $(SIGNOFF_JOBS)

ci_floorplan: ci_place
	$(MAKE) -j1 check_floorplan check_resets $(CI_FLOW)

-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include signoff/fourstate.mk
-include signoff/scan.mk
-include signoff/own.mk

.PHONY: help bench mutants ci ci_function ci_place ci_early ci_floorplan signoff
