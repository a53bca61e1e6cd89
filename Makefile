SHELL := /bin/bash
DESIGN := scdma_demod
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
export THREADS

.PHONY: all ci model-test bench function-checks early floorplan-check signoff signoff-releases clean

all: place

# stages are redone when their inputs' content changes, not their dates, so a fresh checkout reuses build/
# $(call content,NAME,FILES) names a stamp whose date moves only when the files' content does
stamp_dir = build/stamps
content = $(stamp_dir)/$(1).sha$(eval $(call content_rule,$(1),$(2)))
define content_rule
$(stamp_dir)/$(1).sha: FORCE
	@mkdir -p $(stamp_dir)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# fast checks
model-test:
	python3 -m pytest -q model

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

function-checks:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

# flow stages
include flow/synth.mk
include flow/place.mk
include flow/route.mk
include scripts/checks.mk
include scripts/ir.mk
include flow/views.mk
include eco/eco.mk
include eco_metal/metal.mk
include eco_fix/fix.mk

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

ci: model-test function-checks eco-bench metal-bench fix-bench global-place early floorplan-check

# the chip from a clean checkout to release 1.3's GDS, through the frozen flow and the three ECO stages, then the
# sign-off command and the own checks on release 1.3's database. Each step runs even when an earlier one fails,
# and the target fails if any did.
signoff: fix
	status=0; \
	mkdir -p build/signoff; \
	signoff run $(FIX_CONFIG) --out build/signoff/$(DESIGN)_fix -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory fix-checks || status=1; \
	exit $$status

# releases 1.0 to 1.2 from a clean checkout, each through the sign-off command, then release 1.2's own checks.
# Release 1.0 is signed off beside release 1.1's ECO stage, release 1.1 beside release 1.2's metal ECO stage, and
# release 1.2 last. Release 1.2's sign-off waits for release 1.0's to end, because three sign-offs side by side ran
# out of the machine's memory. Each step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_THREADS ?= 3

# the branches run side by side, so each sub-make takes the built databases as they stand
signoff-releases: $(FINAL_GDS)
	status=0; \
	mkdir -p build/signoff; \
	rm -f build/signoff/base.status build/signoff/eco.status; \
	{ signoff run $(CONFIG) --out build/signoff/$(DESIGN) -j $(SIGNOFF_THREADS) \
	  || echo failed > build/signoff/base.status; } > build/signoff/base.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) -o $(FINAL_GDS) eco || status=1; \
	{ signoff run $(ECO_CONFIG) --out build/signoff/$(DESIGN)_eco -j $(SIGNOFF_THREADS) \
	  || echo failed > build/signoff/eco.status; } > build/signoff/eco.log 2>&1 & \
	eco=$$!; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) -o $(FINAL_GDS) -o $(eco_build)/final.odb -o $(ECO_GDS) metal \
	  || status=1; \
	wait $$base; \
	signoff run $(METAL_CONFIG) --out build/signoff/$(DESIGN)_metal -j $(THREADS) || status=1; \
	wait $$eco; \
	cat build/signoff/base.log build/signoff/eco.log; \
	test ! -e build/signoff/base.status || status=1; \
	test ! -e build/signoff/eco.status || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/signoff
