SITES ?= 4
THREADS ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/handoff.mk
include flow/bench_compare.mk

RUNS := workload banks loop drops extremes core_reset apb_reset apb_core_reset prestart
SIM_BUILD := build/sim/$(GRADE)
CI_BUILD := build/ci/$(GRADE)
SIGNOFF := signoff run signoff/$(GRADE).toml

.PHONY: help vectors vectors-check model-test phasor-table-check phasor-timing unit-timing sim reset-check
.PHONY: function early place-check place-check-selftest ci signoff signoff-grade signoff-run own-checks

help:
	@echo "make ci         the checks of continuous integration"
	@echo "make sim        every bench run in the simulator"
	@echo "make place      synthesis, floorplan and global placement (SITES=$(SITES))"
	@echo "make final      the routed layout and its GDS"
	@echo "make signoff    both grades' layouts and their whole sign-off runs, with the own checks"
	@echo "make picture    the floorplan picture, from the routed layout as it stands"
	@echo "make handoff    the hand-off package of the routed block, read back as the top reads it"
	@echo "make pin-table  the integration notes' pin table, from the routed layout as it stands"
	@echo "make views-compare  the Liberty views against flat timing of the routed block"

# model and cases
vectors:
	python3 model/gen_cases.py --out tests/cases

vectors-check:
	rm -rf $(CI_BUILD)/cases && mkdir -p $(CI_BUILD)/cases
	python3 model/gen_cases.py --out $(CI_BUILD)/cases > /dev/null
	diff -r -q tests/cases $(CI_BUILD)/cases

model-test:
	python3 -m unittest discover -s model

phasor-table-check:
	python3 scripts/gen_phasor_table.py --check

# simulation
sim:
	$(call run-bench,$(SIM_BUILD),$(RUNS))

reset-check:
	$(call run-reset-check,$(SIM_BUILD),tests/reset_x_tb.sv)

# one unit synthesized and timed alone at the grade's period (UNIT=jtx_lane)
UNIT ?= jtx_phasor
unit-timing:
	$(call run-unit-timing,$(UNIT),constraints/jtx_unit.sdc,build/units/$(GRADE)/$(UNIT))

phasor-timing:
	$(MAKE) --no-print-directory unit-timing UNIT=jtx_phasor

# sign-off of the function and of the placed design's constraints
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out $(CI_BUILD)/function

early: place
	$(SIGNOFF) --early $(FLOW_BUILD)/jtx_place.def -j 4 --out $(CI_BUILD)/early

# Both grades run every check of their own; the drop-in check of jtx_1g2
# reads jtx's placed design, so jtx goes first.
CI_GRADE := sim reset-check function place place-check place-check-selftest register-copies-selftest \
  equiv-place early check-floorplan check-floorplan-selftest check-spares-placed place-check-spares-selftest
ci: tool-names tool-names-selftest model-test vectors-check phasor-table-check
	$(MAKE) --no-print-directory GRADE=jtx $(CI_GRADE)
	$(MAKE) --no-print-directory GRADE=jtx_1g2 $(CI_GRADE) check-dropin check-dropin-selftest DROPIN_REFERENCE=$(DROPIN_PLACED)

# the whole layout of both grades, then each grade's sign-off run, one whole
# sign-off at a time, while the project's own checks of what sign-off does
# not measure run beside them; every part runs, and any failure fails the
# target (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
OWN_CHECKS := feed-check check-routed check-fanout-placed scan-shift check-routed-faults reset-check \
  check-floorplan equiv-final check-spares check-spares-selftest check-channel-clock check-channel-clock-selftest \
  base-check
OWN_CHECKS_LOG := build/checks/own_checks.log
signoff:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade final || exit 1; done
	@mkdir -p $(dir $(OWN_CHECKS_LOG))
	@{ status=0; for grade in $(GRADES); do \
	    echo "own checks of $$grade"; $(MAKE) --no-print-directory GRADE=$$grade own-checks || status=1; \
	  done; echo "own checks exit $$status"; exit $$status; } > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff-run || status=1; done; \
	wait $$checks || status=1; \
	grep -E '^(own checks|PASS|FAIL|[a-z ]+ check:|SCAN SHIFT|RESET CHECK|[0-9]+ passed|base digest)' $(OWN_CHECKS_LOG); \
	exit $$status

signoff-run: final
	$(SIGNOFF) -j 8 --out build/signoff/$(GRADE) $(SIGNOFF_FLAGS)

# one grade: jtx_1g2 also checks its outline and pins against the 1.0 GHz
# block's LEF, which its own make views writes
SIGNOFF_GRADE_CHECKS_jtx :=
SIGNOFF_GRADE_CHECKS_jtx_1g2 := check-dropin
own-checks: final
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) $(SIGNOFF_GRADE_CHECKS_$(GRADE))

signoff-grade: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# drop-in: the grade's routed (else placed) outline and pins against the
# 1.0 GHz block's LEF (DROPIN_REFERENCE; CI gives jtx's placed DEF)
DROPIN_LEF := build/flow/sites$(SITES)/views/jtx.lef
DROPIN_PLACED := build/flow/sites$(SITES)/jtx_place.def
DROPIN_REFERENCE ?= $(DROPIN_LEF)
DROPIN_LAYOUT = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
.PHONY: check-dropin check-dropin-selftest
ifneq ($(GRADE),jtx)
$(DROPIN_LEF):
	$(MAKE) --no-print-directory GRADE=jtx views
endif

check-dropin: $(DROPIN_REFERENCE)
	@python3 scripts/check_dropin.py $(DROPIN_LAYOUT) $(DROPIN_REFERENCE)

# The check must fail on a copy whose lyr_valid pin moved by one track.
check-dropin-selftest: $(DROPIN_REFERENCE)
	@mkdir -p $(CHECKS_BUILD)
	@python3 tests/move_pin.py $(DROPIN_LAYOUT) $(CHECKS_BUILD)/dropin_broken.def lyr_valid 144
	@! cmp -s $(DROPIN_LAYOUT) $(CHECKS_BUILD)/dropin_broken.def
	@if python3 scripts/check_dropin.py $(CHECKS_BUILD)/dropin_broken.def $(DROPIN_REFERENCE) > $(CHECKS_BUILD)/dropin_broken.log; then \
	  echo "FAIL check-dropin-selftest: a layout with a moved pin passed"; exit 1; \
	else \
	  grep '^FAIL' $(CHECKS_BUILD)/dropin_broken.log; echo "PASS check-dropin-selftest: the check fails on a moved pin"; \
	fi

# supply feed points on the routed layout's M9 straps, as the integration
# notes place them; sign-off reads the committed file
feed: $(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF) signoff/feed.toml

feed-check: $(FINAL_DEF)
	@mkdir -p build/checks
	@python3 scripts/feed_points.py $(FINAL_DEF) build/checks/feed.toml
	@cmp -s signoff/feed.toml build/checks/feed.toml \
	  || { echo "FAIL feed: signoff/feed.toml differs from the points of the routed layout (make feed)"; exit 1; }
	@echo "PASS feed: signoff/feed.toml matches the routed layout"

# routed design: SLVT share, datapath fanout, stage balance, routing layers
# and scan chains, the fanout again after placement, and the scan shift
CHECKS_BUILD := build/checks/$(GRADE)
FINAL_DEF ?= $(FLOW_BUILD)/final/jtx.def
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PLACED_DEF ?= $(FLOW_BUILD)/jtx_place.def
SCAN_NETLIST ?= $(FLOW_BUILD)/final/jtx.v
SCAN_DIR ?= $(CHECKS_BUILD)/scan

define run-routed-check
	DEF_FILE=$(1) CHECKS='$(2)' PLATFORM_DIR=$(PLATFORM_DIR) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(SDC_FILE) \
	  CHAIN_FILE=$(3:.log=.hex) FANOUT_REPORT=$(3:.log=.fanout) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_routed.tcl > $(3) 2>&1
endef

.PHONY: feed feed-check check-routed check-fanout-placed scan-shift check-routed-faults

check-routed: $(FINAL_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@$(call run-routed-check,$(FINAL_DEF),slvt fanout balance layers chains,$(CHECKS_BUILD)/routed.log); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO (balance|fanout|clock_layers|slvt_share)|routed check)' \
	  $(CHECKS_BUILD)/routed.log; exit $$status

check-fanout-placed: $(PLACED_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@$(call run-routed-check,$(PLACED_DEF),fanout,$(CHECKS_BUILD)/fanout_placed.log); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO fanout|routed check)' $(CHECKS_BUILD)/fanout_placed.log; exit $$status

scan-shift: $(FINAL_DEF)
	@mkdir -p $(SCAN_DIR)
	@$(call run-routed-check,$(FINAL_DEF),chains,$(SCAN_DIR)/chains.log) \
	  || { grep -E '^FAIL' $(SCAN_DIR)/chains.log; exit 1; }
	$(call run-scan-shift,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_DIR)/chains.hex)

# each script builds a bad input and passes only when its check fails on it
check-routed-faults: $(FINAL_DEF) $(PLACED_DEF)
	@passed=0; failed=0; for script in tests/faults/*.sh; do \
	  if FLOW_BUILD=$(FLOW_BUILD) bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# placed design: constraints in each mode, endpoints, macros and supplies,
# and the floorplan's power grid
place-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	@status=0; for mode in func shift; do \
	  SITES=$(SITES) CHECK_MODE=$$mode $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/check_place.tcl) \
	    RUN_LOG_NAME_STEM=3_check_$$mode STAGE_DB=3_3_place_gp.odb > $(FLOW_BUILD)/place_check_$$mode.log 2>&1 \
	    || status=1; \
	  grep -E '^(FAIL|place check)' $(FLOW_BUILD)/place_check_$$mode.log | sed "s/^/$$mode: /" | head -20; \
	done; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/check_grid.tcl) RUN_LOG_NAME_STEM=2_check_grid \
	  STAGE_DB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc > $(FLOW_BUILD)/grid_check.log 2>&1 || status=1; \
	grep -E '^(FAIL|grid check)' $(FLOW_BUILD)/grid_check.log; exit $$status

# The check must fail on constraints that name a port the block lacks.
place-check-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_BUILD)/selftest
	{ cat $(SDC_FILE); echo 'set_input_delay 0 -clock clk_core [get_ports no_such_port]'; } \
	  > $(FLOW_BUILD)/selftest/broken.sdc
	SITES=$(SITES) CHECK_MODE=func $(FLOW_MAKE) run JTX_SDC=$(abspath $(FLOW_BUILD)/selftest/broken.sdc) \
	  RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_broken \
	  STAGE_DB=3_3_place_gp.odb > $(FLOW_BUILD)/selftest/place_check.log 2>&1; \
	  status=$$?; grep -m 3 '^FAIL' $(FLOW_BUILD)/selftest/place_check.log; \
	  test $$status -ne 0 && grep -q '^FAIL constraint' $(FLOW_BUILD)/selftest/place_check.log

# floorplan picture for the README, one a grade
PICTURE_jtx := doc/images/floorplan.png
PICTURE_jtx_1g2 := doc/images/floorplan_jtx_1g2.png
# It reads the routed DEF as it stands and never rebuilds the layout. Qt is
# told to draw offscreen, since klayout needs a display for text otherwise.
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/floorplan_picture.py -rd def_file=$(FINAL_DEF) \
	  -rd lef_dir=$(PLATFORM_DIR)/lef -rd image=$(PICTURE_$(GRADE))

# pin table of the integration notes
# It reads the routed DEF as it stands and never rebuilds the layout.
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(FINAL_DEF) -o doc/pin_table.rst \
	  --layout "the layout of commit $$(git log -1 --format=%h -- rtl flow/pins.tcl), the last to change the RTL or the pin placement"

# DRC windows that sign-off's draws in build/signoff have checked, and those left
.PHONY: drc-coverage
# The runs of each grade: jtx_1g2's are named g-..., jtx's anything else.
# Pass DRC_RUNS to count only the runs that have ended.
DRC_RUN_GLOB_jtx := build/signoff/[!g]*/drc
DRC_RUN_GLOB_jtx_1g2 := build/signoff/g-*/drc
DRC_RUNS ?= $$(ls -d $(DRC_RUN_GLOB_$(GRADE)) | xargs -n 1 dirname | sort -V)
# DRC_START names an earlier routed DEF: every window that holds a supply
# wire, via or clock buffer that it lacks must then be drawn.
DRC_START ?=
drc-coverage:
	python3 scripts/drc_windows.py $(FINAL_DEF) $(DRC_RUNS) $(if $(DRC_START),--changed $(DRC_START))

# spare islands and revision pairs, on the routed layout and, in CI, on the
# placed one
include flow/checks_spares.mk
.PHONY: check-spares-placed
check-spares-placed:
	@$(MAKE) --no-print-directory check-spares check-spares-selftest SPARE_LAYOUT=placed
