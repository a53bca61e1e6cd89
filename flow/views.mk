VIEWS_BUILD ?= $(CURDIR)/build/views
# the database and GDS that the views describe, release 1.0's unless eco-views names release 1.1's; the content
# stamps take the prefix so that the two sets of views do not share them
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_STAMP ?= views
views_logs = $(VIEWS_BUILD)/logs
views_corners = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_modes = func bist shift capture
views_env = $(flow_env) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_DATABASE=$(VIEWS_ODB)

# $(call run_views,LOG,ENVIRONMENT,COMMAND): one session, its log and run time among the views' logs
run_views = mkdir -p $(views_logs) && \
  $(views_env) $(2) /usr/bin/time -f "$(1) %e s" -o $(views_logs)/$(1).time \
  $(3) > $(views_logs)/$(1).log 2>&1 \
  || { tail -n 30 $(views_logs)/$(1).log; exit 1; }
openroad_views = openroad -no_init -exit flow/views/$(1).tcl

# the views never build the flow's database or GDS, only read them
need_file = test -f $(1) || { echo "views: $(1) is missing, and make views does not build it"; exit 1; }

views_database = $(addprefix $(VIEWS_BUILD)/scdma_demod,.lef .v _supplies.v $(foreach corner,$(views_corners),_$(corner).spef))
views_models = $(foreach corner,$(views_corners),$(VIEWS_BUILD)/scdma_demod_$(corner).lib)
views_constraints = $(foreach mode,$(views_modes),$(VIEWS_BUILD)/scdma_demod_$(mode).sdc)
views_files = $(VIEWS_BUILD)/scdma_demod.gds $(views_database) $(views_models) $(views_constraints)

views_odb := $(call content,$(VIEWS_STAMP)_odb,$(VIEWS_ODB))
views_sdc_files = $(wildcard constraints/*.sdc)

.PHONY: views views-check views-test

views: views-check

$(VIEWS_BUILD)/scdma_demod.gds: $(call content,$(VIEWS_STAMP)_gds,$(VIEWS_GDS))
	$(call need_file,$(VIEWS_GDS))
	mkdir -p $(VIEWS_BUILD) && cp $(VIEWS_GDS) $@

$(views_database) &: $(views_odb) $(call content,$(VIEWS_STAMP)_database,flow/views/database.tcl flow/settings.tcl)
	$(call need_file,$(VIEWS_ODB))
	$(call run_views,database,,$(call openroad_views,database))

$(views_models): $(VIEWS_BUILD)/scdma_demod_%.lib: $(VIEWS_BUILD)/scdma_demod_%.spef \
  $(call content,$(VIEWS_STAMP)_model,flow/views/timing_model.tcl flow/views/libraries.tcl flow/corners.tcl $(views_sdc_files))
	$(call run_views,timing_model_$*,VIEWS_CORNER=$*,$(call openroad_views,timing_model))

$(views_constraints): $(VIEWS_BUILD)/scdma_demod_%.sdc: $(views_odb) \
  $(call content,$(VIEWS_STAMP)_constraints,flow/views/constraints.tcl $(views_sdc_files))
	$(call need_file,$(VIEWS_ODB))
	$(call run_views,constraints_$*,VIEWS_MODE=$* FLOW_SDC=$(CURDIR)/constraints/$*.sdc,$(call openroad_views,constraints))

# read-back
# a read fails on its tool's warnings too, other than the expected ones: the layout session reads no Liberty, and
# the timer makes black boxes of the pad ring's physical cells
views_reads = gds layout supplies spef-scale $(foreach corner,$(views_corners),$(addprefix $(corner)-,$(views_modes)))
views_read_targets = $(addprefix views-read-,$(views_reads))
views_timing_reads = $(filter-out views-read-gds views-read-layout views-read-supplies views-read-spef-scale,\
  $(views_read_targets))
physical_cells = bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+

# $(call check_views_log,LOG,EXPECTED): fails on the warnings and errors of a log that are not expected
check_views_log = if grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' $(1) $(if $(2),| grep -vE '$(2)'); then \
  echo "views: a bad read in $(1)"; exit 1; fi

.PHONY: $(views_read_targets)

views-read-gds:
	$(call run_views,read_gds,,klayout -zz -r flow/views/check_gds.py -rd views_dir=$(VIEWS_BUILD))
	$(call check_views_log,$(views_logs)/read_gds.log)

views-read-layout views-read-supplies: views-read-%:
	$(call run_views,read_$*,VIEWS_NETLIST=scdma_demod$(if $(filter supplies,$*),_supplies).v,$(call openroad_views,check_layout))
	$(call check_views_log,$(views_logs)/read_$*.log,WARNING ORD-2011)

# each corner's parasitics are the nominal extraction times the corner's wire capacitance scale
views-read-spef-scale:
	$(call run_views,read_spef_scale,,python3 flow/views/check_spef_scale.py --views $(VIEWS_BUILD))
	$(call check_views_log,$(views_logs)/read_spef_scale.log)

$(views_timing_reads): views-read-%:
	$(call run_views,read_$*,VIEWS_CORNER=$(firstword $(subst -, ,$*)) VIEWS_MODE=$(lastword $(subst -, ,$*)),\
	  sta -no_init -exit flow/views/check_timing.tcl)
	$(call check_views_log,$(views_logs)/read_$*.log,^Warning 198: .* module ($(physical_cells)) not found)

views-check: $(views_logs)/read_back.done

$(views_logs)/read_back.done: $(views_files) \
  $(call content,$(VIEWS_STAMP)_read,flow/views/check_gds.py flow/views/check_layout.tcl flow/views/check_timing.tcl \
  flow/views/check_spef_scale.py)
	$(MAKE) --no-print-directory $(views_read_targets)
	touch $@

# each read-back must fail on a broken copy of its view
views-test: $(views_logs)/read_back.done
	python3 scripts/views_broken.py --views $(VIEWS_BUILD) --work $(VIEWS_BUILD)_broken \
	  | tee $(views_logs)/views_test.log; exit $${PIPESTATUS[0]}

# release 1.1's views, from the ECO stage's database and GDS, into build/eco/views
eco_views_args = VIEWS_BUILD=$(eco_build)/views VIEWS_ODB=$(eco_build)/final.odb VIEWS_GDS=$(ECO_GDS) \
  VIEWS_STAMP=eco_views

.PHONY: eco-views eco-views-test
eco-views eco-views-test: eco-%:
	$(MAKE) --no-print-directory $* $(eco_views_args)
