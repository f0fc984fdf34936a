# Metal revision 1: the release 1.3 sources stay as released, so that make
# rebuilds the base; revision 1's changes are patches in eco/rev1/, applied
# in name order to a copy in the build folder.
REV1_BUILD := build/rev1
REV1_SRC := $(REV1_BUILD)/src
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED := rtl model tb tests cells design.json designs

.PHONY: rev1-source
$(REV1_BUILD)/source.hash: FORCE
	$(call content-hash,$(REV1_PATCHES) $(shell find $(REV1_COPIED) -type f | sort),)

$(REV1_SRC)/applied: $(REV1_BUILD)/source.hash
	rm -rf $(REV1_SRC) && mkdir -p $(REV1_SRC)
	cp -r $(REV1_COPIED) $(REV1_SRC)/
	@for patch in $(REV1_PATCHES); do \
	  patch -d $(REV1_SRC) -p1 --batch --forward --no-backup-if-mismatch -r - < $$patch > $(REV1_BUILD)/patch.log 2>&1 \
	    || { cat $(REV1_BUILD)/patch.log; echo "FAIL rev1-source: $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	touch $@

rev1-source: $(REV1_SRC)/applied

# synthesis of the patched RTL, the reference netlist of revision 1's
# sign-off (files.synth); the layout stays the base's
REV1_SYNTH_DIR := $(FLOW_BUILD)/rev1/synth
REV1_RTL = $(sort $(wildcard $(REV1_SRC)/rtl/*.v))

$(FLOW_BUILD)/rev1/synth.hash: $(REV1_SRC)/applied FORCE
	$(call content-hash,$(REV1_RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(FLOW_SETTINGS))

$(REV1_SYNTH_DIR)/jtx.v: RTL_FILES = $(REV1_RTL)
$(REV1_SYNTH_DIR)/jtx.v: $(FLOW_BUILD)/rev1/synth.hash
	$(call run-synthesis,$(REV1_SYNTH_DIR))

.PHONY: rev1 rev1-synth rev1-equiv
rev1-synth: $(REV1_SYNTH_DIR)/jtx.v

# the grade's revision-1 layout proved equal to the patched RTL
REV1_ECO := $(GRADE)_rev1
REV1_LAYOUT := $(FLOW_BUILD)/eco/$(REV1_ECO)
REV1_EQUIV := $(FLOW_BUILD)/rev1/equiv

# The used spare flop holds the complement of seen_start, so the job sees it
# under the register's synthesized name between two inverters.
REV1_REGISTER := u_input.seen_start
$(REV1_EQUIV)/final.pass: RTL_FILES = $(REV1_RTL)
$(REV1_EQUIV)/final.pass: $(REV1_LAYOUT)/jtx_equiv.v $(REV1_SYNTH_DIR)/jtx.v $(EQUIV_FILES) scripts/equiv_spare.py
	mkdir -p $(REV1_EQUIV)
	python3 scripts/equiv_spare.py $(REV1_LAYOUT)/jtx_equiv.v $(REV1_EQUIV)/jtx_equiv.v eco/$(REV1_ECO).eco \
	  $(REV1_SYNTH_DIR)/jtx.v $(REV1_REGISTER)
	$(call run-equivalence,$(REV1_EQUIV)/final,$(REV1_EQUIV)/jtx_equiv.v,$(REV1_SYNTH_DIR))
	touch $@

rev1-equiv: $(REV1_EQUIV)/final.pass

include flow/rev1_bench.mk
include flow/rev1_checks.mk

# DRC windows of the grade's revision-1 layout that sign-off's draws have
# checked, and whether every window with wiring of a touched net is among
# them (DRC_RUNS: the run folders, named on the command line)
.PHONY: rev1-drc-coverage
rev1-drc-coverage:
	python3 scripts/drc_windows.py $(REV1_LAYOUT)/jtx.def $(DRC_RUNS) --nets $(REV1_LAYOUT)/touched.txt

# the grade's revision-1 layout from a clean build: the base and its digest,
# the change list through the stage and its self-tests, the patched sources
# and their synthesis (the layout's equivalence with them is an own check)
rev1:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory base-check base-check-selftest
	$(MAKE) --no-print-directory eco-stage ECO=$(REV1_ECO)
	$(MAKE) --no-print-directory eco-selftest eco-sinks-selftest ECO=$(REV1_ECO)
	$(MAKE) --no-print-directory rev1-source
	$(MAKE) --no-print-directory rev1-synth

# short excerpt of the stage's reports for runs/excerpts
.PHONY: rev1-eco-excerpt
rev1-eco-excerpt:
	{ echo "# written by make rev1-eco-excerpt GRADE=$(GRADE) from $(REV1_LAYOUT): compare.log, route.log, timing.rpt"; \
	  grep -E '^(PASS|FAIL) eco (cells|untouched|special)|^eco compare|^rerouted' $(REV1_LAYOUT)/compare.log; \
	  grep -E '^(pin vias|new pin vias|PASS|FAIL)' $(REV1_LAYOUT)/route.log; \
	  grep -E '^(PASS|FAIL)' $(REV1_LAYOUT)/check.log; \
	  grep -v ' none *none' $(REV1_LAYOUT)/timing.rpt; } > runs/excerpts/eco-$(REV1_ECO).txt
include flow/rev1_handoff.mk
