SHELL := /bin/bash
DESIGN := scdma_demod
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
export THREADS

.PHONY: all ci model-test bench function-checks early floorplan-check signoff clean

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

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

ci: model-test function-checks eco-bench global-place early floorplan-check

# the whole chip from a clean checkout to GDS, then the sign-off command and the own checks on the final database;
# release 1.0's sign-off and own checks run beside the ECO stage and the ECO's sign-off, then the ECO's own checks
# follow.
# Each step runs even when an earlier one fails, and the target fails if any did.
final_checks = scan-sim mbist-sim xcheck hold-area utilization clock-report ir-shift ir-full
SIGNOFF_THREADS ?= 4

# the two branches run side by side, so each sub-make takes the built release database as it stands
signoff: $(FINAL_GDS)
	status=0; \
	mkdir -p build/signoff; \
	rm -f build/signoff/base.status; \
	{ signoff run $(CONFIG) --out build/signoff/$(DESIGN) -j $(SIGNOFF_THREADS) || echo failed > build/signoff/base.status; \
	  for check in $(final_checks); do \
	    $(MAKE) --no-print-directory -o $(FINAL_ODB) $$check DB=$(FINAL_ODB) THREADS=3 \
	      || echo failed > build/signoff/base.status; \
	  done; } > build/signoff/base.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) -o $(FINAL_GDS) eco || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff/$(DESIGN)_eco -j $(THREADS) || status=1; \
	wait $$base; \
	cat build/signoff/base.log; \
	test ! -e build/signoff/base.status || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/signoff
