# Physical design of rss with OpenROAD-flow-scripts, included by the top
# Makefile. Each stage keeps its database under FLOW_BUILD/results and is
# made again when its own scripts or the stage before it change.

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_CPUS ?= 0-7
RTL_FILES ?= $(wildcard rtl/*.sv)

FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_FUNC_SDC ?= flow/rss_func.sdc
FLOW_SDC := $(FLOW_FUNC_SDC) flow/rss_environment.sdc

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_CORES) \
	RSS_RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The first session that reads the SDC fails the stage on a name that
# matches nothing
sdc_matches = if grep -E "STA-[0-9]+\] ([a-z_ ]+ '[^']*' not found|no valid objects)" $(1); then rm -f $(2); false; fi

FLOW_OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_splash -exit -threads $(FLOW_CORES)

.PHONY: synth floorplan place place_gp cts grt route route_memory route_memory_selftest eco final check_floorplan check_resets check_resets_final flow_ci flow_target FORCE

# A stage is made again when the content of its inputs changes, not their
# dates: each stage depends on a stamp that holds its inputs' checksums and is
# rewritten only when they differ; a third argument adds settings to it
FLOW_STAMPS := $(FLOW_BUILD)/stamps

define content_stamp
$(FLOW_STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@(md5sum $(2)$(if $(3),; echo "$(3)")) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl flow/scan_rules.tcl
PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/scan_ports.tcl flow/port_buffers.tcl
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_leaf_split.tcl flow/clock_tree_ends.tcl flow/clock_tree_across.tcl flow/clock_schedule.tcl flow/clock_offsets.tcl flow/cts_shift.tcl flow/eco_procs.tcl flow/backend.mk
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_hold_shift.tcl flow/eco_hold.tcl flow/eco_hold_route.tcl flow/eco_slew.tcl flow/eco_report.tcl flow/eco_procs.tcl flow/vt_swap.tcl flow/backend.mk flow/pre_global_route.tcl
TOUCH_SCRIPTS := flow/eco_extract.tcl flow/eco_touch_shift.tcl flow/eco_touch.tcl flow/eco_report.tcl flow/eco_procs.tcl flow/vt_swap.tcl flow/backend.mk
FINAL_SCRIPTS := flow/pre_final_report.tcl flow/backend.mk

$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk flow/synth_keep.tcl))
$(eval $(call content_stamp,sdc,$(FLOW_SDC)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS) flow/layout.mk))
$(eval $(call content_stamp,place_gp,$(PLACE_SCRIPTS) flow/layout.mk))
$(eval $(call content_stamp,cts,$(CTS_SCRIPTS) $(FLOW_SDC) flow/rss_shift.sdc))
$(eval $(call content_stamp,branches,flow/clock_tree_branches.tcl flow/clock_tree_balance.tcl flow/clock_tree_ends.tcl flow/clock_schedule.tcl flow/clock_offsets.tcl flow/eco_procs.tcl $(FLOW_SDC)))
$(eval $(call content_stamp,route,flow/backend.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/vt_swap.tcl))
$(eval $(call content_stamp,eco,$(ECO_SCRIPTS) $(FLOW_SDC)))
$(eval $(call content_stamp,touch,$(TOUCH_SCRIPTS) $(FLOW_SDC) flow/rss_shift.sdc))
$(eval $(call content_stamp,final,$(FINAL_SCRIPTS)))

# Synthesis. The netlist depends on the RTL and the settings; the constraints
# are read again on their own when only they change.
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.md5
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc.md5
	cp $(FLOW_FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	$(call sdc_matches,$(FLOW_LOGS)/1_synth.log,$@)

# Floorplan: outline, pins, macros, scan flops, taps and power grid

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.md5
	$(ORFS) do-floorplan

# Global placement, scan stitching and the checks that CI runs on it

place_gp: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place_gp.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Timing repair and detailed placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	RSS_ODB=$< RSS_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_OPENROAD) signoff/check_floorplan.tcl

# Reset structure on the synthesized netlist and on the final database
check_resets: $(FLOW_RESULTS)/1_synth.odb
	RSS_ODB=$< $(FLOW_OPENROAD) signoff/check_resets.tcl

check_resets_final: $(FLOW_RESULTS)/6_final.odb
	RSS_ODB=$< $(FLOW_OPENROAD) signoff/check_resets.tcl

flow_ci: check_floorplan check_resets

# Clock tree, routing and final views
cts: $(FLOW_RESULTS)/4_cts.odb

# The tree stage and its shift-mode hold repair write 4_2_cts_shift.odb; the
# stock stage's own copy, 4_cts.odb, is then replaced by the result of the
# branch moves (flow/clock_tree_branches.tcl), which global route reads.
# The moves have a stamp of their own, so that a change to them does not
# build the tree again.
$(FLOW_RESULTS)/4_2_cts_shift.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.md5
	rm -f $@
	$(ORFS) do-cts
	$(call sdc_matches,$(FLOW_LOGS)/4_1_cts.log,$(FLOW_RESULTS)/4_cts.odb)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_shift.tcl) RUN_LOG_NAME_STEM=4_2_cts_shift
	test -f $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_2_cts_shift.odb $(FLOW_STAMPS)/branches.md5
	rm -f $(FLOW_RESULTS)/4_3_cts_branches.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_tree_branches.tcl) RUN_LOG_NAME_STEM=4_3_cts_branches RSS_BRANCH_STAGE=1
	test -f $(FLOW_RESULTS)/4_3_cts_branches.odb
	cp $(FLOW_RESULTS)/4_3_cts_branches.odb $@

# Global route and detailed route are saved apart, so that a stopped run
# starts again at detailed routing
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.md5
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

# Detailed routing runs at a fixed thread count, so that it repeats
# exactly. Its memory does not follow the count: on full-e26a2ca's global
# route it held 13.6 GB at 8 threads and 14.3 GB at 12 after a tenth of
# the first pass, 26.2 and 26.9 GB after a fifth, and the same with glibc's
# arena count or mmap threshold set; the whole stage peaked at 49 GB.
ROUTE_CORES = 12

# Its resident memory peaked at 46.7 GiB (48,959,816 KB, runs/drt-memory.rst)
# on machines of 47.2 GiB with a 24 GiB swap file, so the part that was
# swapped out is not in that figure. It starts only where memory and swap
# together hold 64 GiB, rather than being killed by the kernel an hour in.
# Where they hold less, flow/route_memory.sh adds a swap file of the
# shortfall at ROUTE_SWAP_FILE (root only); with ROUTE_SWAP_FILE empty it
# stops the run instead.
ROUTE_MEMORY_GB ?= 64
ROUTE_SWAP_FILE ?= $(abspath $(FLOW_BUILD))/route.swap

route_memory:
	@flow/route_memory.sh $(ROUTE_MEMORY_GB) "$(ROUTE_SWAP_FILE)"

# The check is seen to fail: on a need no machine has with no swap file to
# add, on a need that is not a number, and on a meminfo without its swap
# line; and to pass on 1 GiB. It adds no swap file.
route_memory_selftest:
	@if flow/route_memory.sh 1048576 "" > /dev/null 2>&1; then echo "route_memory self-test: 1,048,576 GiB passed"; exit 1; fi
	@if flow/route_memory.sh x "" > /dev/null 2>&1; then echo "route_memory self-test: a need of x passed"; exit 1; fi
	@grep -v '^SwapTotal:' /proc/meminfo > $(TMPDIR)/route_memory_selftest.meminfo
	@if ROUTE_MEMINFO=$(TMPDIR)/route_memory_selftest.meminfo flow/route_memory.sh 1 "" > /dev/null 2>&1; then \
		echo "route_memory self-test: a meminfo without SwapTotal passed"; exit 1; fi
	@rm -f $(TMPDIR)/route_memory_selftest.meminfo
	@flow/route_memory.sh 1 "" > /dev/null || { echo "route_memory self-test: 1 GiB was refused"; exit 1; }
	@echo "route_memory self-test: refuses 1,048,576 GiB with no swap file, a need of x and a meminfo without SwapTotal; passes 1 GiB"

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory route_memory
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ECOs on the routed database: setup and hold by threshold voltage alone
# (flow/eco_vt.tcl), then delay buffers, placed and routed, for the hold
# misses left in either mode (flow/eco_hold_shift.tcl, flow/eco_hold.tcl),
# then, on the new wires, a touch-up of hold by threshold voltage alone
# (flow/eco_touch_shift.tcl, flow/eco_touch.tcl). They write the database
# that the final report reads in place of the stock copy, and the slack
# after them at SS, TT and FF in both modes (flow/eco_report.tcl). The
# flow's run target pipes into tee, so success is the result file. The
# hold ECO's detailed route (flow/eco_hold_route.tcl) runs at the same
# fixed thread count as the stage before. ECO_REROUTE lists its attempts: 'touched' routes again only
# the nets that the ECO touched, 'all' destroys every signal and clock
# net's wires and routes them from their guides (flow/eco_hold.tcl); a
# later attempt runs only after the router stopped with DRT-1231. The
# default is 'all' alone: over four runs the 'touched' attempt stopped with
# DRT-1231 three times, the last after 72 minutes, so it cost more on
# average than the whole-chip reroute (100 to 150 minutes) that it was
# meant to save. ECO_REROUTE="touched all" restores the try. Since the reroute
# gives every net new wires, endpoints that the ECO did not touch can lose
# hold slack, which the touch-up then mends where functional setup allows.
# The touch-up has a stamp of its own, so that a change to it does not
# route the block again.
eco: $(FLOW_RESULTS)/6_1_fill.odb

ECO_REROUTE ?= all

ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/$(1).tcl) RUN_LOG_NAME_STEM=$(2)
# Hold target of the ECO and of the touch-up in ps. On full-e26a2ca's
# routed database the flow's extraction read hold 6.3 ps (functional, FF)
# and 4.8 ps (shift) better than the sign-off command did on the same
# endpoint.
ECO_HOLD_TARGET ?= 10

# Each step writes a result of its own, so that a run stopped in a later
# step starts again there: the extraction, the Vt ECO, the shift-mode hold
# misses, the hold ECO up to its global route (6_1_hold_guides.odb) and
# its detailed route (6_1_hold.odb), which alone needs the route memory.
$(FLOW_RESULTS)/6_1_eco.spef: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.md5
	rm -f $@
	$(call ECO_RUN,eco_extract,6_0_eco_extract)
	test -f $@

$(FLOW_RESULTS)/6_1_vt.odb: $(FLOW_RESULTS)/6_1_eco.spef
	rm -f $@
	$(call ECO_RUN,eco_vt,6_0_eco_vt)
	test -f $@

$(FLOW_RESULTS)/6_1_hold_shift.txt: $(FLOW_RESULTS)/6_1_vt.odb
	rm -f $@
	$(call ECO_RUN,eco_hold_shift,6_0_eco_hold_shift) RSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)
	test -f $@

$(FLOW_RESULTS)/6_1_hold_guides.odb: $(FLOW_RESULTS)/6_1_hold_shift.txt
	rm -f $@ $(FLOW_RESULTS)/6_1_hold_access.txt
	$(call ECO_RUN,eco_hold,6_0_eco_hold) RSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) RSS_ECO_REROUTE=$(firstword $(ECO_REROUTE))
	test -f $@

# After a DRT-1231 stop, the ECO runs again with the next entry of
# ECO_REROUTE and the stopped pins' nets, then its detailed route
$(FLOW_RESULTS)/6_1_hold.odb: $(FLOW_RESULTS)/6_1_hold_guides.odb
	$(MAKE) --no-print-directory route_memory
	rm -f $@
	first=1; for reroute in $(ECO_REROUTE); do \
		if [ $$first = 0 ]; then \
			rm -f $<; \
			$(call ECO_RUN,eco_hold,6_0_eco_hold) RSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) RSS_ECO_REROUTE=$$reroute; \
			test -f $< || exit 1; \
		fi; \
		first=0; \
		$(call ECO_RUN,eco_hold_route,6_0_eco_hold_route) NUM_CORES=$(ROUTE_CORES); \
		test -f $@ && break; \
		grep -q "DRT-1231" $(FLOW_LOGS)/6_0_eco_hold_route.log || exit 1; \
		cp $(FLOW_LOGS)/6_0_eco_hold_route.log $(FLOW_LOGS)/6_0_eco_hold_route_$$reroute.log; \
	done
	test -f $@

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_1_hold.odb $(FLOW_STAMPS)/touch.md5
	rm -f $@ $(FLOW_RESULTS)/6_1_after.spef $(FLOW_RESULTS)/6_1_touch_shift.txt
	$(call ECO_RUN,eco_extract,6_0_eco_extract_after) RSS_ECO_ODB=6_1_hold.odb RSS_ECO_SPEF=6_1_after.spef
	test -f $(FLOW_RESULTS)/6_1_after.spef
	$(call ECO_RUN,eco_touch_shift,6_0_eco_touch_shift) RSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) CORNERS="slow typical fast"
	test -f $(FLOW_RESULTS)/6_1_touch_shift.txt
	$(call ECO_RUN,eco_touch,6_0_eco_touch) RSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) CORNERS="slow typical fast"
	test -f $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(call ECO_RUN,eco_report,6_0_eco_report_func) RSS_ECO_MODE=func CORNERS="slow typical fast" \
		&& $(call ECO_RUN,eco_report,6_0_eco_report_shift) RSS_ECO_MODE=shift CORNERS="slow typical fast" \
		|| { rm -f $@; false; }
	awk -f flow/eco_slack.awk $(addprefix $(FLOW_LOGS)/6_0_eco_,vt.log hold.log touch.log report_func.log \
		hold_shift.log touch_shift.log report_shift.log) > $(FLOW_BUILD)/reports/eco_slack.rpt

final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_STAMPS)/final.md5
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Any other target of the underlying flow, such as FLOW_TARGET=gui_3_place
# or FLOW_TARGET="run RUN_SCRIPT=script.tcl"
flow_target:
	$(ORFS) $(FLOW_TARGET)
