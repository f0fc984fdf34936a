# hand-off package for the SoC top
# Like the views, the package is taken from the routed database as it stands,
# so make final must have run, and these targets never rebuild the layout.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_LOGS := $(FLOW_BUILD)/handoff_logs
HANDOFF_SELFTEST := $(FLOW_BUILD)/handoff_selftest
HANDOFF_MODES := func shift
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,jtx.gds jtx.lef $(foreach corner,$(VIEW_CORNERS),jtx_$(corner).lib) \
  jtx.v jtx.spef $(foreach mode,$(HANDOFF_MODES),jtx_$(mode).sdc))

# The files that the constraints source decide the budgets' reference pins.
HANDOFF_SDC_SOURCES := $(shell sed -n 's/^source  *//p' $(SDC_FILE))
HANDOFF_LAYOUT := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.gds \
  $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v \
  $(FLOW_BUILD)/final/jtx.gds $(FLOW_BUILD)/final/jtx.def $(FLOW_BUILD)/final/jtx.v

.PHONY: handoff handoff-selftest

$(HANDOFF_LOGS)/handoff.hash: FORCE
	$(call content-hash,$(HANDOFF_LAYOUT) $(SDC_FILE) $(HANDOFF_SDC_SOURCES) $(FLOW_DIR)/write_handoff_sdc.tcl,$(FLOW_SETTINGS))

# The copies in final/ must be those of the routed database, or the package
# would mix two layouts.
$(HANDOFF_FILES) &: $(HANDOFF_LOGS)/handoff.hash $(VIEW_FILES)
	for view in def gds v; do \
	  cmp -s $(FLOW_RESULTS)/6_final.$$view $(FLOW_BUILD)/final/jtx.$$view \
	    || { echo "FAIL handoff: $(FLOW_BUILD)/final/jtx.$$view differs from 6_final.$$view (make final)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/final/jtx.gds $(FLOW_BUILD)/final/jtx.v $(HANDOFF_DIR)/
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/jtx.spef
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	  DB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef SDC_FILE=$(SDC_FILE) \
	  RAW_SDC=$(HANDOFF_LOGS)/written_$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/jtx_$$mode.sdc \
	  $(call run-layout-script,$(FLOW_DIR)/write_handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$$mode.log); \
	done

# read-back as the top reads the block: slow corner, one session a mode
define run-handoff-check
	CHECK_MODE=$(2) LIBERTY_FILES='$(EQUIV_LIBS)' NETLIST_FILE=$(1)/jtx.v SPEF_FILE=$(1)/jtx.spef SDC_FILE=$(3) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff.tcl > $(4) 2>&1 \
	  || { grep -q '^FAIL' $(4) || echo "FAIL $(2) read-back: stopped, $$(tail -n 1 $(4))"; exit 1; }
endef

handoff: $(HANDOFF_FILES)
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit with uncommitted changes"; fi; \
	{ echo "commit $$commit"; echo "file size sha256"; \
	  for file in $(notdir $(HANDOFF_FILES)); do \
	    echo "$$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1)"; \
	  done; } > $(HANDOFF_DIR)/MANIFEST
	@status=0; for mode in $(HANDOFF_MODES); do \
	  ( $(call run-handoff-check,$(HANDOFF_DIR),$$mode,$(HANDOFF_DIR)/jtx_$$mode.sdc,$(HANDOFF_LOGS)/check_$$mode.log) ) \
	    || status=1; \
	  grep -E '^(PASS|FAIL|INFO .* slack)' $(HANDOFF_LOGS)/check_$$mode.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS handoff: $(HANDOFF_DIR)"; else echo "FAIL handoff"; fi; exit $$status

# The read-back must fail on a copy of the func constraints that names a port
# the block lacks.
handoff-selftest: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@{ cat $(HANDOFF_DIR)/jtx_func.sdc; \
	  echo 'set_input_delay 100.0000 -clock [get_clocks {clk_core}] -max [get_ports {no_such_port}]'; } \
	  > $(HANDOFF_SELFTEST)/jtx_func.sdc
	@( $(call run-handoff-check,$(HANDOFF_DIR),func,$(HANDOFF_SELFTEST)/jtx_func.sdc,$(HANDOFF_SELFTEST)/check_func.log) ); \
	  status=$$?; grep '^FAIL' $(HANDOFF_SELFTEST)/check_func.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL func sdc: .*'no_such_port' not found" $(HANDOFF_SELFTEST)/check_func.log; then \
	    echo "PASS handoff-selftest: the read-back fails on a port the block lacks"; \
	  else \
	    echo "FAIL handoff-selftest: the read-back passed a port the block lacks"; exit 1; \
	  fi

# Liberty views against flat timing of the routed block, at the slow and fast
# corners in each mode, one session a side, corner and mode. The flat side
# also writes the port conditions that the view side reads.
COMPARE_DIR := $(FLOW_BUILD)/views_compare
COMPARE_SELFTEST := $(COMPARE_DIR)/selftest
COMPARE_CORNERS := slow fast
COMPARE_MODES := func shift
COMPARE_CASES := $(foreach corner,$(COMPARE_CORNERS),$(foreach mode,$(COMPARE_MODES),$(corner)_$(mode)))
COMPARE_FLAT_INPUTS := $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(SDC_FILE) $(HANDOFF_SDC_SOURCES) \
  scripts/port_timing.tcl

.PHONY: views-compare views-compare-selftest
.SECONDARY: $(foreach case,$(COMPARE_CASES),$(COMPARE_DIR)/flat_$(case).txt $(COMPARE_DIR)/view_$(case).txt)

# port timing of one side: $(1) side, $(2) case (corner_mode), $(3) folder, $(4) view
define run-port-timing
	TIMING_SIDE=$(1) VIEW_CORNER=$(firstword $(subst _, ,$(2))) SIGNOFF_MODE=$(lastword $(subst _, ,$(2))) \
	  TIMING_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_FILE=$(FLOW_RESULTS)/6_final.v \
	  SPEF_FILE=$(FLOW_RESULTS)/6_final.spef SDC_FILE=$(SDC_FILE) VIEW_FILE=$(4) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
	  || { echo "FAIL $(1) $(2): $$(grep -m 1 -E '^Error' $(3)/$(1)_$(2).log || tail -n 1 $(3)/$(1)_$(2).log)"; exit 1; }
endef

$(COMPARE_DIR)/flat_%.txt: $(COMPARE_FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call run-port-timing,flat,$*,$(@D),)

$(COMPARE_DIR)/view_%.txt: $(COMPARE_DIR)/flat_%.txt $(VIEW_FILES) scripts/port_timing.tcl
	@rm -f $@
	@$(call run-port-timing,view,$*,$(@D),$(VIEWS_DIR)/jtx_$(firstword $(subst _, ,$*)).lib)

define run-compare
	FLAT_DIR=$(1) VIEW_DIR=$(2) VIEW_CORNERS='$(3)' VIEW_MODES='$(4)' tclsh scripts/compare_views.tcl
endef

views-compare: $(foreach case,$(COMPARE_CASES),$(COMPARE_DIR)/view_$(case).txt)
	@$(call run-compare,$(COMPARE_DIR),$(COMPARE_DIR),$(COMPARE_CORNERS),$(COMPARE_MODES)) > $(COMPARE_DIR)/compare.log; \
	  status=$$?; cat $(COMPARE_DIR)/compare.log; exit $$status

# A copy of the slow view with 30 ps more on the late rise of smp_data[0]
# must fail the comparison in its group alone, with every other line as the
# view itself gives it.
views-compare-selftest: $(COMPARE_DIR)/view_slow_func.txt
	@rm -rf $(COMPARE_SELFTEST) && mkdir -p $(COMPARE_SELFTEST)
	@tclsh scripts/edit_view_arc.tcl $(VIEWS_DIR)/jtx_slow.lib $(COMPARE_SELFTEST)/jtx_slow.lib 'smp_data[0]' 30
	@cp $(COMPARE_DIR)/ports_slow_func.sdc $(COMPARE_SELFTEST)/
	@$(call run-port-timing,view,slow_func,$(COMPARE_SELFTEST),$(COMPARE_SELFTEST)/jtx_slow.lib)
	@$(call run-compare,$(COMPARE_DIR),$(COMPARE_DIR),slow,func) > $(COMPARE_SELFTEST)/view.log; \
	  $(call run-compare,$(COMPARE_DIR),$(COMPARE_SELFTEST),slow,func) > $(COMPARE_SELFTEST)/copy.log; status=$$?; \
	  grep '^FAIL slow func samples' $(COMPARE_SELFTEST)/copy.log; \
	  if [ $$status -ne 0 ] \
	    && grep -q '^FAIL slow func samples: worst +3[0-9.]* ps at smp_data\[0\] (max arrival)' $(COMPARE_SELFTEST)/copy.log \
	    && grep -v -e ' samples: ' -e '^views compare' $(COMPARE_SELFTEST)/view.log > $(COMPARE_SELFTEST)/view.rest \
	    && grep -v -e ' samples: ' -e '^views compare' $(COMPARE_SELFTEST)/copy.log > $(COMPARE_SELFTEST)/copy.rest \
	    && diff $(COMPARE_SELFTEST)/view.rest $(COMPARE_SELFTEST)/copy.rest; then \
	    echo "PASS views-compare-selftest: the changed arc fails its group alone"; \
	  else \
	    echo "FAIL views-compare-selftest: the comparison did not fail on the changed arc alone"; exit 1; \
	  fi

# The grade's LEF against an earlier release's (LEF_REFERENCE): the macro and
# every signal pin must be the same, and each difference of the supply pins
# and obstructions is named. The self-test moves lyr_valid by 0.144 um in a
# copy, which must fail.
LEF_REFERENCE ?=
LEF_SELFTEST = $(CHECKS_BUILD)/lef_compare
.PHONY: lef-compare lef-compare-selftest
lef-compare: $(VIEWS_DIR)/jtx.lef
	@test -s "$(LEF_REFERENCE)" || { echo "FAIL lef-compare: no LEF_REFERENCE given or found ($(LEF_REFERENCE))"; exit 1; }
	@python3 scripts/compare_lef.py $(VIEWS_DIR)/jtx.lef $(LEF_REFERENCE) --new-base

lef-compare-selftest: $(VIEWS_DIR)/jtx.lef
	@test -s "$(LEF_REFERENCE)" || { echo "FAIL lef-compare-selftest: no LEF_REFERENCE given or found"; exit 1; }
	@rm -rf $(LEF_SELFTEST) && mkdir -p $(LEF_SELFTEST)
	@python3 scripts/move_lef_pin.py $(VIEWS_DIR)/jtx.lef $(LEF_SELFTEST)/jtx.lef lyr_valid 0.144
	@if python3 scripts/compare_lef.py $(LEF_SELFTEST)/jtx.lef $(LEF_REFERENCE) --new-base > $(LEF_SELFTEST)/check.log; then \
	  echo "FAIL lef-compare-selftest: the comparison passed a moved signal pin"; exit 1; \
	elif grep -q '^FAIL lef pins: lyr_valid shapes differ' $(LEF_SELFTEST)/check.log; then \
	  echo "PASS lef-compare-selftest: the comparison fails on a moved signal pin"; \
	else \
	  cat $(LEF_SELFTEST)/check.log; echo "FAIL lef-compare-selftest: not the expected line"; exit 1; \
	fi
