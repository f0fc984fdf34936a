# hand-off package and views of the grade's revision-1 layout
# The ECO stage leaves a DEF and a GDS in its flow variant, without a
# database or parasitics, so both are made here from that DEF, the way the
# final stage makes the base's. The base's own targets then run with the
# build and results folders moved to revision 1, and nothing of the base's
# package is written.
REV1_HANDOFF_BUILD := $(FLOW_BUILD)/rev1
REV1_RESULTS := $(ORFS_HOME)/results/asap7/jtx/eco_$(REV1_ECO)
REV1_DATABASE := $(addprefix $(REV1_RESULTS)/6_final.,odb spef v)
REV1_FINAL := $(REV1_HANDOFF_BUILD)/final
REV1_AS_BASE = $(MAKE) --no-print-directory FLOW_BUILD=$(REV1_HANDOFF_BUILD) FLOW_RESULTS=$(REV1_RESULTS)

.PHONY: rev1-database rev1-handoff rev1-handoff-selftest rev1-views rev1-views-compare rev1-views-compare-selftest
.PHONY: rev1-lef-check rev1-lef-check-selftest rev1-extraction-check rev1-extraction-check-selftest

# database and parasitics of the revision-1 DEF
$(REV1_HANDOFF_BUILD)/database.hash: FORCE
	$(call content-hash,$(REV1_LAYOUT)/jtx.def $(REV1_LAYOUT)/jtx.gds $(REV1_LAYOUT)/jtx.v $(REV1_RESULTS)/6_final.def \
	  $(FLOW_DIR)/rev1_database.tcl $(FLOW_DIR)/final_pre.tcl,$(FLOW_SETTINGS))

$(REV1_DATABASE) &: $(REV1_HANDOFF_BUILD)/database.hash
	@for file in $(REV1_LAYOUT)/jtx.def $(REV1_LAYOUT)/jtx.gds $(REV1_LAYOUT)/jtx.v $(REV1_RESULTS)/6_final.def; do \
	  test -s $$file || { echo "FAIL rev1-database: $$file is missing (make eco-stage ECO=$(REV1_ECO))"; exit 1; }; \
	done
	rm -f $(REV1_DATABASE)
	LAYOUT_DEF=$(REV1_RESULTS)/6_final.def DB_FILE=$(REV1_RESULTS)/6_final.odb SPEF_FILE=$(REV1_RESULTS)/6_final.spef \
	  FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(call run-layout-script,$(FLOW_DIR)/rev1_database.tcl,$(REV1_HANDOFF_BUILD)/database.log)
	cp $(REV1_LAYOUT)/jtx.v $(REV1_RESULTS)/6_final.v
	rm -rf $(REV1_FINAL) && mkdir -p $(REV1_FINAL)
	cp $(REV1_LAYOUT)/jtx.def $(REV1_LAYOUT)/jtx.gds $(REV1_LAYOUT)/jtx.v $(REV1_FINAL)/

rev1-database: $(REV1_DATABASE)

# package, read-back and views
rev1-handoff: $(REV1_DATABASE)
	@$(REV1_AS_BASE) handoff

rev1-handoff-selftest: $(REV1_DATABASE)
	@$(REV1_AS_BASE) handoff-selftest

rev1-views: $(REV1_DATABASE)
	@$(REV1_AS_BASE) views

rev1-views-compare: $(REV1_DATABASE)
	@$(REV1_AS_BASE) views-compare

rev1-views-compare-selftest: $(REV1_DATABASE)
	@$(REV1_AS_BASE) views-compare-selftest

# The revision changes no pin and no layer that the abstract bloats, so its
# LEF must be release 1.3's. Comment lines are set aside, since the writer
# puts its own name and version there, and so is the order of the pins: a
# database read from the DEF lists VDD and VSS first, the router's own lists
# them last.
REV1_LEF := $(REV1_HANDOFF_BUILD)/views/jtx.lef
BASE_LEF := $(FLOW_BUILD)/views/jtx.lef
REV1_LEF_SELFTEST := $(REV1_HANDOFF_BUILD)/lef_selftest

rev1-lef-check:
	@test -s $(BASE_LEF) || { echo "FAIL rev1-lef-check: $(BASE_LEF) is missing (make views)"; exit 1; }
	@test -s $(REV1_LEF) || { echo "FAIL rev1-lef-check: $(REV1_LEF) is missing (make rev1-views)"; exit 1; }
	@python3 scripts/compare_lef.py $(REV1_LEF) $(BASE_LEF)

# The check must fail on a copy of the revision-1 LEF with lyr_valid moved
# north by 0.144 um, on its pins and text alone.
rev1-lef-check-selftest:
	@test -s $(REV1_LEF) || { echo "FAIL rev1-lef-check-selftest: $(REV1_LEF) is missing (make rev1-views)"; exit 1; }
	@rm -rf $(REV1_LEF_SELFTEST) && mkdir -p $(REV1_LEF_SELFTEST)
	@python3 scripts/move_lef_pin.py $(REV1_LEF) $(REV1_LEF_SELFTEST)/jtx.lef lyr_valid 0.144
	@python3 scripts/compare_lef.py $(REV1_LEF_SELFTEST)/jtx.lef $(BASE_LEF) > $(REV1_LEF_SELFTEST)/check.log; \
	  status=$$?; grep '^FAIL' $(REV1_LEF_SELFTEST)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL lef pins: lyr_valid shapes differ' $(REV1_LEF_SELFTEST)/check.log \
	    && [ "$$(grep -c '^FAIL' $(REV1_LEF_SELFTEST)/check.log)" -eq 2 ]; then \
	    echo "PASS rev1-lef-check-selftest: the check fails on a moved pin"; \
	  else \
	    echo "FAIL rev1-lef-check-selftest: the check did not fail on the moved pin alone"; exit 1; \
	  fi

# The database script, run on the base's own DEF, must give the parasitics
# of the base's final stage, or revision 1's SPEF would not be comparable
# with release 1.3's.
REV1_EXTRACTION := $(REV1_HANDOFF_BUILD)/extraction

$(REV1_EXTRACTION)/base.spef: $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/rev1_database.tcl $(FLOW_DIR)/final_pre.tcl
	@test -s $(FLOW_RESULTS)/6_final.spef || { echo "FAIL rev1-extraction-check: no $(FLOW_RESULTS)/6_final.spef (make final)"; exit 1; }
	mkdir -p $(@D) && rm -f $@
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def DB_FILE=$(@D)/base.odb SPEF_FILE=$@ \
	  FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(call run-layout-script,$(FLOW_DIR)/rev1_database.tcl,$(@D)/database.log)
	rm -f $(@D)/base.odb

rev1-extraction-check: $(REV1_EXTRACTION)/base.spef
	@python3 scripts/compare_spef.py $< $(FLOW_RESULTS)/6_final.spef

# The comparison must fail on a copy whose first net has 0.01 fF more.
rev1-extraction-check-selftest: $(REV1_EXTRACTION)/base.spef
	@awk '!done && $$1 == "*D_NET" { $$3 = sprintf("%.6g", $$3 + 1e-5); done = 1 } { print }' $< \
	  > $(REV1_EXTRACTION)/changed.spef
	@python3 scripts/compare_spef.py $(REV1_EXTRACTION)/changed.spef $(FLOW_RESULTS)/6_final.spef \
	  > $(REV1_EXTRACTION)/changed.log; \
	  status=$$?; grep '^FAIL' $(REV1_EXTRACTION)/changed.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL spef capacitance: 1 nets differ' $(REV1_EXTRACTION)/changed.log; then \
	    echo "PASS rev1-extraction-check-selftest: the comparison fails on one net's capacitance"; \
	  else \
	    echo "FAIL rev1-extraction-check-selftest: the comparison passed a changed net"; exit 1; \
	  fi
