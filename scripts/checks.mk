ifndef CHECKS_MK

CHECKS_MK := 1
PROJECT_DIR ?= $(CURDIR)
CHECKS_WORK := $(PROJECT_DIR)/build/checks
ECO_CHECKS_WORK := $(PROJECT_DIR)/build/checks/eco
CHECK_THREADS ?= 4

# The project's own checks read what the sign-off command leaves for each level, the first
# revision's under LEVEL and the second's under LEVEL_eco.
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff
TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache/layout/final.v
BANK_NETLIST ?= $(SIGNOFF_OUT)/l1d_bank/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache/parasitics/{corner}.spef
BANK_SPEF ?= $(SIGNOFF_OUT)/l1d_bank/parasitics/{corner}.spef
TOP_DEF ?= $(SIGNOFF_OUT)/l1d_cache/layout/final.def
BANK_DEF ?= $(SIGNOFF_OUT)/l1d_bank/layout/final.def
TOP_SDC ?= $(PROJECT_DIR)/constraints/l1d_cache.sdc
ECO_TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache_eco/layout/final.v
ECO_BANK_NETLIST ?= $(SIGNOFF_OUT)/l1d_bank_eco/layout/final.v
ECO_TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache_eco/parasitics/{corner}.spef
ECO_BANK_SPEF ?= $(SIGNOFF_OUT)/l1d_bank_eco/parasitics/{corner}.spef
ECO_TOP_DEF ?= $(SIGNOFF_OUT)/l1d_cache_eco/layout/final.def
ECO_BANK_DEF ?= $(SIGNOFF_OUT)/l1d_bank_eco/layout/final.def
ECO_TOP_SDC ?= $(PROJECT_DIR)/eco/constraints/l1d_cache.sdc
REV3_CHECKS_WORK := $(PROJECT_DIR)/build/checks/rev3
REV3_TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache_rev3/layout/final.v
REV3_BANK_NETLIST ?= $(SIGNOFF_OUT)/l1d_bank_rev3/layout/final.v
REV3_TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache_rev3/parasitics/{corner}.spef
REV3_BANK_SPEF ?= $(SIGNOFF_OUT)/l1d_bank_rev3/parasitics/{corner}.spef
REV3_TOP_DEF ?= $(SIGNOFF_OUT)/l1d_cache_rev3/layout/final.def
REV3_BANK_DEF ?= $(SIGNOFF_OUT)/l1d_bank_rev3/layout/final.def
# The fourth revision changes the top alone and keeps the third revision's bank.
REV4_CHECKS_WORK := $(PROJECT_DIR)/build/checks/rev4
REV4_TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache_rev4/layout/final.v
REV4_TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache_rev4/parasitics/{corner}.spef
REV4_TOP_DEF ?= $(SIGNOFF_OUT)/l1d_cache_rev4/layout/final.def
REV4_SPARES_USED ?= $(PROJECT_DIR)/build/rev4/l1d_cache/reports/spares_used.txt

# Flat timing runs in the open sta. On the routed bank it gave sign-off's setup slack within
# 0.2 ps, where openroad's hierarchical link left 1,540 nets of the flat design without parasitics.
FLAT_STA ?= sta
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
flat_reports = $(foreach session,$(FLAT_SESSIONS),$(1)/flat/$(session).rpt)
FLAT_REPORTS := $(call flat_reports,$(CHECKS_WORK))
ECO_FLAT_REPORTS := $(call flat_reports,$(ECO_CHECKS_WORK))
REV3_FLAT_REPORTS := $(call flat_reports,$(REV3_CHECKS_WORK))
REV4_FLAT_REPORTS := $(call flat_reports,$(REV4_CHECKS_WORK))
FLAT_INPUTS := --top-netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) --top-spef $(TOP_SPEF) --bank-spef $(BANK_SPEF)
ECO_FLAT_INPUTS := --top-netlist $(ECO_TOP_NETLIST) --bank-netlist $(ECO_BANK_NETLIST) --top-spef $(ECO_TOP_SPEF) \
  --bank-spef $(ECO_BANK_SPEF)

# flat sessions, one per mode and corner, side by side
# $(call flat_sessions,WORK,INPUTS,SDC,FORCE)
define flat_sessions
$(call flat_reports,$(1)) &: $(PROJECT_DIR)/scripts/flat_sta.py $(PROJECT_DIR)/scripts/flat_sta.tcl $(PROJECT_DIR)/scripts/flat_load.tcl $(3) $(4)
	mkdir -p $(1)/flat
	printf '%s\n' $(subst _, ,$(FLAT_SESSIONS)) | paste -d ' ' - - | xargs -P $(CHECK_THREADS) -L 1 sh -c \
	  'python3 $(PROJECT_DIR)/scripts/flat_sta.py session --tool $(FLAT_STA) --mode $$$$0 --corner $$$$1 \
	    --report $(1)/flat/$$$$0_$$$$1.rpt --work $(1)/flat --sdc $(3) $(2)'
endef

$(eval $(call flat_sessions,$(CHECKS_WORK),$(FLAT_INPUTS),$(TOP_SDC),FORCE))
$(eval $(call flat_sessions,$(ECO_CHECKS_WORK),$(ECO_FLAT_INPUTS),$(ECO_TOP_SDC),FORCE))
# the third revision reads both levels' own netlists and parasitics, and the second's constraints
$(eval $(call flat_sessions,$(REV3_CHECKS_WORK),--top-netlist $(REV3_TOP_NETLIST) --bank-netlist $(REV3_BANK_NETLIST) \
  --top-spef $(REV3_TOP_SPEF) --bank-spef $(REV3_BANK_SPEF),$(ECO_TOP_SDC),FORCE))
$(eval $(call flat_sessions,$(REV4_CHECKS_WORK),--top-netlist $(REV4_TOP_NETLIST) --bank-netlist $(REV3_BANK_NETLIST) \
  --top-spef $(REV4_TOP_SPEF) --bank-spef $(REV3_BANK_SPEF),$(ECO_TOP_SDC),FORCE))

.PHONY: flat-timing clock-tree clock-slew
flat-timing: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py timing $^

clock-tree: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-tree $(filter %_SS.rpt,$^)

clock-slew: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-slew $^

# The later revisions limit the transition on the clock paths, so every corner is held to it.
# $(call flat_checks,SUFFIX,REPORTS)
define flat_checks
.PHONY: flat-timing-$(1) clock-tree-$(1) clock-slew-$(1)
flat-timing-$(1): $(2)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py timing $$^

clock-tree-$(1): $(2)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-tree $$(filter %_SS.rpt,$$^)

clock-slew-$(1): $(2)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-slew $$^ --corners SS FF
endef

$(eval $(call flat_checks,eco,$(ECO_FLAT_REPORTS)))
$(eval $(call flat_checks,rev3,$(REV3_FLAT_REPORTS)))
$(eval $(call flat_checks,rev4,$(REV4_FLAT_REPORTS)))

# cell mix of each level
.PHONY: slvt-share hold-buffers slvt-share-eco hold-buffers-eco
slvt-share:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

hold-buffers:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

slvt-share-eco:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(ECO_BANK_NETLIST) l1d_cache=$(ECO_TOP_NETLIST)

# the ECO's added cells count against the hold-cell limit
hold-buffers-eco:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py l1d_bank=$(ECO_BANK_NETLIST) l1d_cache=$(ECO_TOP_NETLIST) \
	  --before l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

.PHONY: slvt-share-rev3 hold-buffers-rev3
slvt-share-rev3:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(REV3_BANK_NETLIST) l1d_cache=$(REV3_TOP_NETLIST)

# the third revision's new cells, spares included, count with the hold cells and the second
# revision's ECO cells
hold-buffers-rev3:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py l1d_bank=$(REV3_BANK_NETLIST) l1d_cache=$(REV3_TOP_NETLIST) \
	  --before l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

.PHONY: slvt-share-rev4 hold-buffers-rev4
slvt-share-rev4:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(REV3_BANK_NETLIST) l1d_cache=$(REV4_TOP_NETLIST)

hold-buffers-rev4:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py l1d_bank=$(REV3_BANK_NETLIST) l1d_cache=$(REV4_TOP_NETLIST) \
	  --before l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

# instances that the ECO moved
.PHONY: eco-moves
eco-moves:
	python3 $(PROJECT_DIR)/scripts/eco_moves.py --before l1d_bank=$(BANK_DEF) l1d_cache=$(TOP_DEF) \
	  --after l1d_bank=$(ECO_BANK_DEF) l1d_cache=$(ECO_TOP_DEF)

# instances that the third revision's ECO moved, against the second revision
.PHONY: eco-moves-rev3
eco-moves-rev3:
	python3 $(PROJECT_DIR)/scripts/eco_moves.py --before l1d_bank=$(ECO_BANK_DEF) l1d_cache=$(ECO_TOP_DEF) \
	  --after l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV3_TOP_DEF)

# instances that the fourth revision moved, against the third
.PHONY: eco-moves-rev4
eco-moves-rev4:
	python3 $(PROJECT_DIR)/scripts/eco_moves.py --before l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV3_TOP_DEF) \
	  --after l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV4_TOP_DEF)

# spare groups: reach of every register and port buffer, contents, drive, and connections; the
# third revision uses no spare cell, and the fourth exactly those that its ECO stage lists
.PHONY: spare-groups spare-groups-rev4
spare-groups:
	python3 $(PROJECT_DIR)/scripts/spare_groups.py --used /dev/null l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV3_TOP_DEF)

spare-groups-rev4:
	python3 $(PROJECT_DIR)/scripts/spare_groups.py --used $(REV4_SPARES_USED) l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV4_TOP_DEF)

# scan chains of the final netlists
.PHONY: scan-shift scan-shift-eco
SCAN_LEVELS := l1d_bank l1d_cache

$(addprefix scan-shift-,$(SCAN_LEVELS)):
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --level $(subst scan-shift-,,$@) --top-netlist $(TOP_NETLIST) \
	  --bank-netlist $(BANK_NETLIST) --jobs $(CHECK_THREADS)

$(addprefix scan-shift-eco-,$(SCAN_LEVELS)):
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --level $(subst scan-shift-eco-,,$@) --top-netlist $(ECO_TOP_NETLIST) \
	  --bank-netlist $(ECO_BANK_NETLIST) --jobs $(CHECK_THREADS) --work $(ECO_CHECKS_WORK)/scan/$(subst scan-shift-eco-,,$@)

scan-shift-rev4-l1d_cache:
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --level l1d_cache --top-netlist $(REV4_TOP_NETLIST) \
	  --bank-netlist $(REV3_BANK_NETLIST) --jobs $(CHECK_THREADS) --work $(REV4_CHECKS_WORK)/scan/l1d_cache \
	  --chained $$(sed -n 's/^l1d_cache \(spare_g[0-9]*_dff[0-9]*\) .*/\1/p' $(REV4_SPARES_USED))

$(addprefix scan-shift-rev3-,$(SCAN_LEVELS)):
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --level $(subst scan-shift-rev3-,,$@) --top-netlist $(REV3_TOP_NETLIST) \
	  --bank-netlist $(REV3_BANK_NETLIST) --jobs $(CHECK_THREADS) --work $(REV3_CHECKS_WORK)/scan/$(subst scan-shift-rev3-,,$@)

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))
scan-shift-eco: $(addprefix scan-shift-eco-,$(SCAN_LEVELS))
scan-shift-rev3: $(addprefix scan-shift-rev3-,$(SCAN_LEVELS))
scan-shift-rev4: scan-shift-rev4-l1d_cache

# M1 to M3 spacing over the whole die, short edges included, in each revision's top GDS, which
# holds its banks: no gap under 18 nm (the design rule manual's floor for every edge length)
METAL_SPACING := $(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/metal_spacing.py
# $(call metal_spacing,TARGET,GDS,REPORT)
define metal_spacing
.PHONY: $(1)
$(1):
	mkdir -p $(dir $(3))
	$(METAL_SPACING) --gds $(2) --report $(3)
endef
$(eval $(call metal_spacing,metal-spacing,$(PROJECT_DIR)/build/l1d_cache/l1d_cache_final.gds,$(CHECKS_WORK)/metal_spacing.txt))
$(eval $(call metal_spacing,metal-spacing-eco,$(PROJECT_DIR)/build/eco/l1d_cache/l1d_cache_final.gds,$(ECO_CHECKS_WORK)/metal_spacing.txt))
$(eval $(call metal_spacing,metal-spacing-rev3,$(PROJECT_DIR)/build/rev3/l1d_cache/l1d_cache_final.gds,$(REV3_CHECKS_WORK)/metal_spacing.txt))
$(eval $(call metal_spacing,metal-spacing-rev4,$(PROJECT_DIR)/build/rev4/l1d_cache/l1d_cache_final.gds,$(REV4_CHECKS_WORK)/metal_spacing.txt))
$(eval $(call metal_spacing,metal-spacing-g1066,$(PROJECT_DIR)/build/l1d_cache_1066/l1d_cache_1066_final.gds,$(PROJECT_DIR)/build/checks/g1066/metal_spacing.txt))

# every check, after the sign-off command has run at both levels of a revision
.PHONY: own-checks own-checks-eco
own-checks: flat-timing clock-tree clock-slew slvt-share hold-buffers scan-shift metal-spacing
own-checks-eco: flat-timing-eco clock-tree-eco clock-slew-eco slvt-share-eco hold-buffers-eco eco-moves scan-shift-eco \
  metal-spacing-eco
.PHONY: own-checks-rev3
own-checks-rev3: flat-timing-rev3 clock-tree-rev3 clock-slew-rev3 slvt-share-rev3 hold-buffers-rev3 eco-moves-rev3 scan-shift-rev3 \
  spare-groups metal-spacing-rev3
.PHONY: own-checks-rev4
own-checks-rev4: flat-timing-rev4 clock-tree-rev4 clock-slew-rev4 slvt-share-rev4 hold-buffers-rev4 eco-moves-rev4 scan-shift-rev4 \
  spare-groups-rev4 metal-spacing-rev4

# each check must fail on a copy of its input with a fault put in
.PHONY: check-selftest check-selftest-eco
check-selftest:
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/tests/metal_spacing_faults.py
	python3 $(PROJECT_DIR)/tests/slvt_share_faults.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/hold_buffers_faults.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/scan_shift_faults.py --bank-netlist $(BANK_NETLIST) --jobs $(CHECK_THREADS)
	python3 $(PROJECT_DIR)/tests/flat_sta_faults.py --tool $(FLAT_STA) --jobs $(CHECK_THREADS) $(FLAT_INPUTS)

# the second revision's own checks: moved instances, the ECO's added cells, and the clock-pin
# slew at the fast corner
check-selftest-eco: $(ECO_FLAT_REPORTS)
	python3 $(PROJECT_DIR)/tests/eco_moves_faults.py --before l1d_bank=$(BANK_DEF) l1d_cache=$(TOP_DEF) \
	  --after l1d_bank=$(ECO_BANK_DEF) l1d_cache=$(ECO_TOP_DEF)
	python3 $(PROJECT_DIR)/tests/hold_buffers_faults.py l1d_bank=$(ECO_BANK_NETLIST) l1d_cache=$(ECO_TOP_NETLIST) \
	  --before l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/clock_slew_faults.py $(filter %func_FF.rpt,$^) $(filter-out %func_FF.rpt,$^)

# the third revision's own checks on spare cells and moves
.PHONY: check-selftest-rev3
check-selftest-rev3:
	python3 $(PROJECT_DIR)/tests/spare_groups_faults.py l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV3_TOP_DEF)
	python3 $(PROJECT_DIR)/tests/eco_moves_faults.py --before l1d_bank=$(ECO_BANK_DEF) l1d_cache=$(ECO_TOP_DEF) \
	  --after l1d_bank=$(REV3_BANK_DEF) l1d_cache=$(REV3_TOP_DEF)
	python3 $(PROJECT_DIR)/tests/hold_buffers_faults.py l1d_bank=$(REV3_BANK_NETLIST) l1d_cache=$(REV3_TOP_NETLIST) \
	  --before l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/scan_shift_faults.py --bank-netlist $(REV3_BANK_NETLIST) --jobs $(CHECK_THREADS)

.PHONY: FORCE
FORCE:

endif
