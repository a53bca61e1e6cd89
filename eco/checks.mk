# own checks on the ECO's final database, the set that make signoff runs on the frozen design's. Nothing here
# rebuilds the database, so a missing file fails its check.
ECO_DATABASE ?= $(CURDIR)/build/eco
ECO_CHECKS_BUILD ?= $(CURDIR)/build/eco/checks
ECO_IR_BUILD ?= $(CURDIR)/build/eco/ir

# full load takes the power of each instance from the ECO sign-off's workload
ECO_IR_ACTIVITY ?= $(CURDIR)/build/signoff/$(DESIGN)_eco/power/instances.tsv

eco_odb = $(ECO_DATABASE)/final.odb
eco_chains = $(ECO_DATABASE)/chains.txt
eco_check_env = FLOW_BUILD=$(ECO_CHECKS_BUILD) CONSTRAINTS_DIR=$(CURDIR)/constraints

# each check keeps its printed result beside its work folder
eco_record = set -o pipefail; mkdir -p $(ECO_CHECKS_BUILD); $(1) 2>&1 | tee $(ECO_CHECKS_BUILD)/$(2).txt

eco_checks = eco-scan-sim eco-mbist-sim eco-xcheck eco-floorplan-check eco-hold-area eco-utilization \
  eco-clock-report eco-ir-shift eco-ir-full

.PHONY: eco-checks $(eco_checks)

# each check runs even when an earlier one fails, and the target fails if any did
eco-checks:
	status=0; \
	for check in $(eco_checks); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-scan-sim:
	$(call eco_record,python3 scripts/scan_shift_sim.py --db $(eco_odb) --chains $(eco_chains) \
	  --work $(ECO_CHECKS_BUILD)/scan,scan)

eco-mbist-sim:
	$(call eco_record,python3 scripts/mbist_sim.py --db $(eco_odb) --work $(ECO_CHECKS_BUILD)/mbist,mbist)

eco-xcheck:
	$(call eco_record,python3 scripts/reset_xcheck.py --db $(eco_odb) --work $(ECO_CHECKS_BUILD)/xcheck,xcheck)

# chain lengths, shift group shares and strips, on the routed database with the chain file of the ECO
eco-floorplan-check:
	mkdir -p $(ECO_CHECKS_BUILD)/floorplan
	$(eco_check_env) FLOOR_ODB=$(eco_odb) FLOOR_REPORT=$(ECO_CHECKS_BUILD)/floorplan/floorplan_report.txt \
	  openroad -no_init -exit scripts/floorplan_report.tcl > $(ECO_CHECKS_BUILD)/floorplan/floorplan_report.log 2>&1 \
	  || { tail -n 30 $(ECO_CHECKS_BUILD)/floorplan/floorplan_report.log; exit 1; }
	$(call eco_record,python3 scripts/check_floorplan.py $(ECO_CHECKS_BUILD)/floorplan/floorplan_report.txt \
	  --chains $(eco_chains),floorplan)

eco-hold-area:
	$(call eco_record,python3 scripts/hold_buffer_area.py --db $(eco_odb),hold_area)

eco-utilization:
	$(call eco_record,python3 scripts/utilization.py --db $(eco_odb),utilization)

# the clock report times the database's own closing extraction, not the one before its repairs
eco-clock-report:
	$(call eco_record,$(eco_check_env) python3 scripts/clock_report.py $(eco_odb) --spef-dir $(ECO_DATABASE) \
	  --spef-stage final --out $(ECO_CHECKS_BUILD)/clock/clock_report.txt,clock)

eco-ir-shift:
	$(call eco_record,python3 scripts/ir_drop.py --db $(eco_odb) --workload shift --out $(ECO_IR_BUILD) \
	  --threads $(THREADS),ir_shift)

eco-ir-full:
	$(call eco_record,python3 scripts/ir_drop.py --db $(eco_odb) --workload full --activity $(ECO_IR_ACTIVITY) \
	  --out $(ECO_IR_BUILD) --threads $(THREADS),ir_full)
