# release 1.2: scan-mode hardening as a metal-only ECO on release 1.1's final database, which the ECO stage above
# rebuilds. The RTL and bench changes are patches on top of release 1.1's, applied to a copy.
METAL_CONFIG := signoff/$(DESIGN)_metal.toml
metal_build = $(CURDIR)/build/metal
metal_logs = $(metal_build)/logs
metal_source = $(metal_build)/source
metal_patches = $(eco_patches) eco_metal/rtl.patch $(wildcard eco_metal/tb.patch)

.PHONY: metal-source metal-bench metal-function-checks metal-synth

metal-source: $(metal_source)/applied

$(metal_source)/applied: $(call content,metal_source,$(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv) $(metal_patches))
	rm -rf $(metal_source)
	mkdir -p $(metal_source)
	cp -r rtl tb $(metal_source)/
	for patch in $(metal_patches); do patch -p1 -s -d $(metal_source) < $$patch || exit 1; done
	touch $@

metal-bench: $(metal_source)/applied
	signoff run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/metal_bench -j $(THREADS)

metal-function-checks: $(metal_source)/applied
	signoff run $(METAL_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/metal_function -j $(THREADS)

# the patched RTL through the frozen synthesis settings
metal_synth_home = $(metal_build)/synth
metal_verilog = $(addprefix $(metal_source)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

metal-synth: $(metal_synth_home)/scdma_demod.v

$(metal_synth_home)/scdma_demod.v: $(call content,metal_synth,flow/config.mk flow/synth.mk design.json $(wildcard rtl/*.sv) eco/rtl.patch eco_metal/rtl.patch $(flow_sdc_files)) | $(metal_source)/applied
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(metal_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(metal_verilog)" clean_synth
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(metal_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(metal_verilog)" synth
	cp $(metal_synth_home)/results/ihp-sg13g2/scdma_demod/base/1_2_yosys.v $@

# the stage runs at a fixed thread count, since the router's result follows it
METAL_THREADS := 8
metal_env = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(metal_build) FLOW_SDC=$(CURDIR)/constraints/flow.sdc \
  CONSTRAINTS_DIR=$(CURDIR)/constraints THREADS=$(METAL_THREADS)

# $(call run_metal,COMMAND,LOG): one step of the metal ECO, its output in the log
run_metal = mkdir -p $(metal_logs) $(metal_build)/reports && \
  $(metal_env) /usr/bin/time -f "$(2) %e s" -o $(metal_logs)/$(2).time $(1) > $(metal_logs)/$(2).log 2>&1 \
  || { tail -n 30 $(metal_logs)/$(2).log; exit 1; }
metal_python = openroad -python -no_init
metal_plan = eco_metal/plan.toml

.PHONY: metal-rewire metal-route metal-final metal-report metal-gds metal-compare metal-compare-broken metal

# the planned moves and cuts on release 1.1's database, and what is left to route
metal-rewire: $(metal_build)/1_rewire.odb

$(metal_build)/1_rewire.odb: $(eco_build)/final.odb $(call content,metal_rewire,$(metal_plan) eco_metal/rewire.py eco_metal/wires.py)
	$(call run_metal,$(metal_python) eco_metal/rewire.py --start $(eco_build)/final.odb --plan $(metal_plan) \
	  --out $@ --requests $(metal_build)/requests.json --report $(metal_build)/reports/rewire.txt,rewire)
	cat $(metal_build)/reports/rewire.txt

# the new wires, routed in a scratch copy that holds every other wire, then spliced into the rewired database
metal-route: $(metal_build)/2_splice.odb

$(metal_build)/2_splice.odb: $(metal_build)/1_rewire.odb $(call content,metal_route,eco_metal/route_scratch.py eco_metal/route_scratch.tcl eco_metal/splice.py)
	$(call run_metal,$(metal_python) eco_metal/route_scratch.py --db $(metal_build)/1_rewire.odb \
	  --requests $(metal_build)/requests.json --def $(metal_build)/scratch.def,scratch_prepare)
	$(call run_metal,env SCRATCH_DEF=$(metal_build)/scratch.def SCRATCH_LAYERS=Metal2-Metal4 \
	  SCRATCH_DRC=$(metal_build)/reports/scratch_drc.rpt SCRATCH_ROUTED=$(metal_build)/scratch_routed.odb \
	  openroad -no_init -exit eco_metal/route_scratch.tcl,scratch_route)
	$(call run_metal,$(metal_python) eco_metal/route_scratch.py --db $(metal_build)/scratch_routed.odb \
	  --requests $(metal_build)/requests.json --routes $(metal_build)/routes.json,scratch_collect)
	$(call run_metal,$(metal_python) eco_metal/splice.py --start $(eco_build)/final.odb \
	  --rewired $(metal_build)/1_rewire.odb --plan $(metal_plan) --routes $(metal_build)/routes.json --out $@ \
	  --report $(metal_build)/reports/splice.txt --region $(metal_build)/region.txt,splice)
	cat $(metal_build)/reports/splice.txt
	rm -f $(metal_build)/scratch.def $(metal_build)/scratch_routed.odb

# rules and antennas where the wires changed, the hand-off views and the chains, which the change keeps
metal-final: $(metal_build)/final.odb

$(metal_build)/final.odb: $(metal_build)/2_splice.odb $(call content,metal_final,eco_metal/finish_stage.tcl)
	$(call run_metal,openroad -no_init -exit eco_metal/finish_stage.tcl,finish)
	cp $(eco_build)/chains.txt $(metal_build)/chains.txt

# one extraction, scaled to each corner; a target of its own, so a failed extraction is run again
metal_spef = $(foreach corner,slow typ fast,$(metal_build)/final_$(corner).spef)

$(metal_spef) &: $(metal_build)/final.odb $(call content,metal_extract,eco_metal/extract.tcl)
	$(call run_metal,openroad -no_init -exit eco_metal/extract.tcl,extract)

# the stage's own comparison with its start: cells, connections, nets, layers, the select tree and its source
metal-compare: $(metal_build)/reports/compare.txt

$(metal_build)/reports/compare.txt: $(metal_build)/final.odb $(call content,metal_compare,eco_metal/compare.py $(METAL_CONFIG))
	$(call run_metal,$(metal_python) eco_metal/compare.py --start $(eco_build)/final.odb \
	  --final $(metal_build)/final.odb --plan $(metal_plan) --config $(METAL_CONFIG) --report $@.new,compare)
	mv $@.new $@
	cat $@

# passes only when the comparison fails against a plan without its last move
metal-compare-broken:
	mkdir -p $(metal_build)/compare_broken
	python3 -c 'import sys; text = open(sys.argv[1]).read(); cut = text.rindex("[[move]]"); \
	  end = text.index("[[", cut + 8); open(sys.argv[2], "w").write(text[:cut] + text[end:])' \
	  $(metal_plan) $(metal_build)/compare_broken/plan.toml
	$(metal_python) eco_metal/compare.py --start $(eco_build)/final.odb --final $(metal_build)/final.odb \
	  --plan $(metal_build)/compare_broken/plan.toml --config $(METAL_CONFIG) \
	  --report $(metal_build)/compare_broken/compare.txt > $(metal_build)/compare_broken/compare.log 2>&1; \
	  status=$$?; grep "^fault" $(metal_build)/compare_broken/compare.txt; \
	  test $$status -ne 0 && grep -q "^fault: pin .* expected" $(metal_build)/compare_broken/compare.txt

# timing of every mode at the three corners on the stage's own extraction, one mode and corner a session
metal_report_sessions = $(foreach mode,func bist shift capture,$(foreach corner,slow typ fast,$(mode):$(corner)))

metal-report: $(metal_build)/reports/timing.txt

$(metal_build)/reports/timing.txt: $(metal_spef) $(call content,metal_report,eco_metal/report_stage.tcl eco_metal/common.tcl $(flow_sdc_files) $(shift_constraints) $(capture_constraints) constraints/bist.sdc)
	for session in $(metal_report_sessions); do \
	  IFS=: read mode corner <<< "$$session"; \
	  $(call run_metal,env METAL_MODE=$$mode METAL_CORNER=$$corner openroad -no_init -exit eco_metal/report_stage.tcl,report_$${mode}_$$corner) || exit 1; \
	done
	cat $(foreach session,$(metal_report_sessions),$(metal_build)/reports/timing_$(subst :,_,$(session)).txt) > $@
	cat $@

# stream, seal and fill as the frozen flow does
METAL_GDS = $(metal_build)/final.gds
metal-gds: $(METAL_GDS)

$(METAL_GDS): $(metal_build)/final.odb $(call content,metal_gds,flow/gds.py flow/fill.py)
	$(call stream_seal_fill,$(metal_build),$(metal_logs),$@)

metal: $(METAL_GDS) $(metal_build)/reports/compare.txt $(metal_build)/reports/timing.txt $(metal_synth_home)/scdma_demod.v \
  $(metal_spef)

include eco_metal/checks.mk

# own checks on the metal ECO's database: release 1.1's set, with the scan simulation run at an odd and an even
# count of core_clk edges after reset, the select source of release 1.2 and the mask change list
metal_eco_overrides = ECO_DATABASE=$(metal_build) ECO_CHECKS_BUILD=$(metal_build)/checks \
  ECO_IR_BUILD=$(metal_build)/ir ECO_IR_ACTIVITY=$(CURDIR)/build/signoff/$(DESIGN)_metal/power/instances.tsv
metal_checks = metal-scan-sim metal-select-timing metal-floorplan-check metal-floorplan-broken metal-mask-changes \
  eco-mbist-sim eco-xcheck eco-hold-area eco-utilization eco-clock-report eco-ir-shift eco-ir-full

.PHONY: metal-checks metal-scan-sim metal-select-timing

metal-checks:
	status=0; \
	for check in $(metal_checks); do \
	  $(MAKE) --no-print-directory $$check $(metal_eco_overrides) || status=1; \
	done; \
	exit $$status

metal-scan-sim:
	$(call metal_record,python3 scripts/scan_shift_sim.py --db $(metal_odb) --chains $(metal_chains) \
	  --work $(METAL_CHECKS_BUILD)/scan --reset-edges 2 3,scan)

# the lead that the scan procedure gives test_se before the first shift edge, judged at every corner on the
# stage's extraction; a lead of 5 ns misses at the slow corner
SELECT_LEAD ?= 10
metal_select_corners = slow typ fast

metal-select-timing:
	mkdir -p $(METAL_CHECKS_BUILD)/select
	status=0; \
	for corner in $(metal_select_corners); do \
	  FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(METAL_DATABASE) CONSTRAINTS_DIR=$(CURDIR)/constraints THREADS=$(THREADS) \
	    SELECT_CORNER=$$corner SELECT_LEAD=$(SELECT_LEAD) SELECT_REPORT=$(METAL_CHECKS_BUILD)/select/$$corner.txt \
	    openroad -no_init -exit eco_metal/select_timing.tcl > $(METAL_CHECKS_BUILD)/select/$$corner.log 2>&1 \
	    || { tail -n 3 $(METAL_CHECKS_BUILD)/select/$$corner.log; status=1; }; \
	  cat $(METAL_CHECKS_BUILD)/select/$$corner.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

# hand-off views of release 1.2's database, written and read back as release 1.0's are
metal_views_args = VIEWS_BUILD=$(metal_build)/views VIEWS_ODB=$(metal_build)/final.odb VIEWS_GDS=$(METAL_GDS) \
  VIEWS_STAMP=metal_views

.PHONY: metal-views metal-views-test
metal-views metal-views-test: metal-%:
	$(MAKE) --no-print-directory $* $(metal_views_args)

# the picture of the change, drawn offscreen
.PHONY: metal-image
metal-image: $(metal_build)/reports/compare.txt
	METAL_BUILD=$(metal_build) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit eco_metal/save_image.tcl > $(metal_logs)/save_image.log 2>&1
