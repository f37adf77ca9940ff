ifndef REV3_MK

REV3_MK := 1
REV3_WORK := $(FLOW_WORK)/rev3
REV3_DIR := $(PROJECT_DIR)/eco/rev3
REV3_SRC := $(REV3_WORK)/src

# the changed RTL and bench: a copy of the sources with the third revision's patches applied
REV3_SOURCES := $(shell cd $(PROJECT_DIR) && find rtl model tb tests designs -type f) design.json
$(REV3_SRC)/patched: $(addprefix $(PROJECT_DIR)/,$(REV3_SOURCES)) $(REV3_DIR)/rtl.patch $(REV3_DIR)/bench.patch
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cd $(PROJECT_DIR) && cp -r --parents $(REV3_SOURCES) $(REV3_SRC)
	patch -p1 -s -d $(REV3_SRC) < $(REV3_DIR)/rtl.patch
	patch -p1 -s -d $(REV3_SRC) < $(REV3_DIR)/bench.patch
	touch $@

.PHONY: rev3-src
rev3-src: $(REV3_SRC)/patched

rev3_rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(REV3_DIR)/$(1).json'))['files']))"))

# synthesis of the changed top, with the same script and settings as the first revision's
$(if $(wildcard $(REV3_DIR)/l1d_cache.json),$(eval $(call synth_level,l1d_cache,l1d_bank,$(REV3_WORK),$(call rev3_rtl_files,l1d_cache),synth-rev3)))
$(REV3_WORK)/keys/rtl.key: $(REV3_SRC)/patched

rev3_results = $(REV3_WORK)/$(1)/results/asap7/$(1)/rev3
rev3_libs = $(subst $(FLOW_WORK)/l1d_bank/views/,$(REV3_WORK)/l1d_bank/views/,$(call $(2)_libs,$(1)))
rev3_parasitics = $(FLOW_WORK)/signoff/$(1)_eco/parasitics

# The cones of the registers that the change alters, from the netlist synthesized from the
# changed RTL against the one from the unchanged RTL.
REV3_CONE := $(REV3_WORK)/l1d_cache/cone.tcl
$(REV3_CONE): $(REV3_WORK)/synth/l1d_cache.v $(FLOW_WORK)/l1d_cache/synth/l1d_cache.v $(PROJECT_DIR)/eco/rev3_cone.py
	mkdir -p $(@D)
	python3 $(PROJECT_DIR)/eco/rev3_cone.py --before $(FLOW_WORK)/l1d_cache/synth/l1d_cache.v --after $< \
	  --lef $(CELL_LEFS) $(macro_lefs_l1d_cache) --liberty $(ASAP7_NLDM) --out $@

rev3_inputs_l1d_bank :=
rev3_inputs_l1d_cache := $(REV3_CONE) $(REV3_WORK)/l1d_bank/views/l1d_bank_slow.lib $(REV3_WORK)/l1d_bank/views/l1d_bank_fast.lib \
  $(REV3_WORK)/l1d_bank/views/l1d_bank.lef $(REV3_WORK)/l1d_bank/l1d_bank_final.gds
rev3_cone_l1d_cache := $(REV3_CONE)
rev3_orfs_l1d_cache := BANK_VIEWS=$(REV3_WORK)/l1d_bank/views ADDITIONAL_GDS=$(REV3_WORK)/l1d_bank/l1d_bank_final.gds

# $(call rev3_run,LEVEL,SCRIPT,VARIABLES)
rev3_run = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SDC=$(ECO_DIR)/constraints/$(1).sdc ECO_SLOW_LIBS='$(call rev3_libs,$(1),slow)' ECO_FAST_LIBS='$(call rev3_libs,$(1),fast)' \
  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_SIGNAL_LAYERS=$(call eco_setting,$(1),MIN_ROUTING_LAYER)-$(call eco_setting,$(1),MAX_ROUTING_LAYER) \
  ECO_CLOCK_LAYERS=$(call eco_setting,$(1),MIN_CLK_ROUTING_LAYER)-$(call eco_setting,$(1),MAX_ROUTING_LAYER) \
  ECO_RESULTS=$(call rev3_results,$(1)) ECO_REPORTS=$(REV3_WORK)/$(1)/reports ECO_SPEF_OUT=$(REV3_WORK)/$(1)/reports/$(2).spef \
  REV3_CONE=$(rev3_cone_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(flow_run) $(ECO_DIR)/$(2).tcl > $(REV3_WORK)/$(1)/reports/$(2).log 2>&1 && grep "^eco:" $(REV3_WORK)/$(1)/reports/$(2).log || \
  { grep "^eco:\|Error" $(REV3_WORK)/$(1)/reports/$(2).log; false; }

# $(call rev3_level,LEVEL)
define rev3_level
$(REV3_WORK)/$(1)/keys/rev3.key: $(ECO_WORK)/$(1)/done/eco $(call rev3_parasitics,$(1))/SS.spef $(call rev3_parasitics,$(1))/FF.spef \
  $(rev3_inputs_$(1)) FORCE
	@$$(call content_key,$$@,$(call eco_results,$(1))/6_final.odb $(call rev3_parasitics,$(1))/SS.spef $(call rev3_parasitics,$(1))/FF.spef \
	  $(addprefix $(ECO_DIR)/,rev3.tcl load.tcl check.tcl constraints/$(1).sdc) $(PROJECT_DIR)/flow/$(1)/config.mk $(rev3_inputs_$(1)),$(FLOW_DONT_USE))

# One pass adds the cones and the spare groups, and the check on parasitics extracted afresh
# must then find every target met.
$(REV3_WORK)/$(1)/done/rev3: $(REV3_WORK)/$(1)/keys/rev3.key
	rm -rf $(REV3_WORK)/$(1)/results $(REV3_WORK)/$(1)/reports $(REV3_WORK)/$(1)/logs $(REV3_WORK)/$(1)/objects
	mkdir -p $(REV3_WORK)/$(1)/reports
	@$$(call rev3_run,$(1),rev3,ECO_ODB=$(call eco_results,$(1))/6_final.odb \
	  ECO_SLOW_SPEF=$(call rev3_parasitics,$(1))/SS.spef ECO_FAST_SPEF=$(call rev3_parasitics,$(1))/FF.spef)
	@$$(call rev3_run,$(1),check,ECO_ODB=$(call rev3_results,$(1))/6_1_fill.odb)
	$$(call orfs,$(1)) WORK_HOME=$(REV3_WORK)/$(1) FLOW_VARIANT=rev3 $(rev3_orfs_$(1)) do-6_report do-gds
	cp $(call rev3_results,$(1))/6_final.def $(REV3_WORK)/$(1)/$(1)_final.def
	cp $(call rev3_results,$(1))/6_final.gds $(REV3_WORK)/$(1)/$(1)_final.gds
	@mkdir -p $$(dir $$@) && touch $$@

# views of the third revision, each corner in a session of its own; the abstract must be the
# first revision's
$(addprefix $(REV3_WORK)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib) &: $(REV3_WORK)/$(1)/done/rev3 $(call level_views,$(1)) \
  $(PROJECT_DIR)/flow/scripts/views.tcl $(PROJECT_DIR)/flow/scripts/abstract.tcl
	rm -rf $(REV3_WORK)/$(1)/views
	mkdir -p $(REV3_WORK)/$(1)/views
	for corner in slow fast typical; do \
	  case $$$$corner in \
	    slow) libs='$(call rev3_libs,$(1),slow)';; \
	    fast) libs='$(call rev3_libs,$(1),fast)';; \
	    typical) libs='$(call rev3_libs,$(1),typical)';; \
	  esac; \
	  NO_DRIVING_CELLS=1 VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_ODB=$(call rev3_results,$(1))/6_final.odb \
	    VIEW_SDC=$(ECO_DIR)/constraints/$(1).sdc VIEW_OUT=$(REV3_WORK)/$(1)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    $$(flow_run) $(PROJECT_DIR)/flow/scripts/views.tcl > $(REV3_WORK)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done
	cmp $(REV3_WORK)/$(1)/views/$(1).lef $(FLOW_WORK)/$(1)/views/$(1).lef || \
	  { mv $(REV3_WORK)/$(1)/views/$(1).lef $(REV3_WORK)/$(1)/views/$(1).lef.changed; exit 1; }

# the routed layout with each spare group marked at its tie cell
$(REV3_WORK)/$(1)/$(1)_final.png: $(REV3_WORK)/$(1)/done/rev3 $(PROJECT_DIR)/flow/scripts/picture.py
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/flow/scripts/picture.py --def $(REV3_WORK)/$(1)/$(1)_final.def \
	  --lef $(TECHNOLOGY_LEF) $(CELL_LEFS) $(macro_lefs_$(1)) --out $$@ --mark 'spare_g[0-9]+_tielo' \
	  $(if $(filter l1d_cache,$(1)),--width 1600 --small $(REV3_WORK)/$(1)/$(1)_final_small.png,--width 1000)

.PHONY: rev3-$(1) views-rev3-$(1) picture-rev3-$(1)
rev3-$(1): $(REV3_WORK)/$(1)/done/rev3
views-rev3-$(1): $(addprefix $(REV3_WORK)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib)
picture-rev3-$(1): $(REV3_WORK)/$(1)/$(1)_final.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call rev3_level,$(level))))

$(REV3_WORK)/l1d_bank/l1d_bank_final.gds: $(REV3_WORK)/l1d_bank/done/rev3

endif
