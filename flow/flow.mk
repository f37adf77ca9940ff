ifndef FLOW_MK

FLOW_MK := 1
PROJECT_DIR ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(PROJECT_DIR)/build
FLOW_THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# WORK_<level> moves a level's layout stages to another folder, to try them on a copy of its
# placement.
level_work = $(or $(WORK_$(1)),$(FLOW_WORK)/$(1))

# A level is one layout of a design. The 933 MHz grade's levels carry their design's name, and
# another grade's levels set design_, config_, sdc_, design_json_, vts_, bank_, orfs_settings_
# and orfs_step_settings_STEP_ (settings on the flow's command line) for themselves;
# they use the first grade's floorplan, pin, power-grid and clock-tree scripts of their design.
level_design = $(or $(design_$(1)),$(1))
level_config = $(or $(config_$(1)),$(PROJECT_DIR)/flow/$(1)/config.mk)
level_sdc = $(or $(sdc_$(1)),$(PROJECT_DIR)/constraints/$(1).sdc)
level_scripts = $(PROJECT_DIR)/flow/$(call level_design,$(1))
level_vts = $(or $(vts_$(1)),LVT RVT)
level_bank = $(or $(bank_$(1)),l1d_bank)

# The platform's list is replaced, so it has to be given on the command line: every flip-flop
# and clock gate in the netlist comes from synthesis and scan replacement, and repair must not
# add others or use the narrow cells.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# RTL files of a level, as its design description lists them
design_json = $(or $(design_json_$(1)),$(PROJECT_DIR)/$(if $(filter l1d_cache,$(1)),design.json,designs/$(1).json))
rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))'))['files']))"))

# views of the macros and of the placed bank
ASAP7_NLDM := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef
macro_libs_l1d_bank := $(ASAP7_NLDM)/fakeram_256x128.lib
macro_lefs_l1d_bank := $(ASAP7_LEF)/fakeram_256x128.lef
macro_libs_l1d_cache := $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_256x32.lib $(FLOW_WORK)/l1d_bank/views/l1d_bank_slow.lib
macro_lefs_l1d_cache := $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(FLOW_WORK)/l1d_bank/views/l1d_bank.lef
# inputs that are asynchronous to every clock, bounded by set_max_delay alone
async_inputs_l1d_cache := rst_n reg_rst_n

# The bank draws metal outside its outline (its rails and the via stacks on them), which its
# abstract does not show. The top's detailed routing keeps clear of it through obstructions that
# flow/l1d_cache/bank_edges.tcl places from this list of the bank's GDS.
BANK_OVERHANG := $(FLOW_WORK)/l1d_cache/bank_overhang.tcl
$(BANK_OVERHANG): $(FLOW_WORK)/l1d_bank/l1d_bank_final.gds $(FLOW_WORK)/l1d_bank/views/l1d_bank.lef $(PROJECT_DIR)/flow/scripts/macro_overhang.py
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/flow/scripts/macro_overhang.py --gds $< --cell l1d_bank \
	  --lef $(FLOW_WORK)/l1d_bank/views/l1d_bank.lef --out $@
orfs_step_settings_5_2_route_l1d_cache := PRE_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/flow/l1d_cache/bank_edges.tcl \
  BANK_OVERHANG=$(BANK_OVERHANG) BANK_MASTER=l1d_bank
grade_inputs_5_2_route_l1d_cache := $(PROJECT_DIR)/flow/l1d_cache/bank_edges.tcl $(BANK_OVERHANG)

TECHNOLOGY_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
slow_libs = $(foreach vt,$(call level_vts,$(1)),$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(macro_libs_$(1))
fast_libs = $(foreach vt,$(call level_vts,$(1)),$(filter-out %250407.lib.gz,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) $(subst _slow.lib,_fast.lib,$(macro_libs_$(1)))
typical_libs = $(foreach vt,$(call level_vts,$(1)),$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) $(subst _slow.lib,_typical.lib,$(macro_libs_$(1)))

# A stage runs again when the content of its inputs, or of an earlier stage's, has changed.
# $(call content_key,KEY,FILES,WORDS)
content_key = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# The flow's goals of one call copy each other's results, so they run one at a time under make -j too.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call level_config,$(1)) WORK_HOME=$(call level_work,$(1)) \
  PROJECT_DIR=$(PROJECT_DIR) FLOW_WORK=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 CTS_ARGS='$(cts_options_$(1))' $(orfs_settings_$(1))
orfs_results = $(call level_work,$(1))/results/asap7/$(1)/base
# the routed database that a level hands on, and the stages that write it and its GDS; a grade
# may set final_, final_done_ and final_gds_done_ to a later stage of its own
level_final = $(or $(final_$(1)),$(call orfs_results,$(1)))
level_final_done = $(or $(final_done_$(1)),$(call level_work,$(1))/done/6_report)
level_final_gds_done = $(or $(final_gds_done_$(1)),$(call level_work,$(1))/done/gds)
flow_run = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

# files that each stage reads beyond the earlier stages
# A grade's own settings and scripts for a stage are listed in grade_inputs_STEP_LEVEL.
step_inputs_1_synth = $(call level_config,$(1)) $(call level_sdc,$(1))
step_inputs_2_1_floorplan = $(call level_scripts,$(1))/outline.tcl $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
step_inputs_2_2_floorplan_macro = $(call level_scripts,$(1))/macros.tcl
step_inputs_2_4_floorplan_pdn = $(call level_scripts,$(1))/pdn.tcl
step_inputs_3_1_place_gp_skip_io = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl $(wildcard $(call level_scripts,$(1))/regions.tcl)
step_inputs_3_2_place_iop = $(call level_scripts,$(1))/pins.tcl
step_inputs_3_4_place_resized = $(wildcard $(call level_scripts,$(1))/release_regions.tcl)
step_inputs_4_1_cts = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl $(PROJECT_DIR)/flow/scripts/cts_post.tcl \
  $(wildcard $(call level_scripts,$(1))/clock_trunk.tcl $(call level_scripts,$(1))/clock_gate_tap.tcl)
step_inputs_5_1_grt = $(wildcard $(call level_scripts,$(1))/route_margins.tcl)
step_inputs_gds = $(if $(filter l1d_cache,$(call level_design,$(1))),$(FLOW_WORK)/$(call level_bank,$(1))/$(call level_bank,$(1))_final.gds)
step_words_4_1_cts = $(cts_options_$(1))
step_then_2_4_floorplan_pdn = do-2_floorplan do-2_floorplan.sdc
step_then_3_5_place_dp = do-3_place do-3_place.sdc
step_then_4_1_cts = do-4_cts
step_then_5_3_fillcell = do-5_route do-5_route.sdc
step_then_6_1_fill = do-6_1_fill.sdc
step_then_6_report = do-6_final.sdc

# $(call flow_step,LEVEL,STEP,EARLIER STEP)
define flow_step
$(call level_work,$(1))/keys/$(2).key: $(call level_work,$(1))/keys/$(3).key FORCE
	@$$(call content_key,$$@,$$< $(call step_inputs_$(2),$(1)) $(grade_inputs_$(2)_$(1)),$$(strip $$(call step_words_$(2),$(1)) $(subst ',,$(orfs_step_settings_$(2)_$(1)))))

$(call level_work,$(1))/done/$(2): $(call level_work,$(1))/keys/$(2).key $(call level_work,$(1))/done/$(3)
	$$(call orfs,$(1)) $(orfs_step_settings_$(2)_$(1)) do-$(2) $(step_then_$(2))
	@mkdir -p $$(dir $$@) && touch $$@
endef

# $(call flow_level,LEVEL)
define flow_level
$(call level_work,$(1))/keys/synth.key: $(call level_work,$(1))/synth/$(call level_design,$(1)).v
	@$$(call content_key,$$@,$$<,)

$(call level_work,$(1))/keys/1_synth.key: $(call level_work,$(1))/keys/synth.key FORCE
	@$$(call content_key,$$@,$$< $(call step_inputs_1_synth,$(1)) $(grade_inputs_1_synth_$(1)),$(strip $(FLOW_DONT_USE) $(FLOW_THREADS) $(subst ',,$(orfs_settings_$(1)))))

$(call level_work,$(1))/done/1_synth: $(call level_work,$(1))/keys/1_synth.key
	mkdir -p $(call orfs_results,$(1))
	cp $(call level_work,$(1))/synth/$(call level_design,$(1)).v $(call orfs_results,$(1))/1_2_yosys.v
	cp $(call level_sdc,$(1)) $(call orfs_results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth
	@mkdir -p $$(dir $$@) && touch $$@

$(call level_work,$(1))/$(1)_%.def: $(call level_work,$(1))/done/% $(PROJECT_DIR)/flow/scripts/export.tcl
	EXPORT_ODB=$(call orfs_results,$(1))/$$*.odb EXPORT_STEM=$(call level_work,$(1))/$(1)_$$* $$(flow_run) $(PROJECT_DIR)/flow/scripts/export.tcl

# setup and hold of the placed design at the slow corner
$(call level_work,$(1))/reports/timing_3_5.summary: $(call level_work,$(1))/done/3_5_place_dp $(PROJECT_DIR)/flow/scripts/report_timing.tcl \
  $(call level_sdc,$(1))
	SIGNOFF_MODE=func REPORT_ODB=$(call orfs_results,$(1))/3_5_place_dp.odb REPORT_SDC=$(call level_sdc,$(1)) \
	  REPORT_LIBS='$(call slow_libs,$(1))' REPORT_OUT=$(call level_work,$(1))/reports/timing_3_5 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(flow_run) $(PROJECT_DIR)/flow/scripts/report_timing.tcl
	cat $$@

# the routed database as DEF, before extraction, and the GDS streamed from it
$(call level_work,$(1))/$(1)_final.def: $(call level_final_done,$(1))
	cp $(call level_final,$(1))/6_final.def $$@

$(call level_work,$(1))/$(1)_final.gds: $(call level_final_gds_done,$(1))
	cp $(call level_final,$(1))/6_final.gds $$@

# a top's GDS takes in its bank's
$(call level_work,$(1))/keys/gds.key: $(call step_inputs_gds,$(1))

# labelled picture of the routed layout, and for the top a small one with outlines alone
$(call level_work,$(1))/$(1)_final.png: $(call level_work,$(1))/$(1)_final.def $(PROJECT_DIR)/flow/scripts/picture.py
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/flow/scripts/picture.py --def $$< --lef $(TECHNOLOGY_LEF) $(CELL_LEFS) $(macro_lefs_$(1)) \
	  --out $$@ $(if $(filter l1d_cache,$(call level_design,$(1))),--width 1600 --small $(call level_work,$(1))/$(1)_final_small.png,--width 1000)

# constraints, macros and supplies after global placement, in both modes
$(call level_work,$(1))/checks/3_3_place_gp.passed: $(call level_work,$(1))/done/3_3_place_gp $(PROJECT_DIR)/flow/scripts/checks.tcl \
  $(call level_sdc,$(1))
	mkdir -p $(call level_work,$(1))/checks
	for mode in func shift; do \
	  SIGNOFF_MODE=$$$$mode CHECK_ASYNC_INPUTS='$(async_inputs_$(call level_design,$(1)))' CHECK_ODB=$(call orfs_results,$(1))/3_3_place_gp.odb CHECK_SDC=$(call level_sdc,$(1)) \
	    CHECK_LIBS='$(call slow_libs,$(1))' $$(flow_run) $(PROJECT_DIR)/flow/scripts/checks.tcl \
	    > $(call level_work,$(1))/checks/3_3_place_gp_$$$$mode.log 2>&1 || { grep "^check:" $(call level_work,$(1))/checks/3_3_place_gp_$$$$mode.log; exit 1; }; \
	done
	touch $$@

# floorplan and scan targets of a placed stage
$(call level_work,$(1))/checks/floorplan_%.passed: $(call level_work,$(1))/$(1)_%.def $(PROJECT_DIR)/scripts/check_floorplan.py \
  $(call level_config,$(1))
	mkdir -p $(call level_work,$(1))/checks
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) --def $$< --config $(call level_config,$(1)) \
	  --lef $(CELL_LEFS) $(macro_lefs_$(1))
	touch $$@

.PHONY: floorplan-$(1) place-gp-$(1) place-$(1) timing-$(1) checks-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) picture-$(1)
checks-$(1): $(call level_work,$(1))/checks/3_3_place_gp.passed $(call level_work,$(1))/checks/floorplan_3_3_place_gp.passed
timing-$(1): $(call level_work,$(1))/reports/timing_3_5.summary
floorplan-$(1): $(call level_work,$(1))/done/2_4_floorplan_pdn
place-gp-$(1): $(call level_work,$(1))/$(1)_3_3_place_gp.def
place-$(1): $(call level_work,$(1))/$(1)_3_5_place_dp.def
cts-$(1): $(call level_work,$(1))/done/4_1_cts
grt-$(1): $(call level_work,$(1))/done/5_1_grt
route-$(1): $(call level_work,$(1))/done/5_3_fillcell
final-$(1): $(call level_work,$(1))/$(1)_final.def $(call level_work,$(1))/$(1)_final.gds
picture-$(1): $(call level_work,$(1))/$(1)_final.png
endef

# each stage after the one that it follows
FLOW_STEPS := 2_1_floorplan:1_synth 2_2_floorplan_macro:2_1_floorplan 2_3_floorplan_tapcell:2_2_floorplan_macro \
  2_4_floorplan_pdn:2_3_floorplan_tapcell 3_1_place_gp_skip_io:2_4_floorplan_pdn 3_2_place_iop:3_1_place_gp_skip_io \
  3_3_place_gp:3_2_place_iop 3_4_place_resized:3_3_place_gp 3_5_place_dp:3_4_place_resized 4_1_cts:3_5_place_dp \
  5_1_grt:4_1_cts 5_2_route:5_1_grt 5_3_fillcell:5_2_route 6_1_fill:5_3_fillcell 6_report:6_1_fill gds:6_report
# $(call flow_chain,LEVEL): every stage of a level, and its views
flow_chain = $(eval $(call flow_level,$(1)))$(foreach step,$(FLOW_STEPS),$(eval $(call flow_step,$(1),$(firstword $(subst :, ,$(step))),$(lastword $(subst :, ,$(step))))))$(eval $(call views_level,$(1)))

# A level's abstract and timing views of the routed database, each corner in a session of its
# own, from constraints without driving cells. The bank's serve the top, the top's the hand-off,
# and the typical views serve sign-off alone.
level_views = $(addprefix $(FLOW_WORK)/$(1)/views/$(call level_design,$(1)),.lef _slow.lib _fast.lib _typical.lib)

# $(call views_level,LEVEL)
define views_level
$(call level_views,$(1)) &: $(call level_final_done,$(1)) $(PROJECT_DIR)/flow/scripts/views.tcl $(PROJECT_DIR)/flow/scripts/abstract.tcl \
  $(call level_sdc,$(1)) $(filter $(FLOW_WORK)/%,$(macro_libs_$(1)))
	mkdir -p $(FLOW_WORK)/$(1)/views
	for corner in slow fast typical; do \
	  case $$$$corner in \
	    slow) libs='$(call slow_libs,$(1))';; \
	    fast) libs='$(call fast_libs,$(1))';; \
	    typical) libs='$(call typical_libs,$(1))';; \
	  esac; \
	  NO_DRIVING_CELLS=1 VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_ODB=$(call level_final,$(1))/6_final.odb \
	    VIEW_SDC=$(call level_sdc,$(1)) VIEW_OUT=$(FLOW_WORK)/$(1)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    $$(flow_run) $(PROJECT_DIR)/flow/scripts/views.tcl > $(FLOW_WORK)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-$(1)
views-$(1): $(call level_views,$(1))
endef

FLOW_LEVELS := l1d_bank l1d_cache
$(foreach level,$(FLOW_LEVELS),$(call flow_chain,$(level)))
$(FLOW_WORK)/l1d_cache/keys/5_2_route.key: $(BANK_OVERHANG)

# The floorplan check must fail on a placed bank with faults put in.
$(FLOW_WORK)/l1d_bank/checks/floorplan_faults.passed: $(FLOW_WORK)/l1d_bank/l1d_bank_3_3_place_gp.def $(PROJECT_DIR)/scripts/check_floorplan.py \
  $(PROJECT_DIR)/tests/check_floorplan_faults.py $(PROJECT_DIR)/tests/fault_harness.py
	python3 $(PROJECT_DIR)/tests/check_floorplan_faults.py --def $< --config $(PROJECT_DIR)/flow/l1d_bank/config.mk \
	  --lef $(CELL_LEFS) $(macro_lefs_l1d_bank)
	touch $@

# The placement check must fail on a placed bank with faults put in its constraints or database.
$(FLOW_WORK)/l1d_bank/checks/placement_faults.passed: $(FLOW_WORK)/l1d_bank/done/3_3_place_gp $(PROJECT_DIR)/flow/scripts/checks.tcl \
  $(PROJECT_DIR)/tests/placement_checks_faults.py $(PROJECT_DIR)/tests/fault_harness.py $(PROJECT_DIR)/constraints/l1d_bank.sdc
	python3 $(PROJECT_DIR)/tests/placement_checks_faults.py --odb $(call orfs_results,l1d_bank)/3_3_place_gp.odb \
	  --sdc $(PROJECT_DIR)/constraints/l1d_bank.sdc --libs $(call slow_libs,l1d_bank) --openroad $(OPENROAD_EXE)
	touch $@

# continuous integration: the bank through global placement, its checks and its equivalence
.PHONY: ci-flow
ci-flow: checks-l1d_bank $(FLOW_WORK)/l1d_bank/checks/floorplan_faults.passed $(FLOW_WORK)/l1d_bank/checks/placement_faults.passed \
  equivalence-l1d_bank

.PHONY: FORCE
FORCE:

endif
