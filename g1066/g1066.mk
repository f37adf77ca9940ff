ifndef G1066_MK

G1066_MK := 1
G1066_DIR := $(PROJECT_DIR)/g1066
G1066_WORK := $(FLOW_WORK)/g1066
G1066_SRC := $(G1066_WORK)/src

# The 1,066 MHz grade: the fourth revision's function at 0.937 ns, laid out again from RTL in the
# released outlines and pins. Its sources are the fourth revision's patched copy with the grade's
# patch, which makes REVISION read 5, and its bench's, which expects 5.
$(G1066_SRC)/patched: $(REV4_SRC)/patched $(G1066_DIR)/rtl.patch $(G1066_DIR)/bench.patch
	rm -rf $(G1066_SRC)
	mkdir -p $(G1066_SRC)
	cd $(REV4_SRC) && cp -r --parents $(REV3_SOURCES) rtl/l1d_tie.sv $(G1066_SRC)
	patch -p1 -s -d $(G1066_SRC) < $(G1066_DIR)/rtl.patch
	patch -p1 -s -d $(G1066_SRC) < $(G1066_DIR)/bench.patch
	touch $@

.PHONY: g1066-src
g1066-src: $(G1066_SRC)/patched

# the grade's two levels, with the first grade's scripts of their designs
G1066_LEVELS := l1d_bank_1066 l1d_cache_1066
design_l1d_bank_1066 := l1d_bank
design_l1d_cache_1066 := l1d_cache
bank_l1d_cache_1066 := l1d_bank_1066
$(foreach level,$(G1066_LEVELS), \
  $(eval config_$(level) := $(G1066_DIR)/flow/$(design_$(level))/config.mk) \
  $(eval sdc_$(level) := $(G1066_DIR)/constraints/$(design_$(level)).sdc) \
  $(eval design_json_$(level) := $(G1066_DIR)/$(design_$(level)).json))
macro_libs_l1d_bank_1066 := $(macro_libs_l1d_bank)
macro_lefs_l1d_bank_1066 := $(macro_lefs_l1d_bank)
macro_libs_l1d_cache_1066 := $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_256x32.lib $(FLOW_WORK)/l1d_bank_1066/views/l1d_bank_slow.lib
macro_lefs_l1d_cache_1066 := $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(FLOW_WORK)/l1d_bank_1066/views/l1d_bank.lef
async_inputs_l1d_cache_1066 := $(async_inputs_l1d_cache)
vts_l1d_cache_1066 := LVT RVT SLVT
G1066_CELL_LEFS := $(CELL_LEFS) $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# LVT is the primary threshold voltage, that of the flip-flops, the clock buffers and the ties that
# the flow adds. Synthesis maps the flip-flops to it.
synth_dont_use_l1d_bank_1066 := DFFHQNx1_ASAP7_75t_R
synth_dont_use_l1d_cache_1066 := DFFHQNx1_ASAP7_75t_R

# The clock trees are built of LVT buffers, the primary threshold voltage.
G1066_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
$(foreach level,$(G1066_LEVELS),$(eval cts_options_$(level) := $(cts_options_$(design_$(level))) -buf_list {$(G1066_CLOCK_BUFFERS)}))

# SLVT serves the repair ahead of placement, which places the port logic by it; the tree's stage
# takes it out again and puts it back only where the setup repair after the tree needs it, and
# global routing's repair has none. The fillers stay the platform's of every threshold voltage,
# since the filler placement needs those of each implant that a row holds.
$(foreach level,$(G1066_LEVELS),$(foreach step,4_1_cts 5_1_grt, \
  $(eval orfs_step_settings_$(step)_$(level) := DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL')))

# each stage's own settings and scripts, besides the first grade's of the design
$(foreach level,$(G1066_LEVELS), \
  $(eval grade_inputs_1_synth_$(level) := $(PROJECT_DIR)/flow/$(design_$(level))/config.mk) \
  $(eval grade_inputs_2_1_floorplan_$(level) := $(G1066_DIR)/flow/$(design_$(level))/floorplan.mk $(G1066_DIR)/flow/outline.tcl) \
  $(eval grade_inputs_3_1_place_gp_skip_io_$(level) := $(G1066_DIR)/flow/$(design_$(level))/place.mk) \
  $(eval grade_inputs_3_2_place_iop_$(level) := $(G1066_DIR)/flow/$(design_$(level))/pins.txt $(G1066_DIR)/flow/released_pins.tcl) \
  $(eval grade_inputs_3_5_place_dp_$(level) := $(G1066_DIR)/flow/spares.tcl) \
  $(eval grade_inputs_4_1_cts_$(level) := $(G1066_DIR)/flow/$(design_$(level))/cts.mk $(G1066_DIR)/flow/cts_pre.tcl \
    $(G1066_DIR)/flow/cts_post.tcl) \
  $(eval grade_inputs_5_1_grt_$(level) := $(G1066_DIR)/flow/$(design_$(level))/route.mk))

grade_rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(G1066_DIR)/$(1).json'))['files']))"))
$(eval $(call synth_level,l1d_bank_1066,,,$(call grade_rtl_files,l1d_bank)))
$(eval $(call synth_level,l1d_cache_1066,l1d_bank,,$(call grade_rtl_files,l1d_cache)))
$(foreach level,$(G1066_LEVELS),$(eval $(FLOW_WORK)/$(level)/keys/rtl.key: $(G1066_SRC)/patched))

# Two stages change the routed level in place, each with timing checked again on parasitics
# extracted afresh. The ECO stage mends the last setup and transition misses with cells of the
# same footprint at another threshold voltage. Leakage recovery then takes cells with more setup
# slack than its margin to a higher threshold voltage of the same footprint. The report and GDS
# follow from the result.
G1066_ECO_MARGIN := 5
# registers clocked later stay within this share of the period of the mean arrival (sign-off's
# limit for registers on the ports' paths is 5%)
G1066_ECO_PORT_SKEW := 0.048
G1066_LEAKAGE_MARGIN := 60
$(foreach level,$(G1066_LEVELS), \
  $(eval final_$(level) := $(call level_work,$(level))/results/asap7/$(level)/leakage) \
  $(eval final_done_$(level) := $(call level_work,$(level))/done/leakage) \
  $(eval final_gds_done_$(level) := $(call level_work,$(level))/done/leakage))

# $(call routed_run,LEVEL,SCRIPT,INPUT ODB,OUTPUT ODB,VARIABLES)
routed_run = ROUTED_SLOW_LIBS='$(call slow_libs,$(1))' ROUTED_FAST_LIBS='$(call fast_libs,$(1))' \
  ROUTED_TYPICAL_LIBS='$(call typical_libs,$(1))' ROUTED_ODB=$(3) ROUTED_SDC=$(call level_sdc,$(1)) ROUTED_ODB_OUT=$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(5) $(flow_run) $(G1066_DIR)/flow/$(2).tcl > $(call level_work,$(1))/reports/$(2).log 2>&1 || \
  { grep "^$(2):\|Error" $(call level_work,$(1))/reports/$(2).log; exit 1; }; grep "^$(2):" $(call level_work,$(1))/reports/$(2).log

# $(call routed_stages,LEVEL)
define routed_stages
$(call level_work,$(1))/keys/eco.key: $(call level_work,$(1))/keys/6_report.key FORCE
	@$$(call content_key,$$@,$$< $(addprefix $(G1066_DIR)/flow/,eco.tcl routed_load.tcl) $(call level_sdc,$(1)) \
	  $(filter $(FLOW_WORK)/%,$(macro_libs_$(1))),$(G1066_ECO_MARGIN) $(G1066_ECO_PORT_SKEW))

$(call level_work,$(1))/done/eco: $(call level_work,$(1))/keys/eco.key $(call level_work,$(1))/done/6_report
	rm -rf $(call level_work,$(1))/results/asap7/$(1)/eco
	mkdir -p $(call level_work,$(1))/results/asap7/$(1)/eco $(call level_work,$(1))/reports
	$$(call routed_run,$(1),eco,$(call orfs_results,$(1))/6_final.odb,$(call level_work,$(1))/results/asap7/$(1)/eco/6_final.odb,\
	  ECO_SETUP_MARGIN=$(G1066_ECO_MARGIN) ECO_PORT_SKEW=$(G1066_ECO_PORT_SKEW))
	@mkdir -p $$(dir $$@) && touch $$@

$(call level_work,$(1))/keys/leakage.key: $(call level_work,$(1))/keys/eco.key FORCE
	@$$(call content_key,$$@,$$< $(addprefix $(G1066_DIR)/flow/,leakage.tcl routed_load.tcl),$(G1066_LEAKAGE_MARGIN))

$(call level_work,$(1))/done/leakage: $(call level_work,$(1))/keys/leakage.key $(call level_work,$(1))/done/eco $(call step_inputs_gds,$(1))
	rm -rf $(final_$(1))
	mkdir -p $(final_$(1))
	$$(call routed_run,$(1),leakage,$(call level_work,$(1))/results/asap7/$(1)/eco/6_final.odb,$(final_$(1))/6_1_fill.odb,\
	  LEAKAGE_SETUP_MARGIN=$(G1066_LEAKAGE_MARGIN) LEAKAGE_SETUP_FLOOR=0)
	cp $(call orfs_results,$(1))/6_1_fill.sdc $(final_$(1))/6_1_fill.sdc
	$$(call orfs,$(1)) FLOW_VARIANT=leakage do-6_report do-gds
	@mkdir -p $$(dir $$@) && touch $$@
endef
$(foreach level,$(G1066_LEVELS),$(eval $(call routed_stages,$(level))))

$(foreach level,$(G1066_LEVELS),$(call flow_chain,$(level)))

$(eval $(call equivalence_level,l1d_bank_1066,clk,))
$(eval $(call equivalence_level,l1d_cache_1066,clk reg_clk,l1d_bank))

# The released pins of each level, as shapes, written from the first grade's routed DEF; the grade
# places its pins by them, and its floorplan check holds its layout to them.
.PHONY: released-pins
released-pins: $(FLOW_WORK)/l1d_bank/l1d_bank_final.def $(FLOW_WORK)/l1d_cache/l1d_cache_final.def
	for level in l1d_bank l1d_cache; do \
	  python3 $(PROJECT_DIR)/scripts/released_pins.py write --level $$level --def $(FLOW_WORK)/$$level/$${level}_final.def \
	    --out $(G1066_DIR)/flow/$$level/pins.txt || exit 1; \
	done

# the grade's own checks on what its sign-off left, as for the fourth revision
G1066_CHECKS_WORK := $(FLOW_WORK)/checks/g1066
G1066_TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache_1066/layout/final.v
G1066_BANK_NETLIST ?= $(SIGNOFF_OUT)/l1d_bank_1066/layout/final.v
G1066_TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache_1066/parasitics/{corner}.spef
G1066_BANK_SPEF ?= $(SIGNOFF_OUT)/l1d_bank_1066/parasitics/{corner}.spef
G1066_TOP_DEF ?= $(SIGNOFF_OUT)/l1d_cache_1066/layout/final.def
G1066_BANK_DEF ?= $(SIGNOFF_OUT)/l1d_bank_1066/layout/final.def
G1066_FLAT_REPORTS := $(call flat_reports,$(G1066_CHECKS_WORK))
$(eval $(call flat_sessions,$(G1066_CHECKS_WORK),--top-netlist $(G1066_TOP_NETLIST) --bank-netlist $(G1066_BANK_NETLIST) \
  --top-spef $(G1066_TOP_SPEF) --bank-spef $(G1066_BANK_SPEF),$(G1066_DIR)/constraints/l1d_cache.sdc,FORCE))
$(eval $(call flat_checks,g1066,$(G1066_FLAT_REPORTS)))

.PHONY: slvt-share-g1066 hold-buffers-g1066 spare-groups-g1066 scan-shift-g1066 floorplan-g1066 own-checks-g1066
slvt-share-g1066:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(G1066_BANK_NETLIST) l1d_cache=$(G1066_TOP_NETLIST)

# the spare groups are laid out with the grade, so they count with its hold cells
hold-buffers-g1066:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py --with-spares l1d_bank=$(G1066_BANK_NETLIST) l1d_cache=$(G1066_TOP_NETLIST)

spare-groups-g1066:
	python3 $(PROJECT_DIR)/scripts/spare_groups.py --used /dev/null l1d_bank=$(G1066_BANK_DEF) l1d_cache=$(G1066_TOP_DEF) \
	  --lef $(TECHNOLOGY_LEF) $(G1066_CELL_LEFS) $(macro_lefs_l1d_cache_1066)

scan-shift-g1066:
	for level in l1d_bank l1d_cache; do \
	  python3 $(PROJECT_DIR)/scripts/scan_shift.py --level $$level --top-netlist $(G1066_TOP_NETLIST) --bank-netlist $(G1066_BANK_NETLIST) \
	    --jobs $(CHECK_THREADS) --work $(G1066_CHECKS_WORK)/scan/$$level || exit 1; \
	done

floorplan-g1066:
	python3 $(PROJECT_DIR)/scripts/released_pins.py check --def $(G1066_BANK_DEF) --pins $(G1066_DIR)/flow/l1d_bank/pins.txt
	python3 $(PROJECT_DIR)/scripts/released_pins.py check --def $(G1066_TOP_DEF) --pins $(G1066_DIR)/flow/l1d_cache/pins.txt
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level l1d_bank_1066 --def $(G1066_BANK_DEF) --config $(config_l1d_bank_1066) \
	  --lef $(G1066_CELL_LEFS) $(macro_lefs_l1d_bank_1066)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level l1d_cache_1066 --def $(G1066_TOP_DEF) --config $(config_l1d_cache_1066) \
	  --lef $(G1066_CELL_LEFS) $(macro_lefs_l1d_cache_1066)

own-checks-g1066: flat-timing-g1066 clock-tree-g1066 clock-slew-g1066 slvt-share-g1066 hold-buffers-g1066 spare-groups-g1066 \
  scan-shift-g1066 floorplan-g1066 metal-spacing-g1066

# the grade's routed top with its LVT cells blue and its SLVT cells red
$(FLOW_WORK)/l1d_cache_1066/l1d_cache_1066_vt.png: $(FLOW_WORK)/l1d_cache_1066/l1d_cache_1066_final.def $(PROJECT_DIR)/flow/scripts/picture.py
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/flow/scripts/picture.py --def $< --vt --width 1600 --out $@ \
	  --lef $(TECHNOLOGY_LEF) $(G1066_CELL_LEFS) $(macro_lefs_l1d_cache_1066)

.PHONY: picture-vt-g1066
picture-vt-g1066: $(FLOW_WORK)/l1d_cache_1066/l1d_cache_1066_vt.png

# The floorplan check must fail on the grade's placed bank with faults put in, a narrower outline
# among them.
$(FLOW_WORK)/l1d_bank_1066/checks/floorplan_faults.passed: $(FLOW_WORK)/l1d_bank_1066/l1d_bank_1066_3_3_place_gp.def \
  $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/tests/check_floorplan_faults.py $(PROJECT_DIR)/tests/fault_harness.py
	python3 $(PROJECT_DIR)/tests/check_floorplan_faults.py --level l1d_bank_1066 --def $< --config $(config_l1d_bank_1066) \
	  --lef $(CELL_LEFS) $(macro_lefs_l1d_bank_1066)
	touch $@

# continuous integration: the grade's bank through global placement, its checks and its equivalence
.PHONY: ci-flow-g1066
ci-flow-g1066: checks-l1d_bank_1066 $(FLOW_WORK)/l1d_bank_1066/checks/floorplan_faults.passed equivalence-l1d_bank_1066

# The gap study: the third revision's bank and the fourth revision's top as signed off, timed flat
# with the grade's constraints, each endpoint's worst path sorted into path classes.
$(G1066_WORK)/gap/table.txt: $(addprefix $(PROJECT_DIR)/scripts/,gap_study.py gap_study.tcl flat_load.tcl flat_sta.py) \
  $(G1066_DIR)/constraints/l1d_cache.sdc
	python3 $(PROJECT_DIR)/scripts/gap_study.py --tool $(FLAT_STA) --top-netlist $(REV4_TOP_NETLIST) --bank-netlist $(REV3_BANK_NETLIST) \
	  --top-spef $(REV4_TOP_SPEF) --bank-spef $(REV3_BANK_SPEF) --sdc $(G1066_DIR)/constraints/l1d_cache.sdc \
	  --work $(G1066_WORK)/gap --out $@

.PHONY: gap-study-g1066
gap-study-g1066: $(G1066_WORK)/gap/table.txt
	cat $<

endif
