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
