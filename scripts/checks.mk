ifndef CHECKS_MK

CHECKS_MK := 1
PROJECT_DIR ?= $(CURDIR)
CHECKS_WORK := $(PROJECT_DIR)/build/checks
CHECK_THREADS ?= 4

# The project's own checks read what the sign-off command leaves for each level.
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff
TOP_NETLIST ?= $(SIGNOFF_OUT)/l1d_cache/layout/final.v
BANK_NETLIST ?= $(SIGNOFF_OUT)/l1d_bank/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/l1d_cache/parasitics/{corner}.spef
BANK_SPEF ?= $(SIGNOFF_OUT)/l1d_bank/parasitics/{corner}.spef

# Flat timing runs in the open sta. On the routed bank it gave sign-off's setup slack within
# 0.2 ps, where openroad's hierarchical link left 1,540 nets of the flat design without parasitics.
FLAT_STA ?= sta
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(CHECKS_WORK)/flat/$(session).rpt)
FLAT_INPUTS := --top-netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) --top-spef $(TOP_SPEF) --bank-spef $(BANK_SPEF)

# flat sessions, one per mode and corner, side by side
$(FLAT_REPORTS) &: $(PROJECT_DIR)/scripts/flat_sta.py $(PROJECT_DIR)/scripts/flat_sta.tcl $(PROJECT_DIR)/constraints/l1d_cache.sdc FORCE
	mkdir -p $(CHECKS_WORK)/flat
	printf '%s\n' $(subst _, ,$(FLAT_SESSIONS)) | paste -d ' ' - - | xargs -P $(CHECK_THREADS) -L 1 sh -c \
	  'python3 $(PROJECT_DIR)/scripts/flat_sta.py session --tool $(FLAT_STA) --mode $$0 --corner $$1 \
	    --report $(CHECKS_WORK)/flat/$$0_$$1.rpt $(FLAT_INPUTS)'

.PHONY: flat-timing clock-tree clock-slew
flat-timing: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py timing $^

clock-tree: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-tree $(filter %_SS.rpt,$^)

clock-slew: $(FLAT_REPORTS)
	python3 $(PROJECT_DIR)/scripts/flat_sta.py clock-slew $^

# cell mix of each level
.PHONY: slvt-share hold-buffers
slvt-share:
	python3 $(PROJECT_DIR)/scripts/slvt_share.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

hold-buffers:
	python3 $(PROJECT_DIR)/scripts/hold_buffers.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)

# scan chains of the final netlists
.PHONY: scan-shift scan-shift-l1d_bank scan-shift-l1d_cache
scan-shift-l1d_bank scan-shift-l1d_cache:
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --level $(subst scan-shift-,,$@) --top-netlist $(TOP_NETLIST) \
	  --bank-netlist $(BANK_NETLIST) --jobs $(CHECK_THREADS)

scan-shift: scan-shift-l1d_bank scan-shift-l1d_cache

# every check, after the sign-off command has run at both levels
.PHONY: own-checks
own-checks: flat-timing clock-tree clock-slew slvt-share hold-buffers scan-shift

# each check must fail on a copy of its input with a fault put in
.PHONY: check-selftest
check-selftest:
	python3 $(PROJECT_DIR)/tests/slvt_share_faults.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/hold_buffers_faults.py l1d_bank=$(BANK_NETLIST) l1d_cache=$(TOP_NETLIST)
	python3 $(PROJECT_DIR)/tests/scan_shift_faults.py --bank-netlist $(BANK_NETLIST) --jobs $(CHECK_THREADS)
	python3 $(PROJECT_DIR)/tests/flat_sta_faults.py --tool $(FLAT_STA) --jobs $(CHECK_THREADS) $(FLAT_INPUTS)

.PHONY: FORCE
FORCE:

endif
