# revision 1's model, cases and testbench, run from the patched copy
REV1_RUNS = $(RUNS) prestart
REV1_CASES := $(REV1_SRC)/tests/cases
REV1_SIM = $(REV1_BUILD)/bench/$(GRADE)

.PHONY: rev1-model-test rev1-vectors-check rev1-cases-patch rev1-cases-patch-check rev1-sim
.PHONY: rev1-bench-compare rev1-bench-compare-selftest

rev1-model-test: rev1-source
	cd $(REV1_SRC) && python3 -m unittest discover -s model

rev1-vectors-check: rev1-source rev1-cases-patch-check
	rm -rf $(REV1_BUILD)/bench/cases && mkdir -p $(REV1_BUILD)/bench/cases
	python3 $(REV1_SRC)/model/gen_cases.py --out $(REV1_BUILD)/bench/cases > /dev/null
	diff -r -q $(REV1_CASES) $(REV1_BUILD)/bench/cases

# eco/rev1/cases.patch is written from the released model with model.patch
# alone, so that it does not depend on itself
CASES_DIFF := $(REV1_BUILD)/bench/cases_diff
define rev1-cases-diff
	rm -rf $(CASES_DIFF) && mkdir -p $(CASES_DIFF)/model $(CASES_DIFF)/cases
	cp model/*.py $(CASES_DIFF)/model/
	patch -d $(CASES_DIFF) -p1 --batch --quiet < eco/rev1/model.patch
	python3 $(CASES_DIFF)/model/gen_cases.py --out $(CASES_DIFF)/cases > /dev/null
	python3 scripts/cases_patch.py tests/cases $(CASES_DIFF)/cases > $(1)
endef

rev1-cases-patch:
	$(call rev1-cases-diff,eco/rev1/cases.patch)

rev1-cases-patch-check:
	$(call rev1-cases-diff,$(CASES_DIFF)/cases.patch)
	@cmp -s eco/rev1/cases.patch $(CASES_DIFF)/cases.patch \
	  || { diff eco/rev1/cases.patch $(CASES_DIFF)/cases.patch | head -10; \
	       echo "FAIL rev1-cases-patch-check: eco/rev1/cases.patch differs from the generator's (make rev1-cases-patch)"; exit 1; }
	@echo "PASS rev1-cases-patch-check: eco/rev1/cases.patch is the generator's"

rev1-sim: rev1-source
	mkdir -p $(REV1_SIM)
	{ ls $(abspath $(REV1_SRC))/rtl/*.v; echo $(abspath $(REV1_SRC))/tb/jtx_tb.sv; \
	  ls $(abspath $(REV1_SRC))/tb/models/*.v $(abspath $(REV1_SRC))/cells/*.v; } > $(REV1_SIM)/files.f
	$(call run-bench-files,$(REV1_SIM),$(REV1_RUNS),$(REV1_SIM)/files.f,+cases=$(REV1_CASES))

# Comparison of the revisions at gate level: release 1.3's bench and cases on
# the revision-1 netlist, and revision 1's bench and cases on release 1.3's
# base netlist. Either netlist can be given as rtl, for the RTL of its
# revision.
BASE_NETLIST ?= $(FLOW_BUILD)/final/jtx.v
REV1_NETLIST ?= $(FLOW_BUILD)/eco/$(GRADE)_rev1/jtx.v
COMPARE_BUILD = $(REV1_BUILD)/compare/$(GRADE)
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
SWAPPED_MODELS := ICGx1 AO22x1 TIEHIx1 TIELOx1

# The kit's cell models name the RVT cells alone, so the LVT and SLVT cells
# get renamed copies without the UDPs that the RVT files define. The LVT cells
# that the RTL instantiates keep the models of tb/models and cells/.
define compare-models
	rm -rf $(1) && mkdir -p $(1)
	for flavour in L SL; do \
	  for model in $(KIT_MODELS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(1)/$${flavour}_$$(basename $$model) || exit 1; \
	  done; \
	done
	sed -i -E '/^module ($(subst $(space),|,$(SWAPPED_MODELS)))_ASAP7_75t_L /,/^endmodule/d' $(1)/L_*.v
endef

# file list: $(1) list, $(2) netlist or rtl, $(3) source folder of the bench
# and RTL, $(4) bench
define compare-files
	@test "$(2)" = rtl || test -f $(2) \
	  || { echo "FAIL rev1-bench-compare: no netlist $(2) (rtl takes the RTL of its revision)"; exit 1; }
	{ $(if $(filter rtl,$(2)),ls $(abspath $(3))/rtl/*.v,ls $(KIT_MODELS) $(abspath $(COMPARE_BUILD))/models/*.v; echo $(abspath $(2))); \
	  ls $(abspath $(3))/tb/models/*.v $(abspath $(3))/cells/*.v; echo $(abspath $(4)); } > $(1)
endef

# both benches in carry-on mode, each in a copy of its own
define compare-benches
	rm -rf $(COMPARE_BUILD)/bench13 $(COMPARE_BUILD)/bench1
	mkdir -p $(COMPARE_BUILD)/bench13/tb $(COMPARE_BUILD)/bench1/tb
	cp tb/jtx_tb.sv $(COMPARE_BUILD)/bench13/tb/
	cp $(REV1_SRC)/tb/jtx_tb.sv $(COMPARE_BUILD)/bench1/tb/
	patch -d $(COMPARE_BUILD)/bench13 -p1 --batch --quiet < eco/compare/carry_on.patch
	patch -d $(COMPARE_BUILD)/bench1 -p1 --batch --quiet < eco/compare/carry_on.patch
endef

# Release 1.3's expectations for the new case come from revision 1's
# generator on the released model, which must give the released cases.
define compare-cases13
	rm -rf $(COMPARE_BUILD)/model13 $(COMPARE_BUILD)/cases13
	mkdir -p $(COMPARE_BUILD)/model13 $(COMPARE_BUILD)/cases13
	cp model/jtx_model.py $(REV1_SRC)/model/gen_cases.py $(COMPARE_BUILD)/model13/
	python3 $(COMPARE_BUILD)/model13/gen_cases.py --out $(COMPARE_BUILD)/cases13 > /dev/null
	for name in $(RUNS); do \
	  cmp tests/cases/$$name.txt $(COMPARE_BUILD)/cases13/$$name.txt \
	    || { echo "FAIL rev1-bench-compare: revision 1's generator changes $$name on the released model"; exit 1; }; \
	done
endef

# $(1) title, $(2) logs, $(3) runs, $(4) cases of the bench, $(5) the other
# revision's cases, $(6) record
define compare-lists
	python3 scripts/bench_compare.py --title "$(1)" --logs $(2) --runs "$(3)" \
	  --bench-cases $(4) --other-cases $(5) --out $(6)
endef

COMPARE_ONE = $(COMPARE_BUILD)/bench13_on_rev1
COMPARE_TWO = $(COMPARE_BUILD)/rev1_bench_on_base
COMPARE_GATES = $(if $(filter rtl,$(1)),,gates)

rev1-bench-compare: rev1-source
	$(call compare-models,$(COMPARE_BUILD)/models)
	$(call compare-benches)
	$(call compare-cases13)
	$(call compare-files,$(COMPARE_ONE).f,$(REV1_NETLIST),$(REV1_SRC),$(COMPARE_BUILD)/bench13/tb/jtx_tb.sv)
	$(call compare-files,$(COMPARE_TWO).f,$(BASE_NETLIST),.,$(COMPARE_BUILD)/bench1/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(COMPARE_ONE),$(RUNS),$(COMPARE_ONE).f,,$(call COMPARE_GATES,$(REV1_NETLIST)))
	$(call run-bench-carry-on,$(COMPARE_TWO),$(REV1_RUNS),$(COMPARE_TWO).f,+cases=$(REV1_CASES),$(call COMPARE_GATES,$(BASE_NETLIST)))
	@status=0; \
	$(call compare-lists,release 1.3 bench on revision 1 ($(GRADE) $(REV1_NETLIST)),$(COMPARE_ONE),$(RUNS),tests/cases,$(REV1_CASES),$(COMPARE_ONE).txt) || status=1; \
	$(call compare-lists,revision 1 bench on release 1.3 ($(GRADE) $(BASE_NETLIST)),$(COMPARE_TWO),$(REV1_RUNS),$(REV1_CASES),$(COMPARE_BUILD)/cases13,$(COMPARE_TWO).txt) || status=1; \
	exit $$status

# Bad inputs, each of which the comparison must fail: revision 1's RTL with
# LOAD_DROPS counting nothing, the base netlist with the revision's bit 0
# moved to its tie-high and no other change, release 1.3's cases with one
# pre-start VEC_DROPS value as revision 1 has it (an expected mismatch taken
# away), and a log without its closing line. The last two reuse a comparison
# of revision 1's bench on release 1.3's RTL, which must pass first.
SELFTEST_BUILD = $(COMPARE_BUILD)/selftest
rev1-bench-compare-selftest: rev1-source
	$(call compare-models,$(COMPARE_BUILD)/models)
	$(call compare-benches)
	$(call compare-cases13)
	rm -rf $(SELFTEST_BUILD) && mkdir -p $(SELFTEST_BUILD)/mutant
	hi=$$(sed -n -E 's/.*u_metal_rev\.bit0_hi +\(\.H\(([^)]+)\)\);.*/\1/p' $(BASE_NETLIST)); \
	lo=$$(sed -n -E 's/.*u_metal_rev\.bit0_lo +\(\.L\(([^)]+)\)\);.*/\1/p' $(BASE_NETLIST)); \
	test -n "$$hi" && test -n "$$lo" && \
	sed -E -e "s/(u_metal_rev\.bit0_hi +\(\.H\()$$hi\)/\1$$lo)/" -e "s/(u_metal_rev\.bit0_lo +\(\.L\()$$lo\)/\1$$hi)/" \
	  $(BASE_NETLIST) > $(SELFTEST_BUILD)/revision_only.v
	test $$(diff $(BASE_NETLIST) $(SELFTEST_BUILD)/revision_only.v | grep -c '^>') -eq 2
	$(call compare-files,$(SELFTEST_BUILD)/revision.f,$(SELFTEST_BUILD)/revision_only.v,.,$(COMPARE_BUILD)/bench13/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(SELFTEST_BUILD)/revision_runs,$(RUNS),$(SELFTEST_BUILD)/revision.f,,gates)
	cp -r $(REV1_SRC)/rtl $(REV1_SRC)/tb $(REV1_SRC)/cells $(SELFTEST_BUILD)/mutant/
	sed -i 's/{refuse, write_drop, pilot_drop, load_drop, vec_drop}/{refuse, write_drop, pilot_drop, 1'"'"'b0, vec_drop}/' \
	  $(SELFTEST_BUILD)/mutant/rtl/jtx_regs.v
	! cmp -s $(REV1_SRC)/rtl/jtx_regs.v $(SELFTEST_BUILD)/mutant/rtl/jtx_regs.v
	$(call compare-files,$(SELFTEST_BUILD)/mutant.f,rtl,$(SELFTEST_BUILD)/mutant,$(COMPARE_BUILD)/bench13/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(SELFTEST_BUILD)/mutant_runs,$(RUNS),$(SELFTEST_BUILD)/mutant.f,,)
	$(call compare-files,$(SELFTEST_BUILD)/clean.f,rtl,.,$(COMPARE_BUILD)/bench1/tb/jtx_tb.sv)
	$(call run-bench-carry-on,$(SELFTEST_BUILD)/clean_runs,$(REV1_RUNS),$(SELFTEST_BUILD)/clean.f,+cases=$(REV1_CASES),)
	$(call compare-lists,revision 1 bench on release 1.3 RTL,$(SELFTEST_BUILD)/clean_runs,$(REV1_RUNS),$(REV1_CASES),$(COMPARE_BUILD)/cases13,$(SELFTEST_BUILD)/clean.txt)
	cp -r $(COMPARE_BUILD)/cases13 $(SELFTEST_BUILD)/cases13_short
	line=$$(cmp $(REV1_CASES)/drops.txt $(COMPARE_BUILD)/cases13/drops.txt | awk '{ print $$NF }'); \
	awk -v line=$$line 'NR == FNR { if (FNR == line) text = $$0; next } FNR == line { $$0 = text } 1' \
	  $(REV1_CASES)/drops.txt $(COMPARE_BUILD)/cases13/drops.txt > $(SELFTEST_BUILD)/cases13_short/drops.txt
	! cmp -s $(COMPARE_BUILD)/cases13/drops.txt $(SELFTEST_BUILD)/cases13_short/drops.txt
	cp -r $(SELFTEST_BUILD)/clean_runs $(SELFTEST_BUILD)/cut_runs
	sed -i '$$d' $(SELFTEST_BUILD)/cut_runs/workload.log
	@failed=0; \
	for bad in mutant revision short cut; do \
	  case $$bad in \
	    mutant) what="revision 1 RTL with LOAD_DROPS counting nothing"; \
	      set -- $(SELFTEST_BUILD)/mutant_runs "$(RUNS)" tests/cases $(REV1_CASES);; \
	    revision) what="the base netlist with the revision edit alone"; \
	      set -- $(SELFTEST_BUILD)/revision_runs "$(RUNS)" tests/cases $(REV1_CASES);; \
	    short) what="an expected VEC_DROPS mismatch taken away"; \
	      set -- $(SELFTEST_BUILD)/clean_runs "$(REV1_RUNS)" $(REV1_CASES) $(SELFTEST_BUILD)/cases13_short;; \
	    cut) what="a run without its closing line"; \
	      set -- $(SELFTEST_BUILD)/cut_runs "$(REV1_RUNS)" $(REV1_CASES) $(COMPARE_BUILD)/cases13;; \
	  esac; \
	  if python3 scripts/bench_compare.py --title "$$what" --logs $$1 --runs "$$2" --bench-cases $$3 \
	      --other-cases $$4 --out $(SELFTEST_BUILD)/$$bad.txt > $(SELFTEST_BUILD)/$$bad.log; then \
	    failed=1; echo "FAIL rev1-bench-compare-selftest: the comparison passed $$what"; \
	  else \
	    grep -m 2 -E 'unexpected|missing|did not end' $(SELFTEST_BUILD)/$$bad.log; \
	    echo "PASS rev1-bench-compare-selftest: the comparison fails on $$what"; \
	  fi; \
	done; \
	exit $$failed
