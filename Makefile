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

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

ci: model-test function-checks global-place early floorplan-check

# the whole chip from a clean checkout to GDS, then the sign-off command and the own checks on the final database;
# each step runs even when an earlier one fails, and the target fails if any did
final_checks = scan-sim mbist-sim xcheck hold-area utilization clock-report ir-shift ir-full
signoff: $(FINAL_GDS)
	status=0; \
	signoff run $(CONFIG) --out build/signoff/$(DESIGN) -j $(THREADS) || status=1; \
	for check in $(final_checks); do \
	  $(MAKE) --no-print-directory $$check DB=$(FINAL_ODB) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/signoff
