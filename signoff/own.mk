# Own clock check (signoff/check_clocks.tcl), included by the top Makefile
# after flow/flow.mk. It measures RSS_ODB (build/flow/results/6_final.odb
# by default) with the libraries of both corners.

OWN_BUILD ?= build/owncheck
OWN_SELFTEST := $(OWN_BUILD)/selftest
OWN_SELFTEST_ODB ?= $(FLOW_RESULTS)/4_cts.odb

# One run of the check through the flow's "run" target: $(1) names the log,
# $(2) sets its environment
own_check = env $(2) $(MAKE) --no-print-directory flow_target FLOW_BUILD=$(OWN_BUILD) \
	FLOW_TARGET="run RUN_SCRIPT=signoff/check_clocks.tcl RUN_LOG_NAME_STEM=$(1)"

own_clocks:
	$(call own_check,check_clocks,-u RSS_SLEW_SESSION_SDC -u RSS_SELFTEST_LIMITS)

# Self-test: every check is seen to fail on a bad input. Each run must end
# with a non-zero status and print the lines named after it.
own_log = $(OWN_BUILD)/logs/$(1).log
own_expect = for line in $(2); do grep -q "^CHECK $$line" $(call own_log,$(1)) \
	|| { echo "self-test $(1): no line 'CHECK $$line'"; exit 1; }; done; \
	! grep -q "OWN CLOCKS PASS" $(call own_log,$(1))
own_refused = if $(call own_check,$(1),$(2)) > /dev/null 2>&1; then \
	echo "self-test $(1): the check passed"; exit 1; fi

# The check's environment, cleared of any caller's settings
own_env = -u RSS_SDC -u RSS_SHIFT_SDC -u RSS_OFFSET_TABLE -u RSS_SPEF_SLOW -u RSS_SPEF_FAST \
	-u RSS_SELFTEST_LIMITS -u RSS_SLEW_SESSION_SDC RSS_ODB=$(abspath $(OWN_SELFTEST_ODB))

# A copy of the database in which the first SRAM's clock buffer is fed
# straight from the core_clk mux, off the register tree
define own_detach_tcl
read_db $$::env(RSS_ODB)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} {
    break
  }
}
foreach pin [[[$$inst findITerm clk] getNet] getITerms] {
  if {[$$pin isOutputSignal]} {
    set buffer [[$$pin getInst] findITerm A]
  }
}
set root [[[$$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
$$buffer disconnect
$$buffer connect $$root
puts "[$$inst getName] clock buffer moved to [$$root getName]"
write_db $$::env(RSS_SCRATCH_ODB)
endef

own_selftest: export OWN_DETACH_TCL = $(own_detach_tcl)
own_selftest:
	rm -rf $(OWN_SELFTEST)
	mkdir -p $(OWN_SELFTEST)

# Offsets 50 ps off the table, and limits no design meets
	awk '/^ +- [0-9.]+$$/ {sub(/[0-9.]+$$/, $$2 + 50)} 1' doc/clock_offsets.rst > $(OWN_SELFTEST)/offsets_shifted.rst
	$(call own_refused,selftest_limits,$(own_env) RSS_OFFSET_TABLE=$(abspath $(OWN_SELFTEST))/offsets_shifted.rst \
		RSS_SELFTEST_LIMITS="skew -1 insertion -1 cfg_balance -1 hold_area 0 slvt -1")
	$(call own_expect,selftest_limits,"clock_tree FAIL" "clock_offsets FAIL .*against .* in the table" "cfg_balance FAIL" "hold_buffers FAIL" "slvt FAIL" "clock_slew PASS")

# An SRAM clock off the register tree, a missing table, and clock-path
# slew limits of 1 ps in both modes
	printf '%s\n' "$$OWN_DETACH_TCL" > $(OWN_SELFTEST)/detach.tcl
	RSS_ODB=$(OWN_SELFTEST_ODB) RSS_SCRATCH_ODB=$(OWN_SELFTEST)/detached.odb $(FLOW_OPENROAD) $(OWN_SELFTEST)/detach.tcl
	cp $(basename $(OWN_SELFTEST_ODB)).sdc $(OWN_SELFTEST)/detached.sdc
	echo "set_max_transition -clock_path 1 [get_clocks core_clk]" >> $(OWN_SELFTEST)/detached.sdc
	cp flow/rss_shift.sdc $(OWN_SELFTEST)/shift.sdc
	echo "set_max_transition -clock_path 1 [get_clocks scan_clk]" >> $(OWN_SELFTEST)/shift.sdc
	$(call own_refused,selftest_detached,$(own_env) RSS_ODB=$(abspath $(OWN_SELFTEST))/detached.odb \
		RSS_SDC=$(abspath $(OWN_SELFTEST))/detached.sdc RSS_SHIFT_SDC=$(abspath $(OWN_SELFTEST))/shift.sdc \
		RSS_OFFSET_TABLE=$(abspath $(OWN_SELFTEST))/absent.rst)
	$(call own_expect,selftest_detached,"clock_offsets FAIL .*is missing.*not on the register tree" "clock_slew FAIL .*functional.*shift" "hold_buffers PASS" "slvt PASS")

# A table row that does not parse, and noc_clk stopped at its port
	sed -E '0,/^( +- [0-9.]+)$$/s//\1 ps/' doc/clock_offsets.rst > $(OWN_SELFTEST)/offsets_unparsed.rst
	cp $(basename $(OWN_SELFTEST_ODB)).sdc $(OWN_SELFTEST)/stopped.sdc
	echo "set_case_analysis 0 [get_ports noc_clk]" >> $(OWN_SELFTEST)/stopped.sdc
	$(call own_refused,selftest_unparsed,$(own_env) RSS_OFFSET_TABLE=$(abspath $(OWN_SELFTEST))/offsets_unparsed.rst \
		RSS_SDC=$(abspath $(OWN_SELFTEST))/stopped.sdc)
	$(call own_expect,selftest_unparsed,"clock_offsets FAIL .*not understood" "clock_tree FAIL .*noc_clk reaches no register")

# A missing database, and constraints that stop in a Tcl error
	$(call own_refused,selftest_missing,$(own_env) RSS_ODB=$(abspath $(OWN_SELFTEST))/absent.odb)
	$(call own_expect,selftest_missing,"run FAIL .*missing input")
	echo "set_clock_latency" > $(OWN_SELFTEST)/error.sdc
	$(call own_refused,selftest_error,$(own_env) RSS_SDC=$(abspath $(OWN_SELFTEST))/error.sdc)
	$(call own_expect,selftest_error,"run FAIL Tcl error")
	@echo "own_selftest: every check failed on its bad input"

.PHONY: own_clocks own_selftest
