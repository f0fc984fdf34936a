# Spare islands and metal revision pairs of a placed or routed layout. An
# ECO'd layout is checked with its change list, whose revision lines give the
# expected revision; SPARE_REVISION gives it otherwise (0 by default).
SPARE_LAYOUT ?= routed
ifeq ($(filter $(SPARE_LAYOUT),placed routed),)
$(error SPARE_LAYOUT is $(SPARE_LAYOUT), not placed or routed)
endif
SPARE_DEF_placed = $(PLACED_DEF)
SPARE_DEF_routed = $(FINAL_DEF)
SPARE_DEF ?= $(SPARE_DEF_$(SPARE_LAYOUT))
SPARE_LOG ?= $(CHECKS_BUILD)/spares_$(SPARE_LAYOUT).log
ECO_CHANGES ?=
SPARE_REVISION ?=

.PHONY: check-spares check-spares-selftest place-check-spares-selftest

define run-spare-check
	DEF_FILE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) ECO_CHANGES=$(ECO_CHANGES) EXPECTED_REVISION=$(SPARE_REVISION) SPARE_LAYOUT=$(SPARE_LAYOUT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl > $(2) 2>&1
endef

check-spares: $(SPARE_DEF) $(ECO_CHANGES)
	@mkdir -p $(dir $(SPARE_LOG))
	@$(call run-spare-check,$(SPARE_DEF),$(SPARE_LOG)); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|spare check)' $(SPARE_LOG); \
	  test $$status -eq 0 && grep -q '^spare check: all passed' $(SPARE_LOG)

# The check must fail on a copy in which island g05_3's inv0 has moved one
# site (54 nm) west, onto the gap beside its tie-low.
SPARE_GAP_SELFTEST = $(CHECKS_BUILD)/spare_gap_$(SPARE_LAYOUT)

check-spares-selftest: $(SPARE_DEF)
	@mkdir -p $(SPARE_GAP_SELFTEST)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 == "spare_g05_3_inv0" && $$6 == "(" { $$7 = $$7 - 54; $$0 = "    " $$0 } { print }' \
	  $< > $(SPARE_GAP_SELFTEST)/jtx.def
	@! cmp -s $< $(SPARE_GAP_SELFTEST)/jtx.def
	@$(call run-spare-check,$(SPARE_GAP_SELFTEST)/jtx.def,$(SPARE_GAP_SELFTEST)/check.log); \
	  status=$$?; grep '^FAIL' $(SPARE_GAP_SELFTEST)/check.log | cut -c1-300; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL spare_gaps: .*spare_g05_3_tielo abuts spare_g05_3_inv0' $(SPARE_GAP_SELFTEST)/check.log \
	      && grep -q '^FAIL spare_rows: .*g05_3 row at y [0-9.]* has a gap of 0\.054 um' $(SPARE_GAP_SELFTEST)/check.log; then \
	    echo "PASS check-spares-selftest: the spare check fails on an inv0 moved onto its tie's gap"; \
	  else \
	    echo "FAIL check-spares-selftest: the spare check did not fail on an inv0 moved onto its tie's gap"; exit 1; \
	  fi

# The placed-design check must fail on a register whose clock is tied low
# like a spare flop's, and on a spare flop too few. Each bad database is the
# placed one with one edit, checked in the functional mode.
SPARE_SELFTEST ?= $(CHECKS_BUILD)/place_spares
SPARE_SELFTEST_CASES := clock_tied spare_missing

place-check-spares-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(SPARE_SELFTEST)
	for case in $(SPARE_SELFTEST_CASES); do \
	  mkdir -p $(SPARE_SELFTEST)/$$case; \
	  DB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_DB=$(SPARE_SELFTEST)/$$case/3_3_place_gp.odb FAULT=$$case \
	  $(call run-layout-script,tests/faults/spare_place_db.tcl,$(SPARE_SELFTEST)/$$case/build.log); \
	done
	@status=0; for case in $(SPARE_SELFTEST_CASES); do \
	  pattern=$$(sed -n 's/^EXPECT //p' $(SPARE_SELFTEST)/$$case/build.log); \
	  SITES=$(SITES) CHECK_MODE=func $(FLOW_MAKE) run RESULTS_DIR=$(abspath $(SPARE_SELFTEST)/$$case) \
	    WORK_HOME=$(abspath $(SPARE_SELFTEST)/$$case/orfs) RUN_SCRIPT=$(abspath flow/check_place.tcl) \
	    RUN_LOG_NAME_STEM=3_check_$$case STAGE_DB=3_3_place_gp.odb > $(SPARE_SELFTEST)/$$case/place_check.log 2>&1; \
	  checked=$$?; grep -m 3 '^FAIL' $(SPARE_SELFTEST)/$$case/place_check.log; \
	  if [ $$checked -ne 0 ] && [ -n "$$pattern" ] && grep -Eq -- "$$pattern" $(SPARE_SELFTEST)/$$case/place_check.log; then \
	    echo "PASS $$case: the placed-design check fails on it"; \
	  else \
	    echo "FAIL $$case: the placed-design check did not fail with a line matching '$$pattern'"; status=1; \
	  fi; \
	done; exit $$status
