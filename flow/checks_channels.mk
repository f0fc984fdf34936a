# clock buffers in the SRAM row's channels, on the routed layout
FINAL_DEF ?= $(FLOW_BUILD)/final/jtx.def
CHECKS_BUILD ?= build/checks/$(GRADE)
CHANNEL_LOG ?= $(CHECKS_BUILD)/channel_clock.log

define run-channel-check
	DEF_FILE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_channel_clock.tcl > $(2) 2>&1
endef

.PHONY: check-channel-clock check-channel-clock-selftest

check-channel-clock: $(FINAL_DEF)
	@mkdir -p $(dir $(CHANNEL_LOG))
	@$(call run-channel-check,$<,$(CHANNEL_LOG)); status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|channel clock check)' $(CHANNEL_LOG); \
	  test $$status -eq 0 && grep -q '^channel clock check: all passed' $(CHANNEL_LOG)

# Each copy of the routed DEF has one clock buffer moved: one above the leaf
# level into the wide channel between sites 1 and 2, or a leaf buffer of a
# pair's own channel to the west end of its row. The check must fail on each
# with the lines that the copy's script expects.
CHANNEL_SELFTEST = $(CHECKS_BUILD)/channel_clock
CHANNEL_FAULTS := above_leaf leaf_far

check-channel-clock-selftest: $(FINAL_DEF)
	@status=0; for fault in $(CHANNEL_FAULTS); do \
	  work=$(CHANNEL_SELFTEST)/$$fault; rm -rf $$work && mkdir -p $$work; \
	  DEF_FILE=$< PLATFORM_DIR=$(PLATFORM_DIR) BAD_DEF=$$work/jtx.def FAULT=$$fault \
	    openroad -no_init -no_splash -threads $(THREADS) -exit tests/faults/channel_clock.tcl > $$work/build.log 2>&1; \
	  sed -n 's/^EXPECT //p' $$work/build.log > $$work/expected; \
	  if [ ! -s $$work/jtx.def ] || [ ! -s $$work/expected ]; then \
	    echo "FAIL $$fault: no bad copy made"; tail -5 $$work/build.log; status=1; continue; \
	  fi; \
	  $(call run-channel-check,$$work/jtx.def,$$work/check.log); checked=$$?; \
	  missing=$$(while read -r pattern; do grep -Eq -- "$$pattern" $$work/check.log || echo "$$pattern"; done < $$work/expected); \
	  grep -E '^FAIL' $$work/check.log | cut -c1-300; \
	  if [ $$checked -ne 0 ] && [ -z "$$missing" ]; then \
	    echo "PASS $$fault: the channel clock check fails on it"; \
	  else \
	    echo "FAIL $$fault: the check exited $$checked, lines not found: $$missing"; status=1; \
	  fi; \
	done; exit $$status
