route_constraints = $(addprefix constraints/,flow.sdc clocks_mission.sdc environment.sdc ports_mission.sdc crossings.sdc reset.sdc)
shift_constraints = $(addprefix constraints/,shift.sdc clocks_shift.sdc environment.sdc ports_scan.sdc reset.sdc)
capture_constraints = $(addprefix constraints/,capture.sdc clocks_capture.sdc ports_scan.sdc)
route_env = $(flow_env) FLOW_SDC=$(CURDIR)/constraints/flow.sdc

FINAL_ODB = $(flow_build)/final.odb
FINAL_GDS = $(flow_build)/final.gds

# $(call run_route_stage,SCRIPT,LOG,ENVIRONMENT): one OpenROAD session, its log and run time beside the databases
run_route_stage = mkdir -p $(flow_logs) && \
  $(route_env) $(3) /usr/bin/time -f "$(2) %e s" -o $(flow_logs)/$(2).time \
  openroad -no_init -exit flow/$(1).tcl > $(flow_logs)/$(2).log 2>&1 \
  || { tail -n 30 $(flow_logs)/$(2).log; exit 1; }

.PHONY: cts repair global-route route finish eco gds final-image clock-report

cts: $(flow_build)/7_cts.odb
repair: $(flow_build)/8_repair.odb
global-route: $(flow_build)/9_groute.odb
route: $(flow_build)/10_route.odb
finish: $(flow_build)/11_final.odb
eco: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(flow_build)/7_cts.odb: $(PLACED_ODB) $(call content,cts,flow/cts.tcl flow/corners.tcl $(route_constraints))
	$(call run_route_stage,cts,cts)

# the output delays and the shift and capture repairs each need a session of one corner
$(flow_build)/8_repair.odb: $(flow_build)/7_cts.odb \
  $(call content,repair,flow/output_delay.tcl flow/repair_timing.tcl flow/repair_shift.tcl flow/corners.tcl $(shift_constraints) $(capture_constraints))
	$(call run_route_stage,output_delay,output_delay)
	$(call run_route_stage,repair_timing,repair_timing)
	$(call run_route_stage,repair_shift,repair_shift_fast,SHIFT_CORNER=fast)
	$(call run_route_stage,repair_shift,repair_shift_slow,SHIFT_CORNER=slow)
	$(call run_route_stage,repair_shift,repair_capture_fast,SHIFT_CORNER=fast TEST_MODE=capture)
	$(call run_route_stage,repair_shift,repair_capture_slow,SHIFT_CORNER=slow TEST_MODE=capture)

$(flow_build)/9_groute.odb: $(flow_build)/8_repair.odb \
  $(call content,global_route,flow/groute_repair.tcl flow/global_route.tcl flow/groute_layers.tcl)
	$(call run_route_stage,groute_repair,groute_repair)
	$(call run_route_stage,global_route,global_route)

$(flow_build)/10_route.odb: $(flow_build)/9_groute.odb $(call content,detail_route,flow/detail_route.tcl)
	$(call run_route_stage,detail_route,detail_route)

$(flow_build)/11_final.odb: $(flow_build)/10_route.odb $(call content,finish,flow/finish.tcl flow/extract.tcl)
	$(call run_route_stage,finish,finish)
	$(call run_route_stage,extract,extract_finish,EXTRACT_STAGE=11_final)

# the capture session reads the extraction of the func ECO's result
$(FINAL_ODB): $(flow_build)/11_final.odb $(call content,eco,flow/eco.tcl flow/extract.tcl)
	$(call run_route_stage,eco,eco)
	$(call run_route_stage,extract,extract_eco,EXTRACT_STAGE=final)
	$(call run_route_stage,eco,eco_capture,ECO_MODE=capture)

# stream with the kit's layer map and cell layouts, then the seal ring into the top cell, then the fill. The kit's
# fill script leaves Activ, GatPoly and Metal2 under their global density on this die (route-3), and its Activ
# and poly step does not end, so the fill is the project's own.
# The kit's seal ring script lays its width along y, so the die's height is given as the width.
kit_scripts = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
platform = $(FLOW_HOME)/platforms/ihp-sg13g2
srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_masters = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
stream_lefs = $(addprefix $(platform)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach master,$(sram_masters),$(srams)/lef/$(master).lef)
stream_layouts = $(addprefix $(platform)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
  $(foreach master,$(sram_masters),$(srams)/gds/$(master).gds)

# $(call stream_seal_fill,BUILD,LOGS,OUT): stream BUILD/final.def with the kit's views, add the seal ring and fill;
# every release's database goes through the same steps
stream_seal_fill = klayout -zz -r flow/gds.py -rd step=stream -rd design=$(1)/final.def -rd top=$(DESIGN) \
	  -rd layer_map=$(platform)/sg13g2.map -rd lefs="$(stream_lefs)" \
	  -rd layouts="$(stream_layouts)" -rd out=$(1)/final_stream.gds > $(2)/gds_stream.log 2>&1 && \
	read width height < $(1)/die_size.txt && \
	  $(kit_klayout) -r $(kit_scripts)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd output=$(1)/sealring.gds > $(2)/gds_sealring.log 2>&1 && \
	klayout -zz -r flow/gds.py -rd step=seal -rd design=$(1)/final_stream.gds \
	  -rd ring=$(1)/sealring.gds -rd out=$(1)/final_sealed.gds > $(2)/gds_seal.log 2>&1 && \
	klayout -zz -r flow/fill.py -rd design=$(1)/final_sealed.gds -rd out=$(3) > $(2)/gds_fill.log 2>&1

$(FINAL_GDS): $(FINAL_ODB) $(call content,gds,flow/gds.py flow/fill.py)
	mkdir -p $(flow_logs)
	$(call stream_seal_fill,$(flow_build),$(flow_logs),$@)

# the pictures need the GUI build, drawn offscreen
final-image: $(FINAL_ODB)
	$(flow_env) FLOW_STAGE=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/save_image.tcl > $(flow_logs)/save_image_final.log 2>&1

clock-report: $(FINAL_ODB)
	$(flow_env) python3 scripts/clock_report.py $(FINAL_ODB) --out $(flow_build)/reports/clock_report.txt
