# layout flow, synthesis, equivalence and own-check rules
include tools/tools.mk
-include model/murphi/model.mk

SIGNOFF_THREADS ?= 8

# continuous integration
.PHONY: test
test:
	python3 scripts/ci.py

# every level from a clean checkout to GDS, the sign-off command at each level, then the project's
# own checks and the hand-off views
.PHONY: signoff signoff-l1d_bank signoff-l1d_cache level-checks
signoff: signoff-l1d_cache
	$(MAKE) -k level-checks own-checks handoff

signoff-l1d_bank: final-l1d_bank views-l1d_bank
	signoff run signoff/l1d_bank.toml --out build/signoff/l1d_bank -j $(SIGNOFF_THREADS)

signoff-l1d_cache: signoff-l1d_bank final-l1d_cache
	signoff run signoff/l1d_cache.toml --out build/signoff/l1d_cache -j $(SIGNOFF_THREADS)

# placement, floorplan and equivalence checks of each level
level-checks: checks-l1d_bank checks-l1d_cache equivalence-l1d_bank equivalence-l1d_cache

# hand-off views of the block: the merged GDS, the top's abstract and timing views, both levels'
# final netlists and parasitics, and the constraints. The kit's extraction has one RC corner, so
# each level's parasitics must be the same at every corner and are handed off once.
HANDOFF := build/handoff
.PHONY: handoff
handoff: views-l1d_cache
	test -f build/signoff/l1d_cache/layout/final.v -a -f build/signoff/l1d_bank/layout/final.v
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/l1d_cache/l1d_cache_final.gds $(HANDOFF)/l1d_cache.gds
	cp build/l1d_cache/views/l1d_cache.lef build/l1d_cache/views/l1d_cache_*.lib $(HANDOFF)/
	cp build/signoff/l1d_cache/layout/final.v $(HANDOFF)/l1d_cache.v
	cp build/signoff/l1d_bank/layout/final.v $(HANDOFF)/l1d_bank.v
	for level in l1d_cache l1d_bank; do \
	  cmp build/signoff/$$level/parasitics/SS.spef build/signoff/$$level/parasitics/TT.spef && \
	  cmp build/signoff/$$level/parasitics/SS.spef build/signoff/$$level/parasitics/FF.spef && \
	  cp build/signoff/$$level/parasitics/SS.spef $(HANDOFF)/$$level.spef || exit 1; \
	done
	cp constraints/l1d_cache.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
