# release 1.3: host access and output port repairs as a functional ECO on release 1.2's final database, which the
# metal ECO stage above rebuilds. The RTL and bench changes are patches on top of release 1.2's, applied to a copy.
FIX_CONFIG := signoff/$(DESIGN)_fix.toml
fix_build = $(CURDIR)/build/fix
fix_logs = $(fix_build)/logs
fix_source = $(fix_build)/source
fix_rtl_patches = eco/rtl.patch eco_metal/rtl.patch eco_fix/rtl.patch
fix_patches = $(metal_patches) eco_fix/rtl.patch $(wildcard eco_fix/tb.patch)

.PHONY: fix-source fix-bench fix-function-checks fix-synth

fix-source: $(fix_source)/applied

$(fix_source)/applied: $(call content,fix_source,$(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv) $(fix_patches))
	rm -rf $(fix_source)
	mkdir -p $(fix_source)
	cp -r rtl tb $(fix_source)/
	for patch in $(fix_patches); do patch -p1 -s -d $(fix_source) < $$patch || exit 1; done
	touch $@

fix-bench: $(fix_source)/applied
	signoff run $(FIX_CONFIG) --only lock,design,bench --out build/signoff/fix_bench -j $(THREADS)

fix-function-checks: $(fix_source)/applied
	signoff run $(FIX_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/fix_function -j $(THREADS)

# the patched RTL through the frozen synthesis settings
fix_synth_home = $(fix_build)/synth
fix_verilog = $(addprefix $(fix_source)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

fix-synth: $(fix_synth_home)/scdma_demod.v

$(fix_synth_home)/scdma_demod.v: $(call content,fix_synth,flow/config.mk flow/synth.mk design.json $(wildcard rtl/*.sv) $(fix_rtl_patches) $(flow_sdc_files)) | $(fix_source)/applied
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(fix_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(fix_verilog)" clean_synth
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(fix_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(fix_verilog)" synth
	cp $(fix_synth_home)/results/ihp-sg13g2/scdma_demod/base/1_2_yosys.v $@

# the stage runs at a fixed thread count, since the router's result follows it
FIX_THREADS := 8
fix_env = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(fix_build) RELEASE_BUILD=$(metal_build) \
  FLOW_SDC=$(CURDIR)/constraints/flow.sdc CONSTRAINTS_DIR=$(CURDIR)/constraints THREADS=$(FIX_THREADS) ECO_SPARES=0 ECO_PREFIX=eco_fix ECO_PROTECT_RELEASED=1 ECO_PLACE_BY_NETS=1 \
  ECO_DB_NET_NAMES=1

# $(call run_fix_stage,SCRIPT,LOG,ENVIRONMENT): one OpenROAD session of the ECO
run_fix_stage = mkdir -p $(fix_logs) $(fix_build)/reports && \
  $(fix_env) $(3) /usr/bin/time -f "$(2) %e s" -o $(fix_logs)/$(2).time \
  openroad -no_init -exit $(1) > $(fix_logs)/$(2).log 2>&1 \
  || { tail -n 30 $(fix_logs)/$(2).log; exit 1; }

.PHONY: fix-patch fix-repair fix-route fix-report fix-gds fix fix-image

# the patch: the changed registers' cones, from the resynthesized netlist into release 1.2's. The access grant
# differs only while an interval is queued with the datapath otherwise idle, a state that random vectors miss, so
# its registers are named; more vectors keep the reuse of released nets from taking the old busy for the new one.
fix-patch: $(fix_build)/1_patch.odb

$(fix_build)/patch.tcl: $(metal_build)/final.odb $(fix_synth_home)/scdma_demod.v $(call content,fix_patch,eco/patch.py)
	mkdir -p $(fix_build)/reports
	python3 eco/patch.py --old $(metal_build)/final.v --new $(fix_synth_home)/scdma_demod.v --liberty $(patch_liberty) \
	  --physical bondpad_70x70 'sg13g2_Filler*' sg13g2_Corner 'sg13g2_fill_*' sg13g2_antennanp 'sg13g2_IOPad*Vdd' \
	  'sg13g2_IOPad*Vss' \
	  --scan-master sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
	  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	  --prefix eco_fix --vectors 262144 --force 'u_core.u_modem_state.host_state*/D' \
	  --tcl $@ --report $(fix_build)/reports/patch.txt

# patch and the routing of every touched net; the patch adds no register, so no clock or chain changes
$(fix_build)/1_patch.odb: $(fix_build)/patch.tcl \
  $(call content,fix_patch_stage,eco/patch_stage.tcl eco/scan_insert.tcl eco_fix/extract.tcl $(eco_scripts))
	$(call run_fix_stage,eco/patch_stage.tcl,patch)
	$(call run_fix_stage,eco_fix/extract.tcl,extract_patch,EXTRACT_STAGE=1_patch)

# repairs in every mode, each in a session of its own, on the extraction of the patched routing
fix-repair: $(fix_build)/2_repair.odb

$(fix_build)/2_repair.odb: $(fix_build)/1_patch.odb $(call content,fix_repair,eco/repair_stage.tcl $(shift_constraints) $(capture_constraints) constraints/bist.sdc)
	input=1_patch; \
	for session in $(eco_sessions); do \
	  IFS=: read output mode corners <<< "$$session"; \
	  $(call run_fix_stage,eco/repair_stage.tcl,repair_$${mode}_$${corners/+/_},ECO_MODE=$$mode ECO_CORNERS="$${corners/+/ }" \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output) || exit 1; \
	  input=$$output; \
	done; \
	cp $(fix_build)/$$input.odb $@

fix-route: $(fix_build)/final.odb

fix_spef = $(foreach corner,slow typ fast,$(fix_build)/final_$(corner).spef)

# then the supply straps' TopVia2 cuts that lie on a VDD pad's own cuts come out (eco_fix/pad_cuts.tcl), and the
# TopMetal2 supply wires that break the kit's TM2.bR are trimmed to its space (eco_fix/tm2_space.tcl)
$(fix_build)/final.odb: $(fix_build)/2_repair.odb \
  $(call content,fix_route,eco/route_stage.tcl eco_fix/pad_cuts.tcl eco_fix/tm2_space.tcl)
	$(call run_fix_stage,eco/route_stage.tcl,route,ECO_INPUT=2_repair)
	$(call run_fix_stage,eco_fix/pad_cuts.tcl,pad_cuts)
	$(call run_fix_stage,eco_fix/tm2_space.tcl,tm2_space)

$(fix_spef) &: $(fix_build)/final.odb $(call content,fix_extract,eco_fix/extract.tcl)
	$(call run_fix_stage,eco_fix/extract.tcl,extract_final,EXTRACT_STAGE=final)

# timing of every mode at the three corners on the stage's own extraction, one mode and corner a session
fix_report_sessions = $(foreach mode,func bist shift capture,$(foreach corner,slow typ fast,$(mode):$(corner)))

fix-report: $(fix_build)/reports/timing.txt

$(fix_build)/reports/timing.txt: $(fix_spef) $(call content,fix_report,eco_metal/report_stage.tcl eco_metal/common.tcl $(flow_sdc_files) $(shift_constraints) $(capture_constraints) constraints/bist.sdc)
	for session in $(fix_report_sessions); do \
	  IFS=: read mode corner <<< "$$session"; \
	  $(call run_fix_stage,eco_metal/report_stage.tcl,report_$${mode}_$$corner,METAL_MODE=$$mode METAL_CORNER=$$corner) || exit 1; \
	done
	cat $(foreach session,$(fix_report_sessions),$(fix_build)/reports/timing_$(subst :,_,$(session)).txt) > $@
	cat $@

# stream, seal and fill as the frozen flow does
FIX_GDS = $(fix_build)/final.gds
fix-gds: $(FIX_GDS)

$(FIX_GDS): $(fix_build)/final.odb $(call content,fix_gds,flow/gds.py flow/fill.py)
	$(call stream_seal_fill,$(fix_build),$(fix_logs),$@)

fix: $(FIX_GDS) $(fix_build)/reports/timing.txt $(fix_synth_home)/scdma_demod.v $(fix_spef)

# the datapath reset reaches the output registers on timed paths at every corner, and their reset pins hang from
# the configuration reset
FIX_DATABASE ?= $(fix_build)
FIX_CHECKS_BUILD ?= $(fix_build)/checks
reset_path_corners = slow typ fast

.PHONY: fix-reset-path fix-reset-path-broken

# $(call reset_path,DATABASE,FOLDER); each corner's report is removed first, so that a session that stops before
# writing its own leaves no earlier report to be read
reset_path = mkdir -p $(2); status=0; \
  for corner in $(reset_path_corners); do \
    rm -f $(2)/$$corner.txt; \
    FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(1) CONSTRAINTS_DIR=$(CURDIR)/constraints RESET_PATH_CORNER=$$corner \
      RESET_PATH_REPORT=$(2)/$$corner.txt openroad -no_init -exit eco_fix/reset_path.tcl > $(2)/$$corner.log 2>&1 \
      || { tail -n 2 $(2)/$$corner.log; status=1; }; \
    tail -n 1 $(2)/$$corner.txt 2>/dev/null || status=1; \
  done

# the extraction of the database that the check reads: make builds build/fix's, and another folder must hold its own
fix-reset-path: $(foreach corner,$(reset_path_corners),$(FIX_DATABASE)/final_$(corner).spef)
	$(call reset_path,$(FIX_DATABASE),$(FIX_CHECKS_BUILD)/reset_path); exit $$status

# passes only when the check finds faults at every corner on release 1.2's database, whose output registers take
# the datapath reset; a session that stops for another reason (a missing extraction, say) is no such finding
fix-reset-path-broken: $(metal_spef)
	$(call reset_path,$(metal_build),$(FIX_CHECKS_BUILD)/reset_path_broken); \
	for corner in $(reset_path_corners); do \
	  grep -qE "^reset path $$corner: [0-9]+ output registers, [1-9][0-9]* faults$$" \
	    $(FIX_CHECKS_BUILD)/reset_path_broken/$$corner.txt 2>/dev/null \
	    || { echo "reset path on release 1.2's database: no faults reported at the $$corner corner"; exit 1; }; \
	done

# the kit's DRC decks on the pad ring, where sign-off reads no cut inside an I/O cell (eco_fix/pad_drc.py)
.PHONY: fix-pad-drc fix-pad-drc-broken
PAD_DRC_JOBS ?= 8

fix-pad-drc: $(FIX_GDS)
	python3 eco_fix/pad_drc.py --gds $(FIX_GDS) --out $(FIX_CHECKS_BUILD)/pad_drc --jobs $(PAD_DRC_JOBS)

# passes only when the decks find the fault in release 1.2's GDS, whose strap cuts lie on the west and east VDD
# pads' own cuts
fix-pad-drc-broken: $(METAL_GDS)
	python3 eco_fix/pad_drc.py --gds $(METAL_GDS) --out $(FIX_CHECKS_BUILD)/pad_drc_broken --sides west east \
	  --expect TV2.a TV2.b --jobs $(PAD_DRC_JOBS)

# the kit's TM2.bR as its rule table states it, on the whole die (eco_fix/tm2_drc.py)
.PHONY: fix-tm2-drc fix-tm2-drc-broken

fix-tm2-drc: $(FIX_GDS)
	python3 eco_fix/tm2_drc.py --gds $(FIX_GDS) --out $(FIX_CHECKS_BUILD)/tm2_drc

# passes only when the check finds the rule broken in release 1.2's GDS, whose supply grid is flow/pdn.tcl's
fix-tm2-drc-broken: $(METAL_GDS)
	python3 eco_fix/tm2_drc.py --gds $(METAL_GDS) --out $(FIX_CHECKS_BUILD)/tm2_drc_broken --expect

# own checks on release 1.3's database: release 1.2's set less the mask change list, which a change to the base
# layers makes moot, and the reset path check with its failing case
fix_overrides = METAL_DATABASE=$(fix_build) METAL_CHECKS_BUILD=$(fix_build)/checks METAL_CONFIG=$(FIX_CONFIG) \
  ECO_DATABASE=$(fix_build) ECO_CHECKS_BUILD=$(fix_build)/checks ECO_IR_BUILD=$(fix_build)/ir \
  ECO_IR_ACTIVITY=$(CURDIR)/build/signoff/$(DESIGN)_fix/power/instances.tsv
fix_checks = fix-tm2-drc fix-tm2-drc-broken fix-pad-drc fix-pad-drc-broken fix-reset-path fix-reset-path-broken \
  metal-scan-sim metal-select-timing metal-floorplan-check metal-floorplan-broken eco-mbist-sim eco-xcheck eco-hold-area \
  eco-utilization eco-clock-report eco-ir-shift eco-ir-full

.PHONY: fix-checks

fix-checks:
	status=0; \
	for check in $(fix_checks); do \
	  $(MAKE) --no-print-directory $$check $(fix_overrides) || status=1; \
	done; \
	exit $$status

# the picture of the ECO database with the added cells highlighted, drawn offscreen
fix-image: $(fix_build)/final.odb
	FLOW_BUILD=$(fix_build) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit eco/save_image.tcl > $(fix_logs)/save_image.log 2>&1

# TopMetal1, TopVia2 and TopMetal2 at the core ring's south-west corner and the west VSS pad strap, release 1.2's GDS
# above and release 1.3's below (eco_fix/tm2_image.py)
.PHONY: fix-tm2-image
fix-tm2-image: $(METAL_GDS) $(FIX_GDS)
	python3 eco_fix/tm2_image.py --before $(METAL_GDS) --after $(FIX_GDS) --out runs/tm2_space.png

# hand-off views of release 1.3's database, written and read back as release 1.0's are
fix_views_args = VIEWS_BUILD=$(fix_build)/views VIEWS_ODB=$(fix_build)/final.odb VIEWS_GDS=$(FIX_GDS) \
  VIEWS_STAMP=fix_views

.PHONY: fix-views fix-views-test
fix-views fix-views-test: fix-%:
	$(MAKE) --no-print-directory $* $(fix_views_args)
