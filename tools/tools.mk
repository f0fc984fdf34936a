# flow/flow.mk includes this file and calls its recipes.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# the router's hook that holds every clock net to the clock layers
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(TOOLS_DIR)/route_pre.tcl)
ROUTE_HOOK_FILES := $(TOOLS_DIR)/route_pre.tcl

# the equivalence job's template, an input of every equivalence run
EQUIV_FILES := $(TOOLS_DIR)/eqcheck.yaml.in

# synthesis: $(1) output folder
define run-synthesis
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) SITES=$(SITES) CHAINS=$(CHAINS) \
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) \
	JTX_SDC_MODE=flow JTX_DEFINES="$(JTX_DEFINES)" THREADS=$(THREADS) \
	$(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# a layout script in a fresh session: $(1) script, $(2) log
define run-layout-script
	$(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# equivalence of a layout netlist with the RTL, scan held off: $(1) work
# folder, $(2) netlist without scan_out, $(3) synthesis folder (for its stages).
# Where the reference holds an x that the RTL leaves open (the findings print
# it), the netlist may give any value there.
# Register copies made in layout are proved in two jobs: the RTL against the
# netlist with the copies taken out (single), then the layout netlist as the
# golden against single, with each copy paired to its source as a hint. The
# second job holds for power-up states in which each copy starts as its source.
EQUIV_FILES += $(TOOLS_DIR)/eqcheck_copies.yaml.in scripts/single_netlist.py
define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/copies/in
	$(SYNTH_EXE) ref --top jtx -G SITES=$(SITES) -G CHAINS=$(CHAINS) $(foreach name,$(JTX_DEFINES),-D $(name)) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1 \
	  || { tail -30 $(1)/ref.log; exit 1; }
	python3 scripts/single_netlist.py $(2) $(1)/in/net.v $(1)/copies/pairs.txt
	cp -r $(3)/stages $(1)/in/stages
	golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found; then golden_x=dont_care; fi; \
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' \
	  $(TOOLS_DIR)/eqcheck.yaml.in > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -20 eqcheck.log; test $$status -eq 0
	cp $(2) $(1)/copies/in/net.v
	cp $(1)/in/net.v $(1)/copies/in/single.v
	cp $(1)/in/ref.v.boxes $(1)/copies/in/
	awk '{ printf "word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n", NR, $$1, NR, $$2, NR, NR }' \
	  $(1)/copies/pairs.txt > $(1)/copies/in/copies.lec
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(TOOLS_DIR)/eqcheck_copies.yaml.in > $(1)/copies/job.yaml
	cd $$(readlink -f $(1))/copies && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -20 eqcheck.log; test $$status -eq 0
endef

comma := ,
space := $(empty) $(empty)

# simulator: every bench run in four states, from its own seed; $(1) build
# folder, $(2) run names. Prints a line a run and the closing count.
SIM_EXE ?= poppy
define run-bench
	mkdir -p $(1)
	{ ls $(abspath rtl)/*.v; echo $(abspath tb/jtx_tb.sv); ls $(abspath tb/models)/*.v $(abspath cells)/*.v; } > $(1)/files.f
	$(call run-bench-files,$(1),$(2),$(1)/files.f,)
endef

# simulator: bench runs on a file list; $(1) build folder, $(2) run names,
# $(3) file list, $(4) plusargs of every run
define run-bench-files
	@passed=0; failed=0; seed=1; \
	for name in $(2); do \
	  $(SIM_EXE) sim -f $(3) --top jtx_tb --seed $$seed --threads 2 $(foreach name,$(JTX_DEFINES),-D $(name)) \
	    +test=$$name $(4) +period_ns=$(PERIOD_NS) > $(1)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name $$(grep '^FIGURE' $(1)/$$name.log | cut -d' ' -f2- | paste -sd' ')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m 1 -e 'BENCH FAIL' -e 'rror' $(1)/$$name.log || echo exit $$status)"; \
	  fi; \
	  seed=$$((seed + 1)); \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# simulator: runs of the carry-on bench, judged later from their logs; $(1)
# build folder, $(2) run names, $(3) file list, $(4) plusargs of every run,
# $(5) "gates" where the list holds a netlist with the kit's cell models.
# Prints each run's last line.
define run-bench-carry-on
	rm -rf $(1) && mkdir -p $(1)
	@seed=1; \
	for name in $(2); do \
	  $(SIM_EXE) sim -f $(3) --top jtx_tb --seed $$seed --threads 2 $(if $(5),-nospecify) \
	    $(foreach name,$(JTX_DEFINES),-D $(name)) +test=$$name $(4) +period_ns=$(PERIOD_NS) > $(1)/$$name.log 2>&1; \
	  echo "$$name: $$(tail -n 1 $(1)/$$name.log)"; \
	  seed=$$((seed + 1)); \
	done
endef

# four-state reset check: $(1) build folder, $(2) bench file
define run-reset-check
	mkdir -p $(1)
	{ ls $(abspath rtl)/*.v; echo $(abspath $(2)); ls $(abspath tb/models)/*.v $(abspath cells)/*.v; } > $(1)/reset.f
	$(SIM_EXE) sim -f $(1)/reset.f --top reset_x_tb --seed 1 $(foreach name,$(JTX_DEFINES),-D $(name)) > $(1)/reset.log 2>&1; status=$$?; \
	  tail -n 2 $(1)/reset.log; test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(1)/reset.log
endef

# four-state reset check on a file list of its own: $(1) build folder, $(2)
# file list, $(3) defines of the bench (NAME=VALUE), $(4) "gates" where the
# list holds a netlist with the kit's cell models
define run-reset-check-files
	mkdir -p $(1)
	$(SIM_EXE) sim -f $(2) --top reset_x_tb --seed 1 $(if $(4),-nospecify --threads 3) \
	  $(foreach name,$(JTX_DEFINES) $(3),-D $(name)) > $(1)/reset.log 2>&1; status=$$?; \
	  grep -E '^(seen_start|unknown|read of)|RESET CHECK|rror' $(1)/reset.log | tail -n 8; \
	  test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(1)/reset.log
endef

# Scan shift of a layout netlist through every chain: $(1) build folder,
# $(2) netlist, $(3) chain lengths of the layout (hex, one a line). The kit's
# cell models name the RVT cells alone, so the LVT and SLVT cells get renamed
# copies in the build folder, without the UDPs that the RVT files define.
define run-scan-shift
	rm -rf $(1)/models && mkdir -p $(1)/models
	for flavour in L SL; do \
	  for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(1)/models/$${flavour}_$$(basename $$model) || exit 1; \
	  done; \
	done
	{ ls $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(abspath $(1))/models/*.v; \
	  echo $(abspath tb/models/fakeram_256x128.v); echo $(abspath $(2)); \
	  echo $(abspath tests/scan_shift_tb.sv); } > $(1)/scan.f
	$(SIM_EXE) sim -f $(1)/scan.f --top scan_shift_tb --seed 1 --threads 3 -nospecify \
	  +chains=$(abspath $(3)) > $(1)/scan_shift.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|SCAN SHIFT)|rror' $(1)/scan_shift.log | head -40; \
	  echo "$$(grep -c '^PASS' $(1)/scan_shift.log) passed, $$(grep -c '^FAIL' $(1)/scan_shift.log) failed"; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/scan_shift.log
endef

# one RTL unit synthesized and timed alone at the slow corner: $(1) unit,
# $(2) its SDC, $(3) output folder; prints the worst path's slack
define run-unit-timing
	mkdir -p $(3)
	UNIT=$(1) SDC_FILE=$(abspath $(2)) RTL_FILES="$(abspath $(RTL_FILES)) $(abspath tb/models)/ICGx1_ASAP7_75t_L.v" \
	  SITES=$(SITES) JTX_DEFINES="$(JTX_DEFINES)" PLATFORM_DIR=$(PLATFORM_DIR) UNIT_OUT=$(3) THREADS=$(THREADS) \
	  $(SYNTH_EXE) $(TOOLS_DIR)/unit_timing.tcl > $(3)/timing.log 2>&1 || { tail -30 $(3)/timing.log; exit 1; }
	grep -E 'slack|Startpoint|Endpoint|[Aa]rea' $(3)/timing.log | head -12
	grep -q 'slack' $(3)/timing.log
endef

# every program present
tools-present:
	@for program in $(SYNTH_EXE) $(EQUIV_EXE) $(SIM_EXE) laypnr; do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done

# no file outside this folder names one of the four programs, and the check
# fails on a file that does
tool-names:
	@bash $(TOOLS_DIR)/check_names.sh

tool-names-selftest:
	@mkdir -p build/checks
	@echo 'placed and routed by laypnr' > build/checks/tool_names_bad.txt
	@if bash $(TOOLS_DIR)/check_names.sh build/checks/tool_names_bad.txt > build/checks/tool_names_bad.log; then \
	  echo "FAIL tool-names-selftest: a file naming a program passed"; exit 1; \
	else \
	  echo "PASS tool-names-selftest: the check fails on a file naming a program"; \
	fi
