# the used spare flop and the net on its QN, from the change list
REV1_CHANGES := eco/$(GRADE)_rev1.eco
REV1_DEF := $(REV1_LAYOUT)/jtx.def
REV1_CHECKS := $(REV1_BUILD)/checks/$(GRADE)
REV1_SPARE_FLOP := $(shell sed -n -E 's|^connect +(spare_[A-Za-z0-9_]+_dff[0-9]+)/CLK .*|\1|p' $(REV1_CHANGES) 2> /dev/null)
REV1_SEEN_START := $(shell sed -n -E 's|^connect +$(REV1_SPARE_FLOP)/QN +([^ ]+).*|\1|p' $(REV1_CHANGES) 2> /dev/null)

.PHONY: rev1-own-checks rev1-check-spares rev1-check-spares-selftest rev1-scan-shift rev1-scan-shift-selftest
.PHONY: rev1-reset-check rev1-reset-check-netlist rev1-reset-check-selftest

# a missing layout or change list fails the check; the layout is never rebuilt here
define rev1-need
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
	@test $(words $(REV1_SPARE_FLOP)) -eq 1 && test -n "$(REV1_SEEN_START)" \
	  || { echo "FAIL $@: $(REV1_CHANGES) does not clock exactly one spare flop with its QN on a net"; exit 1; }
endef

# fault scripts of tests/faults/rev1, each passing only when its check fails
define rev1-faults
	@passed=0; failed=0; for script in $(1); do \
	  if FLOW_BUILD=$(FLOW_BUILD) FINAL_DEF=$(REV1_DEF) SCAN_NETLIST=$(REV1_LAYOUT)/jtx.v \
	      ECO_CHANGES=$(REV1_CHANGES) JTX_MAKEFILE=$(firstword $(MAKEFILE_LIST)) bash $$script; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$@: $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# spares
rev1-check-spares:
	$(call rev1-need,$(REV1_DEF) $(REV1_CHANGES))
	@$(MAKE) --no-print-directory check-spares SPARE_DEF=$(REV1_DEF) ECO_CHANGES=$(REV1_CHANGES) SPARE_REVISION=1 \
	  SPARE_LOG=$(REV1_CHECKS)/spares.log

rev1-check-spares-selftest:
	$(call rev1-need,$(REV1_DEF) $(REV1_CHANGES))
	$(call rev1-faults,tests/faults/rev1/spare_pin_unlisted.sh)

# scan: the chains must be the base's, the used spare flop the one register
# off them besides the synchronizers, and every chain must shift
REV1_SCAN := $(REV1_CHECKS)/scan
rev1-scan-shift:
	$(call rev1-need,$(FINAL_DEF) $(REV1_DEF) $(REV1_LAYOUT)/jtx.v $(REV1_CHANGES))
	@mkdir -p $(REV1_SCAN)
	@ECO_CHANGES= $(call run-routed-check,$(FINAL_DEF),chains,$(REV1_SCAN)/base_chains.log) \
	  || { grep -E '^FAIL' $(REV1_SCAN)/base_chains.log; exit 1; }
	@ECO_CHANGES=$(REV1_CHANGES) $(call run-routed-check,$(REV1_DEF),chains,$(REV1_SCAN)/chains.log); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO off_chain)' $(REV1_SCAN)/chains.log; test $$status -eq 0
	@test "$$(grep -c '^INFO off_chain' $(REV1_SCAN)/chains.log)" -eq 1 \
	  && grep -q '^INFO off_chain: $(REV1_SPARE_FLOP) ' $(REV1_SCAN)/chains.log \
	  || { echo "FAIL rev1-scan-shift: $(REV1_SPARE_FLOP) is not the one used spare flop off the chains"; exit 1; }
	@cmp -s $(REV1_SCAN)/base_chains.hex $(REV1_SCAN)/chains.hex \
	  || { echo "FAIL rev1-scan-shift: the chain lengths differ from the base's"; exit 1; }
	@echo "PASS chain lengths: the base's, $$(wc -l < $(REV1_SCAN)/chains.hex) chains"
	$(call run-scan-shift,$(REV1_SCAN),$(REV1_LAYOUT)/jtx.v,$(REV1_SCAN)/chains.hex)

rev1-scan-shift-selftest:
	$(call rev1-need,$(REV1_DEF) $(REV1_CHANGES))
	$(call rev1-faults,tests/faults/rev1/spare_clock_leaf.sh)

# four-state reset check on the patched RTL (REV1_RESET_SRC) and on the
# routed netlist (REV1_RESET_NETLIST); a fault script gives its own copy and
# build folder
REV1_RESET_SRC ?= $(REV1_SRC)
REV1_RESET_NETLIST ?= $(REV1_LAYOUT)/jtx.v
REV1_RESET_BUILD ?= $(REV1_CHECKS)/reset

rev1-reset-check: rev1-source
	$(call rev1-need,$(REV1_CHANGES))
	@mkdir -p $(REV1_RESET_BUILD)/rtl
	@{ ls $(abspath $(REV1_RESET_SRC))/rtl/*.v; echo $(abspath tests/reset_x_tb.sv); \
	  ls $(abspath $(REV1_RESET_SRC))/tb/models/*.v $(abspath $(REV1_RESET_SRC))/cells/*.v; } > $(REV1_RESET_BUILD)/rtl/reset.f
	$(call run-reset-check-files,$(REV1_RESET_BUILD)/rtl,$(REV1_RESET_BUILD)/rtl/reset.f,SEEN_START=dut.u_input.seen_start,)

# The kit's cell models name the RVT cells alone, so the LVT and SLVT cells
# get renamed copies without the UDPs that the RVT files define.
REV1_KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
REV1_GATE_DEFINES = SEEN_START=dut.$(REV1_SEEN_START) SEEN_START_FLOP=dut.$(REV1_SPARE_FLOP)
rev1-reset-check-netlist:
	$(call rev1-need,$(REV1_RESET_NETLIST) $(REV1_CHANGES))
	@rm -rf $(REV1_RESET_BUILD)/gates && mkdir -p $(REV1_RESET_BUILD)/gates/models
	@for flavour in L SL; do \
	  for model in $(REV1_KIT_MODELS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(REV1_RESET_BUILD)/gates/models/$${flavour}_$$(basename $$model) || exit 1; \
	  done; \
	done
	@{ ls $(REV1_KIT_MODELS) $(abspath $(REV1_RESET_BUILD))/gates/models/*.v; \
	  echo $(abspath tb/models/fakeram_256x128.v); echo $(abspath $(REV1_RESET_NETLIST)); \
	  echo $(abspath tests/reset_x_tb.sv); } > $(REV1_RESET_BUILD)/gates/reset.f
	$(call run-reset-check-files,$(REV1_RESET_BUILD)/gates,$(REV1_RESET_BUILD)/gates/reset.f,$(REV1_GATE_DEFINES),gates)

rev1-reset-check-selftest: rev1-source
	$(call rev1-need,$(REV1_LAYOUT)/jtx.v $(REV1_CHANGES))
	$(call rev1-faults,tests/faults/rev1/seen_start_open.sh tests/faults/rev1/seen_start_no_reset.sh)

# every check and self-test above; each runs, and any failure fails the target
REV1_OWN_CHECKS := rev1-check-spares rev1-check-spares-selftest rev1-scan-shift rev1-scan-shift-selftest \
  rev1-reset-check rev1-reset-check-netlist rev1-reset-check-selftest
rev1-own-checks:
	@$(MAKE) -k --no-print-directory $(REV1_OWN_CHECKS)
