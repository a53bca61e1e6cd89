# release 1.1: the capture overflow flag as a functional ECO on release 1.0's final database, which the frozen flow
# above rebuilds. The RTL and bench changes are patches applied to a copy.
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
eco_build = $(CURDIR)/build/eco
eco_logs = $(eco_build)/logs
eco_source = $(eco_build)/source
eco_patches = eco/rtl.patch $(wildcard eco/tb.patch)
eco_env = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(eco_build) RELEASE_BUILD=$(flow_build) \
  FLOW_SDC=$(CURDIR)/constraints/flow.sdc CONSTRAINTS_DIR=$(CURDIR)/constraints
eco_scripts = eco/common.tcl $(flow_sdc_files) flow/settings.tcl flow/corners.tcl

.PHONY: eco-source eco-bench eco-function-checks eco-synth eco-patch eco-repair eco-route eco-report eco-gds eco eco-image

# the released sources, patched in a copy
eco-source: $(eco_source)/applied

$(eco_source)/applied: $(call content,eco_source,$(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv) $(eco_patches))
	rm -rf $(eco_source)
	mkdir -p $(eco_source)
	cp -r rtl tb $(eco_source)/
	for patch in $(eco_patches); do patch -p1 -s -d $(eco_source) < $$patch || exit 1; done
	touch $@

eco-bench: $(eco_source)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

eco-function-checks: $(eco_source)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function -j $(THREADS)

# the patched RTL through the frozen synthesis settings
eco_synth_home = $(eco_build)/synth
eco_verilog = $(addprefix $(eco_source)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

eco-synth: $(eco_synth_home)/scdma_demod.v

# the patched copy is an order-only prerequisite: a bench patch re-applies it, but only the RTL and its patch resynthesize
$(eco_synth_home)/scdma_demod.v: $(call content,eco_synth,flow/config.mk flow/synth.mk design.json $(wildcard rtl/*.sv) eco/rtl.patch $(flow_sdc_files)) | $(eco_source)/applied
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(eco_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(eco_verilog)" clean_synth
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(eco_synth_home) \
	  NUM_CORES=$(synth_threads) VERILOG_FILES="$(eco_verilog)" synth
	cp $(eco_synth_home)/results/ihp-sg13g2/scdma_demod/base/1_2_yosys.v $@

# $(call run_eco_stage,SCRIPT,LOG,ENVIRONMENT): one OpenROAD session of the ECO
run_eco_stage = mkdir -p $(eco_logs) $(eco_build)/reports && \
  $(eco_env) $(3) /usr/bin/time -f "$(2) %e s" -o $(eco_logs)/$(2).time \
  openroad -no_init -exit $(1) > $(eco_logs)/$(2).log 2>&1 \
  || { tail -n 30 $(eco_logs)/$(2).log; exit 1; }

# the patch: the changed registers' cones, from the resynthesized netlist into the released one
kit_libraries = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
patch_liberty = $(kit_libraries)/sg13g2_stdcell_slow_1p08V_125C.lib $(kit_libraries)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach master,$(sram_masters),$(srams)/lib/$(master)_slow_1p08V_125C.lib)

eco-patch: $(eco_build)/1_patch.odb

$(eco_build)/patch.tcl: $(FINAL_ODB) $(eco_synth_home)/scdma_demod.v $(call content,eco_patch,eco/patch.py)
	mkdir -p $(eco_build)/reports
	python3 eco/patch.py --old $(flow_build)/final.v --new $(eco_synth_home)/scdma_demod.v --liberty $(patch_liberty) \
	  --physical bondpad_70x70 'sg13g2_Filler*' sg13g2_Corner 'sg13g2_fill_*' sg13g2_antennanp 'sg13g2_IOPad*Vdd' \
	  'sg13g2_IOPad*Vss' \
	  --scan-master sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
	  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	  --tcl $@ --report $(eco_build)/reports/patch.txt

# patch, spares, clocks and chains of the new registers, then the routing of every touched net
$(eco_build)/1_patch.odb: $(eco_build)/patch.tcl \
  $(call content,eco_patch_stage,eco/patch_stage.tcl eco/spares.tcl eco/scan_insert.tcl flow/extract.tcl $(eco_scripts))
	$(call run_eco_stage,eco/patch_stage.tcl,patch)
	$(call run_eco_stage,flow/extract.tcl,extract_patch,EXTRACT_STAGE=1_patch)

# repairs in every mode, each in a session of its own, on the extraction of the patched routing
eco_sessions = 2_1_func:func:slow+fast 2_2_bist:bist:slow+fast 2_3_shift_fast:shift:fast 2_4_shift_slow:shift:slow \
  2_5_capture_fast:capture:fast 2_6_capture_slow:capture:slow

eco-repair: $(eco_build)/2_repair.odb

$(eco_build)/2_repair.odb: $(eco_build)/1_patch.odb $(call content,eco_repair,eco/repair_stage.tcl $(shift_constraints) $(capture_constraints) constraints/bist.sdc)
	input=1_patch; \
	for session in $(eco_sessions); do \
	  IFS=: read output mode corners <<< "$$session"; \
	  $(call run_eco_stage,eco/repair_stage.tcl,repair_$${mode}_$${corners/+/_},ECO_MODE=$$mode ECO_CORNERS="$${corners/+/ }" \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output) || exit 1; \
	  input=$$output; \
	done; \
	cp $(eco_build)/$$input.odb $@

eco-route: $(eco_build)/final.odb

$(eco_build)/final.odb: $(eco_build)/2_repair.odb $(call content,eco_route,eco/route_stage.tcl flow/extract.tcl)
	$(call run_eco_stage,eco/route_stage.tcl,route,ECO_INPUT=2_repair)
	$(call run_eco_stage,flow/extract.tcl,extract_final,EXTRACT_STAGE=final)

# timing of what the ECO wrote, on its own extraction, one mode and corner a session
eco_report_sessions = $(foreach mode,func bist shift capture,$(foreach corner,slow fast,$(mode):$(corner)))

eco-report: $(eco_build)/reports/timing.txt

$(eco_build)/reports/timing.txt: $(eco_build)/final.odb $(call content,eco_report,eco/report_stage.tcl)
	for session in $(eco_report_sessions); do \
	  IFS=: read mode corner <<< "$$session"; \
	  $(call run_eco_stage,eco/report_stage.tcl,report_$${mode}_$$corner,ECO_MODE=$$mode ECO_CORNER=$$corner) || exit 1; \
	done
	cat $(foreach session,$(eco_report_sessions),$(eco_build)/reports/timing_$(subst :,_,$(session)).txt) > $@
	cat $@

# stream, seal and fill as the frozen flow does
ECO_GDS = $(eco_build)/final.gds
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(eco_build)/final.odb $(call content,eco_gds,flow/gds.py flow/fill.py)
	$(call stream_seal_fill,$(eco_build),$(eco_logs),$@)

eco: $(ECO_GDS) $(eco_build)/reports/timing.txt

include eco/checks.mk

# the picture of the ECO database (spare cells and the other added cells highlighted), drawn offscreen
eco-image: $(eco_build)/final.odb
	FLOW_BUILD=$(eco_build) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit eco/save_image.tcl > $(eco_logs)/save_image.log 2>&1
