ifndef ECO_MK

ECO_MK := 1
ECO_WORK ?= $(FLOW_WORK)/eco
ECO_DIR := $(PROJECT_DIR)/eco

# The round starts from the first revision's 6_final.odb, from which its signed-off DEF and GDS
# were written, and from the parasitics that its sign-off extracted. ECO_BASE_<level> and
# ECO_PARASITICS_<level> point a run at a copy of them, and ECO_FIRST_VIEWS_<level> at the first
# revision's views, whose LEF must not change.
eco_base = $(or $(ECO_BASE_$(1)),$(call orfs_results,$(1)))
eco_parasitics = $(or $(ECO_PARASITICS_$(1)),$(FLOW_WORK)/signoff/$(1)/parasitics)
eco_first_views = $(or $(ECO_FIRST_VIEWS_$(1)),$(FLOW_WORK)/$(1)/views)
eco_base_done = $(if $(ECO_BASE_$(1)),,$(FLOW_WORK)/$(1)/done/6_report)
eco_first_lef = $(if $(ECO_FIRST_VIEWS_$(1)),,$(call level_views,$(1)))
eco_results = $(ECO_WORK)/$(1)/results/asap7/$(1)/eco

# The top reads the second revision's bank.
ECO_BANK := $(ECO_WORK)/l1d_bank
eco_libs = $(subst $(FLOW_WORK)/l1d_bank/views/,$(ECO_BANK)/views/,$(call $(2)_libs,$(1)))
eco_orfs_l1d_cache := BANK_VIEWS=$(ECO_BANK)/views ADDITIONAL_GDS=$(ECO_BANK)/l1d_bank_final.gds
eco_inputs_l1d_cache := $(ECO_BANK)/views/l1d_bank_slow.lib $(ECO_BANK)/views/l1d_bank_fast.lib $(ECO_BANK)/views/l1d_bank.lef \
  $(ECO_BANK)/l1d_bank_final.gds

# routing layers and repair settings
# Nets that a repair changes are timed on estimates until they are routed again, so slew repair
# aims 5% under the limit.
eco_setting = $(shell sed -n 's/^export $(2) = //p' $(PROJECT_DIR)/flow/$(1)/config.mk)
ECO_SLEW_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_MOVE_PERCENT := 3
# the transition limit of the ECO's constraints, for the clock buffers that the round sizes
ECO_MAX_SLEW := 75
ECO_ROUNDS ?= 6

# what a round reads
eco_key_files = $(call eco_base,$(1))/6_final.odb $(call eco_parasitics,$(1))/SS.spef $(call eco_parasitics,$(1))/FF.spef \
  $(addprefix $(ECO_DIR)/,eco.tcl load.tcl check.tcl constraints/$(1).sdc) $(PROJECT_DIR)/constraints/$(1).sdc \
  $(PROJECT_DIR)/flow/$(1)/config.mk $(eco_inputs_$(1))

# $(call eco_run,LEVEL,SCRIPT,ROUND,VARIABLES)
eco_run = { ECO_SDC=$(ECO_DIR)/constraints/$(1).sdc ECO_SLOW_LIBS='$(call eco_libs,$(1),slow)' ECO_FAST_LIBS='$(call eco_libs,$(1),fast)' \
  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MOVE_PERCENT=$(ECO_MOVE_PERCENT) \
  ECO_SIGNAL_LAYERS=$(call eco_setting,$(1),MIN_ROUTING_LAYER)-$(call eco_setting,$(1),MAX_ROUTING_LAYER) \
  ECO_CLOCK_LAYERS=$(call eco_setting,$(1),MIN_CLK_ROUTING_LAYER)-$(call eco_setting,$(1),MAX_ROUTING_LAYER) \
  ECO_RESULTS=$(call eco_results,$(1)) ECO_REPORTS=$(ECO_WORK)/$(1)/reports ECO_FIRST_STATE=$(ECO_WORK)/$(1)/reports/first_state.tcl \
  ECO_SPEF_OUT=$(ECO_WORK)/$(1)/reports/$(2)_$(3).spef PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
  $(flow_run) $(ECO_DIR)/$(2).tcl > $(ECO_WORK)/$(1)/reports/$(2)_$(3).log 2>&1 && grep "^eco:" $(ECO_WORK)/$(1)/reports/$(2)_$(3).log || \
  { grep "^eco:\|Error" $(ECO_WORK)/$(1)/reports/$(2)_$(3).log; false; }; }

# $(call eco_level,LEVEL)
define eco_level
$(ECO_WORK)/$(1)/keys/eco.key: $(call eco_base_done,$(1)) $(call eco_parasitics,$(1))/SS.spef $(call eco_parasitics,$(1))/FF.spef \
  $(eco_inputs_$(1)) FORCE
	@$$(call content_key,$$@,$(call eco_key_files,$(1)),$(FLOW_DONT_USE) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MOVE_PERCENT) $(ECO_ROUNDS) $(ECO_MAX_SLEW))

# The first round starts from the signed-off parasitics. Where the check on parasitics extracted
# afresh still finds a miss, the next round repairs it from those, up to ECO_ROUNDS rounds. Nets
# that a round reroutes through crowded channels can come out several times longer than before,
# so a round can leave new slew misses on them.
$(ECO_WORK)/$(1)/done/eco: $(ECO_WORK)/$(1)/keys/eco.key
	rm -rf $(ECO_WORK)/$(1)/results $(ECO_WORK)/$(1)/reports $(ECO_WORK)/$(1)/logs $(ECO_WORK)/$(1)/objects
	mkdir -p $(ECO_WORK)/$(1)/reports
	@echo "eco round 1 of $(1)"
	@$$(call eco_run,$(1),eco,1,ECO_ODB=$(call eco_base,$(1))/6_final.odb \
	  ECO_SLOW_SPEF=$(call eco_parasitics,$(1))/SS.spef ECO_FAST_SPEF=$(call eco_parasitics,$(1))/FF.spef)
	@round=1; until $$(call eco_run,$(1),check,$$$$round,ECO_ODB=$(call eco_results,$(1))/6_1_fill.odb); do \
	  if [ $$$$round -ge $(ECO_ROUNDS) ]; then echo "eco: $(1) missed its targets after $$$$round rounds"; exit 1; fi; \
	  previous=$$$$round; round=$$$$((round + 1)); \
	  echo "eco round $$$$round of $(1)"; \
	  $$(call eco_run,$(1),eco,$$$$round,ECO_ODB=$(call eco_results,$(1))/6_1_fill.odb \
	    ECO_SLOW_SPEF=$(ECO_WORK)/$(1)/reports/check_$$$$previous.spef ECO_FAST_SPEF=$(ECO_WORK)/$(1)/reports/check_$$$$previous.spef) || exit 1; \
	done
	$$(call orfs,$(1)) WORK_HOME=$(ECO_WORK)/$(1) FLOW_VARIANT=eco $(eco_orfs_$(1)) do-6_report do-gds
	cp $(call eco_results,$(1))/6_final.def $(ECO_WORK)/$(1)/$(1)_final.def
	cp $(call eco_results,$(1))/6_final.gds $(ECO_WORK)/$(1)/$(1)_final.gds
	@mkdir -p $$(dir $$@) && touch $$@

# views of the second revision, each corner in a session of its own; the abstract must be the
# first revision's
$(addprefix $(ECO_WORK)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib) &: $(ECO_WORK)/$(1)/done/eco $(eco_first_lef) \
  $(PROJECT_DIR)/flow/scripts/views.tcl $(PROJECT_DIR)/flow/scripts/abstract.tcl
	rm -rf $(ECO_WORK)/$(1)/views
	mkdir -p $(ECO_WORK)/$(1)/views
	for corner in slow fast typical; do \
	  case $$$$corner in \
	    slow) libs='$(call eco_libs,$(1),slow)';; \
	    fast) libs='$(call eco_libs,$(1),fast)';; \
	    typical) libs='$(call eco_libs,$(1),typical)';; \
	  esac; \
	  NO_DRIVING_CELLS=1 VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_ODB=$(call eco_results,$(1))/6_final.odb \
	    VIEW_SDC=$(ECO_DIR)/constraints/$(1).sdc VIEW_OUT=$(ECO_WORK)/$(1)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    $$(flow_run) $(PROJECT_DIR)/flow/scripts/views.tcl > $(ECO_WORK)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done
	cmp $(ECO_WORK)/$(1)/views/$(1).lef $(call eco_first_views,$(1))/$(1).lef || \
	  { mv $(ECO_WORK)/$(1)/views/$(1).lef $(ECO_WORK)/$(1)/views/$(1).lef.changed; exit 1; }

.PHONY: eco-$(1) views-eco-$(1)
eco-$(1): $(ECO_WORK)/$(1)/done/eco
views-eco-$(1): $(addprefix $(ECO_WORK)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

$(ECO_BANK)/l1d_bank_final.gds: $(ECO_BANK)/done/eco

endif
