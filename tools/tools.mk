GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
POPPY := poppy

# the layout flow's binary, for flow/flow.mk
OPENROAD_EXE := $(LAYPNR)

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
include $(PROJECT_DIR)/scripts/checks.mk

# tree builder options, passed as CTS_ARGS
# laypnr's tree builder spends skew on setup unless a limit bounds it, while the port budgets
# count from the mean arrival at the registers. The trees get no skew on purpose, which also
# keeps later repair off them. A limit of 25 ps instead made the bank's tree 55 ps later.
cts_options_l1d_bank := -max_skew 0
cts_options_l1d_cache := -max_skew 0

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# synthesis at the slow corner
# $(call synth_level,LEVEL,BLACK BOXES[,WORK,RTL FILES,TARGET])
# WORK and RTL FILES default to the level's folder and its design description's files. A level
# whose synth_dont_use_LEVEL names cells bars them too, such as the flip-flops of a Vt.
define synth_level
$(eval synth_work := $(or $(3),$(FLOW_WORK)/$(1)))
$(eval synth_files := $(or $(4),$(call rtl_files,$(1))))
$(eval synth_design := $(call level_design,$(1)))
$(synth_work)/keys/rtl.key: $(macro_libs_$(1)) $(macro_lefs_$(1)) FORCE
	@$$(call content_key,$$@,$(synth_files) $(call design_json,$(1)) $(call level_sdc,$(1)) $(PROJECT_DIR)/tools/synth.tcl $(macro_libs_$(1)) $(macro_lefs_$(1)),$(TOOL_VERSIONS) $(2)$(if $(synth_dont_use_$(1)), $(synth_dont_use_$(1))))

$(synth_work)/synth/$(synth_design).v: $(synth_work)/keys/rtl.key
	rm -rf $(synth_work)/synth
	mkdir -p $(synth_work)/synth
	cd $(PROJECT_DIR) && SYNTH_TOP=$(synth_design) SYNTH_OUT=$(synth_work)/synth PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_MACRO_LIBS='$(macro_libs_$(1))' SYNTH_MACRO_LEFS='$(macro_lefs_$(1))' SYNTH_BLACKBOXES='$(2)' \
	  SYNTH_RTL='$(synth_files)' SYNTH_SDC=$(patsubst $(PROJECT_DIR)/%,%,$(call level_sdc,$(1))) SYNTH_DONT_USE='$(synth_dont_use_$(1))' \
	  $(GATESYN) tools/synth.tcl > $(synth_work)/synth/synth.log 2>&1 || { tail -20 $(synth_work)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(synth_work)/synth/synth.log
	awk '/^=== / { unit = $$$$2 } / cells$$$$/ && unit { printf "%-24s %7d %10.1f\n", unit, $$$$1, $$$$2; unit = "" }' \
	  $(synth_work)/synth/cell_usage.txt > $(synth_work)/synth/cell_counts.txt

.PHONY: $(or $(5),synth-$(1))
$(or $(5),synth-$(1)): $(synth_work)/synth/$(synth_design).v
endef

$(eval $(call synth_level,l1d_bank,))
$(eval $(call synth_level,l1d_cache,l1d_bank))

# equivalence of the netlist after global placement with the RTL
# scan_en is held low and the scan outputs are taken off both. The checker refuses a path
# through a link, so it runs in the real folder.
# $(call equivalence_level,LEVEL,CLOCKS,BLACK BOXES)
define equivalence_level
$(FLOW_WORK)/$(1)/equivalence/passed: $(FLOW_WORK)/$(1)/$(1)_3_3_place_gp.def
	rm -rf $(FLOW_WORK)/$(1)/equivalence
	mkdir -p $(FLOW_WORK)/$(1)/equivalence/in
	$(GATESYN) ref --top $(call level_design,$(1)) $(foreach lib,$(filter-out %l1d_bank_slow.lib,$(call slow_libs,$(1))),--lib $(lib)) \
	  $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out --findings $(FLOW_WORK)/$(1)/equivalence/in/reference.found \
	  -o $(FLOW_WORK)/$(1)/equivalence/in/reference.v $(call rtl_files,$(1)) > $(FLOW_WORK)/$(1)/equivalence/reference.log 2>&1
	cp $(FLOW_WORK)/$(1)/$(1)_3_3_place_gp_equivalence.v $(FLOW_WORK)/$(1)/equivalence/in/netlist.v
	cp -r $(FLOW_WORK)/$(1)/synth/stages $(FLOW_WORK)/$(1)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(call level_design,$(1))'"; \
	  echo "verilog_design2_top: '$(call level_design,$(1))'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(filter-out %l1d_bank_slow.lib,$(call slow_libs,$(1))),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLOW_WORK)/$(1)/equivalence/in/reference.found; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(2),'$(clock)'))]"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(FLOW_WORK)/$(1)/equivalence/job.yaml
	cd "$$$$(realpath $(FLOW_WORK)/$(1)/equivalence)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep "Verdict" $(FLOW_WORK)/$(1)/equivalence/eqcheck.log
	touch $$@

.PHONY: equivalence-$(1)
equivalence-$(1): $(FLOW_WORK)/$(1)/equivalence/passed
endef

space := $(subst ,, )
comma := ,
$(eval $(call equivalence_level,l1d_bank,clk,))
$(eval $(call equivalence_level,l1d_cache,clk reg_clk,l1d_bank))

# four-state simulation of the RTL top: no control output is unknown after both resets
.PHONY: reset-x
reset-x:
	python3 $(PROJECT_DIR)/tools/reset_x.py --poppy $(POPPY)

own-checks: reset-x

check-selftest: reset-x-selftest

.PHONY: reset-x-selftest
reset-x-selftest:
	python3 $(PROJECT_DIR)/tests/reset_x_faults.py

# the four-state run on the third revision's changed RTL
.PHONY: reset-x-rev3
reset-x-rev3: $(FLOW_WORK)/rev3/src/patched
	python3 $(PROJECT_DIR)/tools/reset_x.py --poppy $(POPPY) --design $(PROJECT_DIR)/eco/rev3/l1d_cache.json \
	  --work $(FLOW_WORK)/checks/rev3/reset_x

own-checks-rev3: reset-x-rev3

# the four-state run on the fourth revision's changed RTL
.PHONY: reset-x-rev4
reset-x-rev4: $(FLOW_WORK)/rev4/src/patched
	python3 $(PROJECT_DIR)/tools/reset_x.py --poppy $(POPPY) --design $(PROJECT_DIR)/eco/rev4/l1d_cache.json \
	  --work $(FLOW_WORK)/checks/rev4/reset_x

own-checks-rev4: reset-x-rev4

# the four-state run on the 1,066 MHz grade's RTL
.PHONY: reset-x-g1066
reset-x-g1066: $(FLOW_WORK)/g1066/src/patched
	python3 $(PROJECT_DIR)/tools/reset_x.py --poppy $(POPPY) --design $(PROJECT_DIR)/g1066/l1d_cache.json \
	  --work $(FLOW_WORK)/checks/g1066/reset_x

own-checks-g1066: reset-x-g1066
