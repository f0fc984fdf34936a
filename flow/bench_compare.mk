# base B against revision 1, at RTL, each bench on the other's RTL
RELEASE14_COMMIT := 798968a
RELEASE14 := build/compare/release14
REV1_SOURCE := $(RELEASE14)/build/rev1/src
BENCH_COMPARE_DIR = build/compare/$(GRADE)
REV1_ON_BASE_B = $(BENCH_COMPARE_DIR)/rev1_bench_on_base_b
BASE_B_ON_REV1 = $(BENCH_COMPARE_DIR)/base_b_bench_on_rev1

.PHONY: release14-source bench-compare bench-compare-selftest

# A clone without the release commit can't run the comparison, so the
# target fails there rather than pass on nothing.
define release14-present
	@git cat-file -e $(RELEASE14_COMMIT)^{commit} 2> /dev/null \
	  || { echo "FAIL bench-compare: commit $(RELEASE14_COMMIT) (release 1.4) is not in this clone, so revision 1 can't be built"; exit 1; }
endef

$(RELEASE14)/extracted:
	$(release14-present)
	rm -rf $(RELEASE14) && mkdir -p $(RELEASE14)
	git archive $(RELEASE14_COMMIT) | tar -x -C $(RELEASE14)
	touch $@

release14-source: $(RELEASE14)/extracted
	$(release14-present)
	$(MAKE) --no-print-directory -C $(RELEASE14) rev1-source

# carry-on copy of a bench: $(1) bench, $(2) patch, $(3) folder
define carry-on-bench
	rm -rf $(3) && mkdir -p $(3)/tb
	cp $(1) $(3)/tb/jtx_tb.sv
	patch -d $(3) -p1 --batch --quiet --no-backup-if-mismatch < $(2)
endef

# file list: $(1) list, $(2) folder of the RTL and its models, $(3) bench
define compare-files
	{ ls $(abspath $(2))/rtl/*.v $(abspath $(2))/tb/models/*.v $(abspath $(2))/cells/*.v; \
	  echo $(abspath $(3)); } > $(1)
endef

# $(1) title, $(2) logs, $(3) cases of the bench, $(4) the other cases, $(5) list
define compare-lists
	python3 scripts/bench_compare.py --title "$(1)" --logs $(2) --runs "$(RUNS)" \
	  --bench-cases $(3) --other-cases $(4) --out $(5)
endef

bench-compare: release14-source
	$(call carry-on-bench,$(REV1_SOURCE)/tb/jtx_tb.sv,$(RELEASE14)/eco/compare/carry_on.patch,$(BENCH_COMPARE_DIR)/rev1_bench)
	$(call carry-on-bench,tb/jtx_tb.sv,tests/compare/carry_on.patch,$(BENCH_COMPARE_DIR)/base_b_bench)
	$(call compare-files,$(REV1_ON_BASE_B).f,.,$(BENCH_COMPARE_DIR)/rev1_bench/tb/jtx_tb.sv)
	$(call compare-files,$(BASE_B_ON_REV1).f,$(REV1_SOURCE),$(BENCH_COMPARE_DIR)/base_b_bench/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(REV1_ON_BASE_B),$(RUNS),$(REV1_ON_BASE_B).f,+cases=$(abspath $(REV1_SOURCE)/tests/cases),)
	$(call run-bench-carry-on,$(BASE_B_ON_REV1),$(RUNS),$(BASE_B_ON_REV1).f,+cases=$(abspath tests/cases),)
	@status=0; \
	$(call compare-lists,revision 1 bench on base B RTL ($(GRADE)),$(REV1_ON_BASE_B),$(REV1_SOURCE)/tests/cases,tests/cases,$(REV1_ON_BASE_B).txt) \
	  || status=1; \
	$(call compare-lists,base B bench on revision 1 RTL ($(GRADE)),$(BASE_B_ON_REV1),tests/cases,$(REV1_SOURCE)/tests/cases,$(BASE_B_ON_REV1).txt) \
	  || status=1; \
	exit $$status

# Bad inputs, each of which the comparison must fail: base B's RTL with
# LOAD_DROPS counting nothing, the other cases with one INFO read taken out
# of the expected list, and a log without its closing line. The last two
# reuse the logs of revision 1's bench on base B.
BENCH_SELFTEST_DIR = $(BENCH_COMPARE_DIR)/selftest
bench-compare-selftest: bench-compare
	rm -rf $(BENCH_SELFTEST_DIR) && mkdir -p $(BENCH_SELFTEST_DIR)/mutant
	cp -r rtl tb cells $(BENCH_SELFTEST_DIR)/mutant/
	sed -i 's/{refuse, write_drop, pilot_drop, load_drop, vec_drop}/{refuse, write_drop, pilot_drop, 1'"'"'b0, vec_drop}/' \
	  $(BENCH_SELFTEST_DIR)/mutant/rtl/jtx_regs.v
	! cmp -s rtl/jtx_regs.v $(BENCH_SELFTEST_DIR)/mutant/rtl/jtx_regs.v
	$(call compare-files,$(BENCH_SELFTEST_DIR)/mutant.f,$(BENCH_SELFTEST_DIR)/mutant,$(BENCH_COMPARE_DIR)/rev1_bench/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(BENCH_SELFTEST_DIR)/mutant_runs,$(RUNS),$(BENCH_SELFTEST_DIR)/mutant.f,+cases=$(abspath $(REV1_SOURCE)/tests/cases),)
	cp -r tests/cases $(BENCH_SELFTEST_DIR)/cases_short
	line=$$(cmp $(REV1_SOURCE)/tests/cases/apb_reset.txt tests/cases/apb_reset.txt | awk '{ print $$NF }'); \
	awk -v line=$$line 'NR == FNR { if (FNR == line) text = $$0; next } FNR == line { $$0 = text } 1' \
	  $(REV1_SOURCE)/tests/cases/apb_reset.txt tests/cases/apb_reset.txt > $(BENCH_SELFTEST_DIR)/cases_short/apb_reset.txt
	! cmp -s tests/cases/apb_reset.txt $(BENCH_SELFTEST_DIR)/cases_short/apb_reset.txt
	cp -r $(REV1_ON_BASE_B) $(BENCH_SELFTEST_DIR)/cut_runs
	sed -i '$$d' $(BENCH_SELFTEST_DIR)/cut_runs/workload.log
	@failed=0; \
	for bad in mutant short cut; do \
	  case $$bad in \
	    mutant) what="base B RTL with LOAD_DROPS counting nothing"; \
	      set -- $(BENCH_SELFTEST_DIR)/mutant_runs tests/cases;; \
	    short) what="an expected INFO read taken out"; \
	      set -- $(REV1_ON_BASE_B) $(BENCH_SELFTEST_DIR)/cases_short;; \
	    cut) what="a run without its closing line"; \
	      set -- $(BENCH_SELFTEST_DIR)/cut_runs tests/cases;; \
	  esac; \
	  if $(call compare-lists,$$what,$$1,$(REV1_SOURCE)/tests/cases,$$2,$(BENCH_SELFTEST_DIR)/$$bad.txt) \
	      > $(BENCH_SELFTEST_DIR)/$$bad.log; then \
	    failed=1; echo "FAIL bench-compare-selftest: the comparison passed $$what"; \
	  else \
	    grep -m 2 -E 'unexpected|did not|the run' $(BENCH_SELFTEST_DIR)/$$bad.log; \
	    echo "PASS bench-compare-selftest: the comparison fails on $$what"; \
	  fi; \
	done; \
	exit $$failed
