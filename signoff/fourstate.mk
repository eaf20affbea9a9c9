# Four-state reset check in Icarus (no control output unknown after reset)

FOURSTATE_BUILD ?= build/fourstate

fourstate:
	signoff/fourstate/fourstate.sh . $(FOURSTATE_BUILD)/design

# Seen to fail on a copy of the RTL with one reset removed, and on a missing file
fourstate_selftest:
	signoff/fourstate/selftest.sh $(FOURSTATE_BUILD)/selftest

.PHONY: fourstate fourstate_selftest
