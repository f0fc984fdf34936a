SITES ?= 4
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Chains hold at most 400 flops, with a tenth spare for the copies that
# placement adds.
CHAINS_3 = 28
CHAINS_4 = 34
CHAINS_5 = 41
CHAINS ?= $(CHAINS_$(SITES))

# Speed grades: jtx is the block at 1.0 GHz, jtx_1g2 the same block at
# 1.2 GHz (833 ps) with the added pipeline stages that its define turns on.
# Each grade has its own build folder, sign-off configuration and layout;
# jtx keeps the folder of the releases before the grades.
GRADE ?= jtx
GRADES := jtx jtx_1g2
PERIOD_PS_jtx := 1000
PERIOD_PS_jtx_1g2 := 833
DEFINES_jtx :=
DEFINES_jtx_1g2 := JTX_1G2
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export JTX_GRADE := $(GRADE)
export JTX_CORE_PERIOD := $(PERIOD_PS_$(GRADE))
JTX_DEFINES := $(DEFINES_$(GRADE))
# the bench's +period_ns
PERIOD_NS := $(shell echo $(JTX_CORE_PERIOD) | awk '{ print $$1 / 1000 }')

FLOW_DIR := flow
ifeq ($(GRADE),jtx)
FLOW_BUILD := build/flow/sites$(SITES)
else
FLOW_BUILD := build/flow/$(GRADE)
endif
SYNTH_DIR := $(FLOW_BUILD)/synth
ORFS_HOME := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(ORFS_HOME)/results/asap7/jtx/base
SDC_FILE := constraints/jtx.sdc
RTL_FILES := $(sort $(wildcard rtl/*.v))

LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
              $(LIBERTY_DIR)/fakeram_256x128.lib

include tools/tools.mk

# the platform's own list is replaced, so it is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) WORK_HOME=$(abspath $(ORFS_HOME)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# Each stage reruns when the content of its inputs changes, not their dates:
# the stamp of $(1) files and $(2) settings is rewritten only when its hash
# changes; two makes may check one stamp at once.
define content-hash
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef
FLOW_SETTINGS = SITES=$(SITES) CHAINS=$(CHAINS) DONT_USE=$(DONT_USE) GRADE=$(GRADE) PERIOD=$(JTX_CORE_PERIOD) DEFINES=$(JTX_DEFINES)


.PHONY: register-copies-selftest
.PHONY: synth floorplan place equiv-place equiv-final cts route final views check-floorplan check-floorplan-selftest
.PHONY: FORCE
FORCE:

# synthesis
$(FLOW_BUILD)/synth.hash: FORCE
	$(call content-hash,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(FLOW_SETTINGS))

$(SYNTH_DIR)/jtx.v: $(FLOW_BUILD)/synth.hash
	$(call run-synthesis,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/jtx.v

# floorplan: SRAM row, pins, scan flops, taps and power grid
FLOORPLAN_FILES := $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_lib.tcl $(FLOW_DIR)/taps.tcl $(FLOW_DIR)/pdn.tcl \
  $(FLOW_DIR)/keep_revision.tcl

$(FLOW_BUILD)/floorplan.hash: $(SYNTH_DIR)/jtx.v FORCE
	$(call content-hash,$(SYNTH_DIR)/jtx.v $(SDC_FILE) $(FLOORPLAN_FILES),$(FLOW_SETTINGS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/jtx.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# placement: a first placement for the scan chains, then timing-driven
$(FLOW_BUILD)/place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/register_copies.tcl $(FLOW_DIR)/scan_lib.tcl $(FLOW_DIR)/spares.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_BUILD)/place.hash
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_BUILD)/jtx_place.def $(FLOW_BUILD)/jtx_place.v: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/write_views.tcl
	DB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb VIEW_BASE=$(FLOW_BUILD)/jtx_place \
	$(call run-layout-script,$(FLOW_DIR)/write_views.tcl,$(FLOW_BUILD)/write_views_place.log)

$(FLOW_BUILD)/place_timing.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/report_timing.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^timing of/,$$p' $@.log > $@

place: $(FLOW_BUILD)/jtx_place.def $(FLOW_BUILD)/place_timing.rpt

# worst slack of each register group of the placed design (STAGE_SLACK_LIMIT
# in ps, default 0), for the stage list of a trial
# (STAGE_SLACK_DB=3_5_place_dp.odb reads the placement after repair, before
# the tree, once make cts has made it)
STAGE_SLACK_LIMIT ?= 0
STAGE_SLACK_DB ?= 3_3_place_gp.odb
.PHONY: stage-slack
stage-slack: $(FLOW_RESULTS)/$(STAGE_SLACK_DB) $(FLOW_DIR)/stage_slack.tcl
	STAGE_SLACK_LIMIT=$(STAGE_SLACK_LIMIT) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/stage_slack.tcl) \
	  RUN_LOG_NAME_STEM=3_stage_slack STAGE_DB=$(STAGE_SLACK_DB) STAGE_SDC=2_floorplan.sdc \
	  > $(FLOW_BUILD)/stage_slack.log 2>&1 || { tail -20 $(FLOW_BUILD)/stage_slack.log; exit 1; }
	sed -n '/^stage slack at/,/^stage slack end/p' $(FLOW_BUILD)/stage_slack.log > $(FLOW_BUILD)/stage_slack.rpt
	@cat $(FLOW_BUILD)/stage_slack.rpt
	@grep -q '^stage slack end' $(FLOW_BUILD)/stage_slack.rpt

# The copy stage must fail when it leaves a register over the limit alone.
COPY_SELFTEST := $(FLOW_BUILD)/copies_selftest
register-copies-selftest: $(FLOW_RESULTS)/2_floorplan.odb
	rm -rf $(COPY_SELFTEST) && mkdir -p $(COPY_SELFTEST)
	DB_FILE=$(FLOW_RESULTS)/2_floorplan.odb FLOW_DIR=$(FLOW_DIR) REPORTS_DIR=$(COPY_SELFTEST) \
	  REGISTER_COPY_LIMIT=24 REGISTER_COPY_SKIP='u_rotator.load_busy*' \
	  $(call run-layout-script,$(FLOW_DIR)/register_copies_selftest.tcl,$(COPY_SELFTEST)/selftest.log)
	@grep -E '^(PASS|FAIL) register-copies-selftest' $(COPY_SELFTEST)/selftest.log

# equivalence of the placed netlist with the RTL
$(FLOW_BUILD)/equiv/place.pass: $(FLOW_BUILD)/jtx_place.v $(SYNTH_DIR)/jtx.v $(EQUIV_FILES)
	$(call run-equivalence,$(FLOW_BUILD)/equiv/place,$(FLOW_BUILD)/jtx_place.v,$(SYNTH_DIR))
	touch $@

equiv-place: $(FLOW_BUILD)/equiv/place.pass

# equivalence of the routed netlist with the RTL
$(FLOW_BUILD)/jtx_final.v: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/write_views.tcl
	DB_FILE=$(FLOW_RESULTS)/6_final.odb VIEW_BASE=$(FLOW_BUILD)/jtx_final \
	$(call run-layout-script,$(FLOW_DIR)/write_views.tcl,$(FLOW_BUILD)/write_views_final.log)

$(FLOW_BUILD)/equiv/final.pass: $(FLOW_BUILD)/jtx_final.v $(SYNTH_DIR)/jtx.v $(EQUIV_FILES)
	$(call run-equivalence,$(FLOW_BUILD)/equiv/final,$(FLOW_BUILD)/jtx_final.v,$(SYNTH_DIR))
	touch $@

equiv-final: $(FLOW_BUILD)/equiv/final.pass

# clock tree, with repair and detailed placement of the placed design first
$(FLOW_BUILD)/cts.hash: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/3_3_place_gp.odb $(SDC_FILE) $(FLOW_DIR)/config.mk $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_BUILD)/cts.hash
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

cts: $(FLOW_RESULTS)/4_cts.odb

# routing
$(FLOW_BUILD)/route.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/config.mk $(ROUTE_HOOK_FILES),$(FLOW_SETTINGS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_BUILD)/route.hash
	$(FLOW_MAKE) do-route

route: $(FLOW_RESULTS)/5_route.odb

# final views
$(FLOW_BUILD)/final.hash: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/final_pre.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_BUILD)/final.hash
	$(FLOW_MAKE) do-finish

$(FLOW_BUILD)/final/jtx.def: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) do-gds
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.def $@
	cp $(FLOW_RESULTS)/6_final.gds $(@D)/jtx.gds
	cp $(FLOW_RESULTS)/6_final.v $(@D)/jtx.v

final: $(FLOW_BUILD)/final/jtx.def

# hand-off views: LEF abstract and one Liberty view a corner
# The views are taken from the routed database as it stands, so make final
# must have run, and this target never rebuilds the layout. Each corner gets a
# session of its own, since a session with several corners gives the fast
# view the slow clock-to-output.
VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEWS_DIR)/jtx.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/jtx_$(corner).lib)

$(FLOW_BUILD)/views.hash: FORCE
	$(call content-hash,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(SDC_FILE) $(FLOW_DIR)/write_abstract.tcl,$(FLOW_SETTINGS))

$(VIEW_FILES) &: $(FLOW_BUILD)/views.hash
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	  SDC_FILE=$(SDC_FILE) SIGNOFF_MODE=func JTX_SDC_DRIVERS=0 \
	  $(call run-layout-script,$(FLOW_DIR)/write_abstract.tcl,$(VIEWS_DIR)/$$corner.log); \
	done
	for view in $(VIEW_FILES); do test -s $$view || { echo "missing view: $$view"; exit 1; }; done

views: $(VIEW_FILES)

# floorplan check on the placed design, and on broken copies that must fail
PLACED_DEF ?= $(FLOW_BUILD)/jtx_place.def
define run-check
	DEF_FILE=$(1) FLOW_CONFIG=$(FLOW_DIR)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(2) 2>&1
endef

check-floorplan: $(PLACED_DEF)
	@mkdir -p $(CHECKS_BUILD)
	@$(call run-check,$<,$(CHECKS_BUILD)/check_floorplan.log); status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan check)' $(CHECKS_BUILD)/check_floorplan.log; exit $$status

# The first copy turns site 0's east SRAM from MX to R0, so its pins face
# away from the channel. The second is the grid step run again on this
# floorplan with release 1.3's grid settings, which leave 102 VSS rails of
# the channel between sites 1 and 2 without a stack under the strap at x
# 124.739 um.
GRID_1_3 := MESH_PITCH=7.2 MESH_SHIFT=-0.6 SRAM_GRID_HALO=2.0
check-floorplan-selftest: $(PLACED_DEF) $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
	@mkdir -p $(CHECKS_BUILD)
	sed -E 's/^( *- site\\\[0\\\]\.u_bank\.u_sram1\.u_ram fakeram_256x128 .*\)) FS ;/\1 N ;/' $< \
	  > $(CHECKS_BUILD)/floorplan_turned.def
	! cmp -s $< $(CHECKS_BUILD)/floorplan_turned.def
	$(call run-check,$(CHECKS_BUILD)/floorplan_turned.def,$(CHECKS_BUILD)/floorplan_turned.log); \
	  status=$$?; grep '^FAIL' $(CHECKS_BUILD)/floorplan_turned.log; \
	  test $$status -ne 0 && grep -q '^FAIL orientation_0' $(CHECKS_BUILD)/floorplan_turned.log
	DB_FILE=$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb PDN_TCL=$(FLOW_DIR)/pdn.tcl \
	  BAD_DEF=$(CHECKS_BUILD)/floorplan_grid_1_3.def $(GRID_1_3) \
	  $(call run-layout-script,tests/faults/grid_rerun.tcl,$(CHECKS_BUILD)/floorplan_grid_1_3_build.log)
	$(call run-check,$(CHECKS_BUILD)/floorplan_grid_1_3.def,$(CHECKS_BUILD)/floorplan_grid_1_3.log); \
	  status=$$?; grep '^FAIL rail_stacks' $(CHECKS_BUILD)/floorplan_grid_1_3.log; \
	  test $$status -ne 0 && grep -Eq '^FAIL rail_stacks: .*VSS [0-9]+ rails, [0-9]+ straps over rails, [0-9]+ stacks, 102 rails short .*no stack under the strap at 124\.739' \
	    $(CHECKS_BUILD)/floorplan_grid_1_3.log

# metal-only ECO stage and the digest of the routed base
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/checks_channels.mk
