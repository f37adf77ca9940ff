# layout flow, synthesis, equivalence and own-check rules
include tools/tools.mk
-include model/murphi/model.mk

SIGNOFF_THREADS ?= 8

# continuous integration
.PHONY: test
test:
	python3 scripts/ci.py

# every level from a clean checkout to GDS, the sign-off command at each level, then the own checks
.PHONY: signoff signoff-l1d_bank signoff-l1d_cache
signoff: signoff-l1d_cache
	$(MAKE) -k own-checks

signoff-l1d_bank: final-l1d_bank views-l1d_bank
	signoff run signoff/l1d_bank.toml --out build/signoff/l1d_bank -j $(SIGNOFF_THREADS)

signoff-l1d_cache: signoff-l1d_bank final-l1d_cache
	signoff run signoff/l1d_cache.toml --out build/signoff/l1d_cache -j $(SIGNOFF_THREADS)

# hand-off views of the top: GDS, netlist, parasitics and constraints (the top's LEF and Liberty are not built yet)
HANDOFF := build/handoff
.PHONY: handoff
handoff: signoff-l1d_cache
	mkdir -p $(HANDOFF)
	cp build/l1d_cache/l1d_cache_final.gds $(HANDOFF)/
	cp build/signoff/l1d_cache/layout/final.v $(HANDOFF)/l1d_cache.v
	cp build/signoff/l1d_cache/parasitics/*.spef $(HANDOFF)/
	cp constraints/l1d_cache.sdc $(HANDOFF)/
