# metal-only ECO on a grade's routed base, and the digest of that base
ECO ?= $(GRADE)_trial
ECO_LIST ?= eco/$(ECO).eco
ECO_START ?= $(FLOW_BUILD)/final/jtx.def
ECO_DIR ?= $(FLOW_BUILD)/eco/$(ECO)
ECO_WORK_HOME ?= $(ORFS_HOME)
ECO_VARIANT = eco_$(ECO)
ECO_RESULTS = $(ECO_WORK_HOME)/results/asap7/jtx/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK_HOME)/logs/asap7/jtx/$(ECO_VARIANT)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_LEFS = $(TECH_LEF) $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: eco eco-stage eco-trial eco-selftest base-digest base-check base-check-selftest

# the stage: patch, route the touched nets alone, splice, compare, check,
# netlist, GDS and timing
eco-stage:
	@test -s $(ECO_START) || { echo "FAIL eco: no base layout $(ECO_START)"; exit 1; }
	@test -s $(ECO_LIST) || { echo "FAIL eco: no change list $(ECO_LIST)"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	python3 scripts/eco.py patch $(ECO_START) $(ECO_LIST) $(ECO_DIR)/patched.def $(ECO_DIR)/touched.txt \
	  $(ECO_DIR)/vias.txt --lef $(ECO_LEFS) > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; exit 1; }
	@tail -1 $(ECO_DIR)/patch.log

	ECO_PATCHED_DEF=$(ECO_DIR)/patched.def ECO_TOUCHED=$(ECO_DIR)/touched.txt ECO_VIAS=$(ECO_DIR)/vias.txt \
	ECO_ROUTED_DEF=$(ECO_DIR)/routed.def ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt \
	MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(call run-layout-script,$(FLOW_DIR)/eco_route.tcl,$(ECO_DIR)/route.log)
	@grep -E '^(pin vias|held|touched|new pin vias|PASS|FAIL)' $(ECO_DIR)/route.log

	python3 scripts/eco.py splice $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/touched.txt \
	  $(ECO_DIR)/jtx.def --lef $(TECH_LEF)
	python3 scripts/eco.py compare $(ECO_START) $(ECO_DIR)/jtx.def $(ECO_LIST) --lef $(ECO_LEFS) \
	  > $(ECO_DIR)/compare.log; status=$$?; cat $(ECO_DIR)/compare.log; exit $$status

	ECO_DEF=$(ECO_DIR)/jtx.def ECO_DRC_REPORT=$(ECO_DIR)/drc.rpt ECO_NETLIST=$(ECO_DIR)/jtx.v ECO_EQUIV_NETLIST=$(ECO_DIR)/jtx_equiv.v \
	ECO_WIRING_TCL=$(TOOLS_DIR)/eco_wiring.tcl PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(call run-layout-script,$(FLOW_DIR)/eco_check.tcl,$(ECO_DIR)/check.log)
	@grep -E '^(PASS|FAIL)' $(ECO_DIR)/check.log

	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_DIR)/jtx.def $(ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_WORK_HOME)) FLOW_VARIANT=$(ECO_VARIANT) do-gds \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/jtx.gds
	klayout -zz -r scripts/eco_gds.py -rd start=$(dir $(ECO_START))jtx.gds -rd result=$(ECO_DIR)/jtx.gds

	@for corner in slow fast; do \
	  for layout in start eco; do \
	    def=$(ECO_DIR)/jtx.def; [ $$layout = start ] && def=$(ECO_START); \
	    ECO_DEF=$$def ECO_CORNER=$$corner ECO_TOUCHED=$(ECO_DIR)/touched.txt SDC_FILE=$(SDC_FILE) \
	    ECO_SPEF=$(ECO_DIR)/timing_$${layout}_$$corner.spef \
	    SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(call run-layout-script,$(FLOW_DIR)/eco_timing.tcl,$(ECO_DIR)/timing_$${layout}_$$corner.log); \
	  done; \
	done
	python3 scripts/eco.py timing $(ECO_DIR)/timing_start_slow.log $(ECO_DIR)/timing_start_fast.log \
	  $(ECO_DIR)/timing_eco_slow.log $(ECO_DIR)/timing_eco_fast.log > $(ECO_DIR)/timing.rpt; \
	  status=$$?; cat $(ECO_DIR)/timing.rpt; exit $$status
	@grep '^rerouted nets' $(ECO_DIR)/compare.log

# a change list on the grade's base, once the base matches its digest
eco:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco-stage

# the trial of a grade from its own build: base, digest, stage and self-tests
eco-trial:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory base-check base-check-selftest
	$(MAKE) --no-print-directory eco-stage ECO=$(GRADE)_trial
	$(MAKE) --no-print-directory eco-selftest ECO=$(GRADE)_trial

# The comparison must fail on a result with an untouched net's wire or a
# cell moved, and the patch must refuse an edit that adds a cell or leaves
# an input on no net.
ECO_SELFTEST = $(ECO_DIR)/selftest
eco-selftest:
	@test -s $(ECO_DIR)/jtx.def || { echo "FAIL eco-selftest: no result in $(ECO_DIR)"; exit 1; }
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	python3 scripts/eco_fault.py move-wire $(ECO_DIR)/jtx.def $(ECO_SELFTEST)/wire.def $(ECO_DIR)/touched.txt
	! python3 scripts/eco.py compare $(ECO_START) $(ECO_SELFTEST)/wire.def $(ECO_LIST) --lef $(ECO_LEFS) \
	  > $(ECO_SELFTEST)/wire.log
	grep '^FAIL eco untouched nets' $(ECO_SELFTEST)/wire.log
	python3 scripts/eco_fault.py move-cell $(ECO_DIR)/jtx.def $(ECO_SELFTEST)/cell.def
	! python3 scripts/eco.py compare $(ECO_START) $(ECO_SELFTEST)/cell.def $(ECO_LIST) --lef $(ECO_LEFS) \
	  > $(ECO_SELFTEST)/cell.log
	grep '^FAIL eco cells' $(ECO_SELFTEST)/cell.log
	{ cat $(ECO_LIST); echo 'add spare_extra BUFx2_ASAP7_75t_L'; } > $(ECO_SELFTEST)/add.eco
	! python3 scripts/eco.py patch $(ECO_START) $(ECO_SELFTEST)/add.eco $(ECO_SELFTEST)/add.def \
	  $(ECO_SELFTEST)/add.txt $(ECO_SELFTEST)/add.vias --lef $(ECO_LEFS) > $(ECO_SELFTEST)/add.log
	grep '^FAIL eco patch: .*no cell may be added' $(ECO_SELFTEST)/add.log
	awk '$$1 == "connect" { print "disconnect " $$2; exit }' $(ECO_LIST) > $(ECO_SELFTEST)/float.eco
	! python3 scripts/eco.py patch $(ECO_START) $(ECO_SELFTEST)/float.eco $(ECO_SELFTEST)/float.def \
	  $(ECO_SELFTEST)/float.txt $(ECO_SELFTEST)/float.vias --lef $(ECO_LEFS) > $(ECO_SELFTEST)/float.log
	grep '^FAIL eco patch: .*would float' $(ECO_SELFTEST)/float.log
	@echo "PASS eco-selftest: the comparison fails on a moved wire and a moved cell, the patch refuses a new cell and a floating input"

# committed digest of each grade's routed base
BASE_DIGEST = flow/base/$(GRADE).digest
BASE_DEF = $(FLOW_BUILD)/final/jtx.def

base-digest: $(BASE_DEF)
	@mkdir -p $(dir $(BASE_DIGEST))
	{ echo "# generated by scripts/base_digest.py from the routed base of $(GRADE)"; \
	  python3 scripts/base_digest.py write $(BASE_DEF) $(TECH_LEF); } > $(BASE_DIGEST).new
	mv $(BASE_DIGEST).new $(BASE_DIGEST)

base-check: $(BASE_DEF)
	@python3 scripts/base_digest.py check $(BASE_DEF) $(TECH_LEF) $(BASE_DIGEST)

# the comparison must fail on a copy with one cell moved by a site and on
# one with a wire moved by a track, each in its own section
BASE_SELFTEST = $(FLOW_BUILD)/eco/base_selftest
base-check-selftest: $(BASE_DEF)
	rm -rf $(BASE_SELFTEST) && mkdir -p $(BASE_SELFTEST)
	python3 scripts/base_digest.py write $(BASE_DEF) $(TECH_LEF) -o $(BASE_SELFTEST)/base.digest
	python3 scripts/eco_fault.py move-cell $(BASE_DEF) $(BASE_SELFTEST)/cell.def
	! python3 scripts/base_digest.py check $(BASE_SELFTEST)/cell.def $(TECH_LEF) $(BASE_SELFTEST)/base.digest \
	  > $(BASE_SELFTEST)/cell.log
	grep '^FAIL' $(BASE_SELFTEST)/cell.log
	test "$$(grep -c '^FAIL' $(BASE_SELFTEST)/cell.log)" -eq 1 && grep -q '^FAIL base cells' $(BASE_SELFTEST)/cell.log
	python3 scripts/eco_fault.py move-wire $(BASE_DEF) $(BASE_SELFTEST)/wire.def
	! python3 scripts/base_digest.py check $(BASE_SELFTEST)/wire.def $(TECH_LEF) $(BASE_SELFTEST)/base.digest \
	  > $(BASE_SELFTEST)/wire.log
	grep '^FAIL' $(BASE_SELFTEST)/wire.log
	test "$$(grep -c '^FAIL' $(BASE_SELFTEST)/wire.log)" -eq 1 && grep -q '^FAIL base nets' $(BASE_SELFTEST)/wire.log
	@echo "PASS base-check-selftest: the digest fails on a moved cell and on a moved wire, each in its own section"

# The stage must fail when a register on a rerouted clock net ends below the
# start's worst hold: the result's fast-corner log with one such register
# lowered to 0 ps, for a list that touches a clock net.
.PHONY: eco-sinks-selftest
eco-sinks-selftest:
	@grep -q '^timing fast sink ' $(ECO_DIR)/timing_eco_fast.log \
	  || { echo "FAIL eco-sinks-selftest: $(ECO) touches no clock net in $(ECO_DIR)"; exit 1; }
	rm -rf $(ECO_SELFTEST)/sinks && mkdir -p $(ECO_SELFTEST)/sinks
	awk '!done && /^timing fast sink / { sub(/hold [^ ]+ ps/, "hold 0.0 ps"); done = 1 } { print }' \
	  $(ECO_DIR)/timing_eco_fast.log > $(ECO_SELFTEST)/sinks/timing_eco_fast.log
	! python3 scripts/eco.py timing $(ECO_DIR)/timing_start_slow.log $(ECO_DIR)/timing_start_fast.log \
	  $(ECO_DIR)/timing_eco_slow.log $(ECO_SELFTEST)/sinks/timing_eco_fast.log > $(ECO_SELFTEST)/sinks/timing.rpt
	grep '^FAIL eco clock sinks' $(ECO_SELFTEST)/sinks/timing.rpt
	@echo "PASS eco-sinks-selftest: the stage fails on a clock sink below the start's worst hold"
