ifndef REV4_MK

REV4_MK := 1
REV4_WORK := $(FLOW_WORK)/rev4
REV4_DIR := $(PROJECT_DIR)/eco/rev4
REV4_SRC := $(REV4_WORK)/src

# The changed RTL and bench: a copy of the third revision's patched sources with the fourth
# revision's patches applied, in a folder of its own, because the top's levels check compares the
# top's RTL with the files that the bank's run recorded.
$(REV4_SRC)/patched: $(REV3_SRC)/patched $(REV4_DIR)/rtl.patch $(REV4_DIR)/bench.patch
	rm -rf $(REV4_SRC)
	mkdir -p $(REV4_SRC)
	cd $(REV3_SRC) && cp -r --parents $(REV3_SOURCES) rtl/l1d_tie.sv $(REV4_SRC)
	patch -p1 -s -d $(REV4_SRC) < $(REV4_DIR)/rtl.patch
	patch -p1 -s -d $(REV4_SRC) < $(REV4_DIR)/bench.patch
	touch $@

.PHONY: rev4-src
rev4-src: $(REV4_SRC)/patched

rev4_rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(REV4_DIR)/$(1).json'))['files']))"))

# synthesis of the changed top, with the same script and settings as the first revision's
$(if $(wildcard $(REV4_DIR)/l1d_cache.json),$(eval $(call synth_level,l1d_cache,l1d_bank,$(REV4_WORK),$(call rev4_rtl_files,l1d_cache),synth-rev4)))
$(REV4_WORK)/keys/rtl.key: $(REV4_SRC)/patched

# the metal-only change of the third revision's top; its bank is the third revision's
rev4_results = $(REV4_WORK)/l1d_cache/results/asap7/l1d_cache/rev4
REV4_START := $(call rev3_results,l1d_cache)/6_final.odb
REV4_START_SPEF := $(REV3_WORK)/l1d_cache/reports/check.spef
REV4_BANK := $(REV3_WORK)/l1d_bank
rev4_inputs := $(REV4_BANK)/views/l1d_bank_slow.lib $(REV4_BANK)/views/l1d_bank_fast.lib $(REV4_BANK)/views/l1d_bank.lef \
  $(REV4_BANK)/l1d_bank_final.gds

# $(call rev4_run,SCRIPT,VARIABLES[,WORK])
rev4_run = ECO_SDC=$(ECO_DIR)/constraints/l1d_cache.sdc ECO_SLOW_LIBS='$(call rev3_libs,l1d_cache,slow)' \
  ECO_FAST_LIBS='$(call rev3_libs,l1d_cache,fast)' ECO_DONT_USE='$(FLOW_DONT_USE)' \
  ECO_SIGNAL_LAYERS=$(call eco_setting,l1d_cache,MIN_ROUTING_LAYER)-$(call eco_setting,l1d_cache,MAX_ROUTING_LAYER) \
  ECO_CLOCK_LAYERS=$(call eco_setting,l1d_cache,MIN_CLK_ROUTING_LAYER)-$(call eco_setting,l1d_cache,MAX_ROUTING_LAYER) \
  ECO_RESULTS=$(or $(3),$(REV4_WORK)/l1d_cache)/results/asap7/l1d_cache/rev4 ECO_REPORTS=$(or $(3),$(REV4_WORK)/l1d_cache)/reports \
  ECO_SPEF_OUT=$(or $(3),$(REV4_WORK)/l1d_cache)/reports/$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
  $(flow_run) $(ECO_DIR)/$(1).tcl > $(or $(3),$(REV4_WORK)/l1d_cache)/reports/$(1).log 2>&1 && \
  grep "^eco:" $(or $(3),$(REV4_WORK)/l1d_cache)/reports/$(1).log || \
  { grep "^eco:\|Error" $(or $(3),$(REV4_WORK)/l1d_cache)/reports/$(1).log; false; }

$(REV4_WORK)/l1d_cache/keys/rev4.key: $(REV3_WORK)/l1d_cache/done/rev3 $(rev4_inputs) FORCE
	@$(call content_key,$@,$(REV4_START) $(REV4_START_SPEF) $(addprefix $(ECO_DIR)/,rev4.tcl load.tcl check.tcl constraints/l1d_cache.sdc) \
	  $(PROJECT_DIR)/flow/l1d_cache/config.mk $(rev4_inputs),$(FLOW_DONT_USE))

# one pass connects the spare cells and routes the changed nets, and the check on parasitics
# extracted afresh must then find every target met
$(REV4_WORK)/l1d_cache/done/rev4: $(REV4_WORK)/l1d_cache/keys/rev4.key
	rm -rf $(REV4_WORK)/l1d_cache/results $(REV4_WORK)/l1d_cache/reports $(REV4_WORK)/l1d_cache/logs $(REV4_WORK)/l1d_cache/objects
	mkdir -p $(REV4_WORK)/l1d_cache/reports
	@$(call rev4_run,rev4,ECO_ODB=$(REV4_START) ECO_SLOW_SPEF=$(REV4_START_SPEF))
	@$(call rev4_run,check,ECO_ODB=$(rev4_results)/6_1_fill.odb)
	$(call orfs,l1d_cache) WORK_HOME=$(REV4_WORK)/l1d_cache FLOW_VARIANT=rev4 BANK_VIEWS=$(REV4_BANK)/views \
	  ADDITIONAL_GDS=$(REV4_BANK)/l1d_bank_final.gds do-6_report do-gds
	cp $(rev4_results)/6_final.def $(REV4_WORK)/l1d_cache/l1d_cache_final.def
	cp $(rev4_results)/6_final.gds $(REV4_WORK)/l1d_cache/l1d_cache_final.gds
	@mkdir -p $(dir $@) && touch $@

# The stage must stop before routing on a new net over its load limit: here the freeze
# register's QN also drives a buffer of a group at the far end of the register file.
.PHONY: check-selftest-rev4-loads
check-selftest-rev4-loads: $(REV3_WORK)/l1d_cache/done/rev3
	rm -rf $(REV4_WORK)/selftest
	mkdir -p $(REV4_WORK)/selftest/reports
	if $(call rev4_run,rev4,ECO_ODB=$(REV4_START) ECO_SLOW_SPEF=$(REV4_START_SPEF) REV4_PLANTED_NET=29,$(REV4_WORK)/selftest); then \
	  echo "the stage went on with a net over its load limit"; false; fi
	grep "rev4_count_freeze_qn is over its load limit" $(REV4_WORK)/selftest/reports/rev4.log

.PHONY: check-selftest-rev4
check-selftest-rev4: check-selftest-rev4-loads

# views of the fourth revision's top, each corner in a session of its own; the abstract must be
# the earlier revisions'
$(addprefix $(REV4_WORK)/l1d_cache/views/l1d_cache,.lef _slow.lib _fast.lib _typical.lib) &: $(REV4_WORK)/l1d_cache/done/rev4 \
  $(call level_views,l1d_cache) $(PROJECT_DIR)/flow/scripts/views.tcl $(PROJECT_DIR)/flow/scripts/abstract.tcl
	rm -rf $(REV4_WORK)/l1d_cache/views
	mkdir -p $(REV4_WORK)/l1d_cache/views
	for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs='$(call rev3_libs,l1d_cache,slow)';; \
	    fast) libs='$(call rev3_libs,l1d_cache,fast)';; \
	    typical) libs='$(call rev3_libs,l1d_cache,typical)';; \
	  esac; \
	  NO_DRIVING_CELLS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(rev4_results)/6_final.odb \
	    VIEW_SDC=$(ECO_DIR)/constraints/l1d_cache.sdc VIEW_OUT=$(REV4_WORK)/l1d_cache/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(flow_run) $(PROJECT_DIR)/flow/scripts/views.tcl > $(REV4_WORK)/l1d_cache/views/$$corner.log 2>&1 || exit 1; \
	done
	cmp $(REV4_WORK)/l1d_cache/views/l1d_cache.lef $(FLOW_WORK)/l1d_cache/views/l1d_cache.lef || \
	  { mv $(REV4_WORK)/l1d_cache/views/l1d_cache.lef $(REV4_WORK)/l1d_cache/views/l1d_cache.lef.changed; exit 1; }

# the routed top with the used spare cells marked
$(REV4_WORK)/l1d_cache/l1d_cache_final.png: $(REV4_WORK)/l1d_cache/done/rev4 $(PROJECT_DIR)/flow/scripts/picture.py
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/flow/scripts/picture.py --def $(REV4_WORK)/l1d_cache/l1d_cache_final.def \
	  --lef $(TECHNOLOGY_LEF) $(CELL_LEFS) $(macro_lefs_l1d_cache) --out $@ \
	  --mark "$$(sed -n 's/^l1d_cache \(spare_g[0-9]*_[a-z0-9]*\).*/\1/p' $(REV4_WORK)/l1d_cache/reports/spares_used.txt | paste -sd '|')" \
	  --width 1600 --small $(REV4_WORK)/l1d_cache/l1d_cache_final_small.png

.PHONY: rev4-l1d_cache views-rev4-l1d_cache picture-rev4-l1d_cache
rev4-l1d_cache: $(REV4_WORK)/l1d_cache/done/rev4
views-rev4-l1d_cache: $(addprefix $(REV4_WORK)/l1d_cache/views/l1d_cache,.lef _slow.lib _fast.lib _typical.lib)
picture-rev4-l1d_cache: $(REV4_WORK)/l1d_cache/l1d_cache_final.png

endif
