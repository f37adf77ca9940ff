# layout flow, synthesis, equivalence and own-check rules
include tools/tools.mk
include eco/eco.mk
include eco/rev3.mk
include eco/rev4.mk
include g1066/g1066.mk
-include model/murphi/model.mk

SIGNOFF_THREADS ?= 8
# threads of the 1,066 MHz grade's chain, which runs beside the first grade's
G1066_THREADS ?= 6
# for example --record, after a change that moves the recorded figures
SIGNOFF_ARGS ?=

# continuous integration
.PHONY: test
test:
	python3 scripts/ci.py --self-test
	python3 scripts/ci.py

# every level of both grades from a clean checkout to GDS, the sign-off command at each, then the
# project's own checks of each revision and of the 1,066 MHz grade, and their hand-off views
# The two grades' chains share nothing, so they run side by side, each on its own threads. The
# grade's chain goes on to its own checks and hand-off while the first grade's chain still runs;
# the first grade's own checks and hand-offs, each revision in folders of its own, then run three
# at a time. A verdict other than PASS (under --release, any open item) fails its chain, but the
# other chain, the own checks and the hand-offs still run, and make then ends with an error.
.PHONY: signoff signoff-933 signoff-1066 signoff-l1d_bank signoff-l1d_cache signoff-l1d_bank_eco signoff-l1d_cache_eco level-checks
.PHONY: signoff-l1d_bank_rev3 signoff-l1d_cache_rev3 signoff-l1d_cache_rev4 signoff-l1d_bank_1066 signoff-l1d_cache_1066
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-933 signoff-1066 || status=1; \
	$(MAKE) -k -j3 level-checks own-checks own-checks-eco own-checks-rev3 own-checks-rev4 handoff-rev1 handoff-rev2 handoff-rev3 \
	  handoff-rev4 || status=1; \
	exit $$status

# The first grade's chain runs one step at a time: a later step reads parasitics that a sign-off
# writes, and make, running steps side by side, looks for that file before the sign-off that
# writes it has ended.
signoff-933:
	$(MAKE) -j1 signoff-l1d_cache signoff-l1d_cache_eco signoff-l1d_cache_rev3 signoff-l1d_cache_rev4

# the grade's chain, one step at a time on its own threads, then its own checks and hand-off, which
# run from the best layout even where its sign-off is not PASS
signoff-1066:
	status=0; \
	$(MAKE) -j1 signoff-l1d_cache_1066 FLOW_THREADS=$(G1066_THREADS) SIGNOFF_THREADS=$(G1066_THREADS) || status=1; \
	$(MAKE) -j1 -k own-checks-g1066 handoff-g1066 CHECK_THREADS=$(G1066_THREADS) || status=1; \
	exit $$status

signoff-l1d_bank: final-l1d_bank views-l1d_bank
	signoff run signoff/l1d_bank.toml --out build/signoff/l1d_bank -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-l1d_cache: signoff-l1d_bank final-l1d_cache
	signoff run signoff/l1d_cache.toml --out build/signoff/l1d_cache -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# The ECO of a level reads the parasitics that the first revision's sign-off extracted.
signoff-l1d_bank_eco: signoff-l1d_bank views-eco-l1d_bank
	signoff run signoff/l1d_bank_eco.toml --out build/signoff/l1d_bank_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-l1d_cache_eco: signoff-l1d_cache signoff-l1d_bank_eco views-eco-l1d_cache
	signoff run signoff/l1d_cache_eco.toml --out build/signoff/l1d_cache_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# The third revision's ECO reads the parasitics that the second revision's sign-off extracted.
signoff-l1d_bank_rev3: signoff-l1d_bank_eco views-rev3-l1d_bank rev3-src
	signoff run signoff/l1d_bank_rev3.toml --out build/signoff/l1d_bank_rev3 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-l1d_cache_rev3: signoff-l1d_cache_eco signoff-l1d_bank_rev3 views-rev3-l1d_cache
	signoff run signoff/l1d_cache_rev3.toml --out build/signoff/l1d_cache_rev3 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# The fourth revision changes the top in metal alone, and its bank is the third revision's.
signoff-l1d_cache_rev4: signoff-l1d_cache_rev3 views-rev4-l1d_cache rev4-src synth-rev4
	signoff run signoff/l1d_cache_rev4.toml --out build/signoff/l1d_cache_rev4 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the 1,066 MHz grade, laid out from its own RTL
signoff-l1d_bank_1066: final-l1d_bank_1066 views-l1d_bank_1066 g1066-src
	signoff run signoff/l1d_bank_1066.toml --out build/signoff/l1d_bank_1066 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-l1d_cache_1066: signoff-l1d_bank_1066 final-l1d_cache_1066 views-l1d_cache_1066
	signoff run signoff/l1d_cache_1066.toml --out build/signoff/l1d_cache_1066 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the release bars at every level of both grades, after make signoff
RELEASE_CONFIGS := l1d_bank l1d_cache l1d_bank_eco l1d_cache_eco l1d_bank_rev3 l1d_cache_rev3 l1d_cache_rev4 l1d_bank_1066 \
  l1d_cache_1066
.PHONY: release
release:
	for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out build/release/$$config -j $(SIGNOFF_THREADS) || exit 1; \
	done

# placement, floorplan and equivalence checks of each level
level-checks: checks-l1d_bank checks-l1d_cache equivalence-l1d_bank equivalence-l1d_cache

# Hand-off views of each revision, each in a folder of its own: the merged GDS, the top's
# abstract and timing views, both levels' final netlists and parasitics, and self-contained
# constraints for each mode and corner. The kit's extraction has one RC corner, so each level's
# parasitics must be the same at every corner and are handed off once. The constraints are then
# read flat with the netlists and parasitics, each at its own corner, and the slacks set beside
# sign-off's.
HANDOFF := $(FLOW_WORK)/handoff
HANDOFF_WORK := $(FLOW_WORK)/checks/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_INPUTS := $(addprefix $(PROJECT_DIR)/scripts/,handoff_sdc.py handoff_sdc.tcl flat_sta.py) $(PROJECT_DIR)/constraints/l1d_cache.sdc
handoff_view_SS := slow
handoff_view_TT := typical
handoff_view_FF := fast

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_parasitics,TARGET,SIGN-OFF FOLDER)
define handoff_parasitics
$(1): $(addprefix $(2)/parasitics/,SS.spef TT.spef FF.spef)
	cmp $$(word 1,$$^) $$(word 2,$$^)
	cmp $$(word 1,$$^) $$(word 3,$$^)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The port delays are resolved from the tree's arrival at the corner, which is much earlier at
# FF than at SS, so a file serves its own corner alone.
# $(call handoff_constraints,REVISION,SIGN-OFF SUFFIX,BANK FOLDER,TOP CONSTRAINTS,CORNER)
define handoff_constraints
$(HANDOFF)/$(1)/l1d_cache_%_$(5).sdc: $(FLOW_WORK)/signoff/l1d_cache$(2)/layout/final.odb \
  $(FLOW_WORK)/signoff/l1d_cache$(2)/parasitics/$(5).spef $(3)/views/l1d_bank_$(handoff_view_$(5)).lib $(HANDOFF_INPUTS) $(4)
	mkdir -p $$(@D)
	python3 $(PROJECT_DIR)/scripts/handoff_sdc.py --mode $$* --corner $(5) --sdc $(4) --odb $$< --spef $$(word 2,$$^) \
	  --bank-lib $$(word 3,$$^) --work $(HANDOFF_WORK)/$(1) --out $$@
endef

# The bank's sign-off suffix is the top's unless a sixth argument names it, and the top's GDS is
# the top folder's l1d_cache_final.gds unless a seventh names it.
# $(call handoff_revision,REVISION,SIGN-OFF SUFFIX,TOP FOLDER,BANK FOLDER,TOP CONSTRAINTS[,BANK SIGN-OFF SUFFIX[,TOP GDS]])
define handoff_revision
$(eval handoff_bank_$(1) := $(if $(6),$(6),$(2)))
$(eval handoff_files_$(1) := $(addprefix $(HANDOFF)/$(1)/,l1d_cache.gds l1d_cache.lef l1d_cache_slow.lib l1d_cache_fast.lib \
  l1d_cache_typical.lib l1d_cache.v l1d_bank.v l1d_cache.spef l1d_bank.spef $(foreach session,$(HANDOFF_SESSIONS),l1d_cache_$(session).sdc) \
  timing.txt))

$(call handoff_copy,$(HANDOFF)/$(1)/l1d_cache.gds,$(or $(7),$(3)/l1d_cache_final.gds))
$(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(eval $(call handoff_copy,$(HANDOFF)/$(1)/l1d_cache$(view),$(3)/views/l1d_cache$(view))))
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/l1d_cache.v,$(FLOW_WORK)/signoff/l1d_cache$(2)/layout/final.v))
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/l1d_bank.v,$(FLOW_WORK)/signoff/l1d_bank$(handoff_bank_$(1))/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(1),$(2),$(4),$(5),$(corner))))

$(eval $(call handoff_parasitics,$(HANDOFF)/$(1)/l1d_cache.spef,$(FLOW_WORK)/signoff/l1d_cache$(2)))
$(eval $(call handoff_parasitics,$(HANDOFF)/$(1)/l1d_bank.spef,$(FLOW_WORK)/signoff/l1d_bank$(handoff_bank_$(1))))

# flat readings, each mode at each corner with that corner's constraints
$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(1)/flat/$(session).rpt) &: \
  $(addprefix $(HANDOFF)/$(1)/,l1d_cache.v l1d_bank.v l1d_cache.spef l1d_bank.spef $(foreach session,$(HANDOFF_SESSIONS),l1d_cache_$(session).sdc)) \
  $(addprefix $(PROJECT_DIR)/scripts/,handoff_timing.py handoff_sdc.py flat_sta.py flat_sta.tcl flat_load.tcl)
	mkdir -p $(HANDOFF_WORK)/$(1)/flat
	printf '%s\n' $(subst _, ,$(HANDOFF_SESSIONS)) | paste -d ' ' - - | xargs -P $(CHECK_THREADS) -L 1 sh -c \
	  'python3 $(PROJECT_DIR)/scripts/handoff_timing.py read --tool $(FLAT_STA) --mode $$$$0 --corner $$$$1 \
	    --sdc $(HANDOFF)/$(1)/l1d_cache_$$$${0}_$$$$1.sdc --report $(HANDOFF_WORK)/$(1)/flat/$$$${0}_$$$$1.rpt \
	    --work $(HANDOFF_WORK)/$(1)/flat --top-netlist $(HANDOFF)/$(1)/l1d_cache.v --bank-netlist $(HANDOFF)/$(1)/l1d_bank.v \
	    --top-spef $(HANDOFF)/$(1)/l1d_cache.spef --bank-spef $(HANDOFF)/$(1)/l1d_bank.spef'

$(HANDOFF)/$(1)/timing.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(1)/flat/$(session).rpt) \
  $(FLOW_WORK)/signoff/l1d_bank$(handoff_bank_$(1))/report.json $(FLOW_WORK)/signoff/l1d_cache$(2)/report.json \
  $(PROJECT_DIR)/scripts/handoff_timing.py
	python3 $(PROJECT_DIR)/scripts/handoff_timing.py compare --revision $(1) --out $$@ \
	  --reports $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(1)/flat/$(session).rpt) \
	  --signoff $(FLOW_WORK)/signoff/l1d_bank$(handoff_bank_$(1))/report.json $(FLOW_WORK)/signoff/l1d_cache$(2)/report.json || \
	  { rm -f $$@; exit 1; }

# files of an earlier set of views leave the folder, so that it holds what SHA256SUMS lists
$(HANDOFF)/$(1)/SHA256SUMS: $(handoff_files_$(1))
	rm -f $(filter-out $(handoff_files_$(1)) $(HANDOFF)/$(1)/SHA256SUMS,$(wildcard $(HANDOFF)/$(1)/*))
	cd $(HANDOFF)/$(1) && sha256sum $(notdir $(handoff_files_$(1))) > SHA256SUMS

.PHONY: handoff-$(1) handoff-selftest-$(1)
handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
	cat $(HANDOFF)/$(1)/timing.txt

# the comparison must fail on readings with a fault put in
handoff-selftest-$(1): $(HANDOFF)/$(1)/timing.txt
	python3 $(PROJECT_DIR)/tests/handoff_timing_faults.py --signoff $(FLOW_WORK)/signoff/l1d_bank$(handoff_bank_$(1))/report.json \
	  $(FLOW_WORK)/signoff/l1d_cache$(2)/report.json --reports $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(1)/flat/$(session).rpt)
endef

# the first revision, and the second and third once their sign-off has run
$(eval $(call handoff_revision,rev1,,$(FLOW_WORK)/l1d_cache,$(FLOW_WORK)/l1d_bank,$(PROJECT_DIR)/constraints/l1d_cache.sdc))
ifneq ($(wildcard $(FLOW_WORK)/signoff/l1d_cache_eco/layout/final.v),)
$(eval $(call handoff_revision,rev2,_eco,$(FLOW_WORK)/eco/l1d_cache,$(FLOW_WORK)/eco/l1d_bank,$(PROJECT_DIR)/eco/constraints/l1d_cache.sdc))
else
.PHONY: handoff-rev2
handoff-rev2:
	@echo "handoff-rev2: no second-revision sign-off in $(FLOW_WORK)/signoff/l1d_cache_eco, nothing written"
endif

ifneq ($(wildcard $(FLOW_WORK)/signoff/l1d_cache_rev3/layout/final.v),)
$(eval $(call handoff_revision,rev3,_rev3,$(FLOW_WORK)/rev3/l1d_cache,$(FLOW_WORK)/rev3/l1d_bank,$(PROJECT_DIR)/eco/constraints/l1d_cache.sdc))
else
.PHONY: handoff-rev3
handoff-rev3:
	@echo "handoff-rev3: no third-revision sign-off in $(FLOW_WORK)/signoff/l1d_cache_rev3, nothing written"
endif

# the fourth revision: its own top with the third revision's bank
ifneq ($(wildcard $(FLOW_WORK)/signoff/l1d_cache_rev4/layout/final.v),)
$(eval $(call handoff_revision,rev4,_rev4,$(FLOW_WORK)/rev4/l1d_cache,$(FLOW_WORK)/rev3/l1d_bank,$(PROJECT_DIR)/eco/constraints/l1d_cache.sdc,_rev3))
else
.PHONY: handoff-rev4
handoff-rev4:
	@echo "handoff-rev4: no fourth-revision sign-off in $(FLOW_WORK)/signoff/l1d_cache_rev4, nothing written"
endif

# the 1,066 MHz grade: its own top and bank
ifneq ($(wildcard $(FLOW_WORK)/signoff/l1d_cache_1066/layout/final.v),)
$(eval $(call handoff_revision,g1066,_1066,$(FLOW_WORK)/l1d_cache_1066,$(FLOW_WORK)/l1d_bank_1066,$(PROJECT_DIR)/g1066/constraints/l1d_cache.sdc,,$(FLOW_WORK)/l1d_cache_1066/l1d_cache_1066_final.gds))
else
.PHONY: handoff-g1066
handoff-g1066:
	@echo "handoff-g1066: no sign-off of the 1,066 MHz grade in $(FLOW_WORK)/signoff/l1d_cache_1066, nothing written"
endif

.PHONY: handoff
handoff: handoff-rev1 handoff-rev2 handoff-rev3 handoff-rev4 handoff-g1066
