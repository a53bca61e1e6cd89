# own checks on a placed or final database, with the netlist written from DB unless NETLIST is given
DB ?= $(CURDIR)/build/flow/6_detail_place.odb
CHAINS ?= $(CURDIR)/build/flow/chains.txt
NETLIST ?=
CHECKS_BUILD ?= $(CURDIR)/build/checks

check_source = $(if $(NETLIST),--netlist $(NETLIST),--db $(DB))
check_input = $(if $(NETLIST),$(NETLIST),$(DB))

.PHONY: scan-sim mbist-sim xcheck hold-area utilization

scan-sim: $(check_input)
	python3 scripts/scan_shift_sim.py $(check_source) --chains $(CHAINS) --work $(CHECKS_BUILD)/scan

mbist-sim: $(check_input)
	python3 scripts/mbist_sim.py $(check_source) --work $(CHECKS_BUILD)/mbist

xcheck: $(check_input)
	python3 scripts/reset_xcheck.py $(check_source) --work $(CHECKS_BUILD)/xcheck

hold-area: $(DB)
	python3 scripts/hold_buffer_area.py --db $(DB)

utilization: $(DB)
	python3 scripts/utilization.py --db $(DB)

# figures of the integration manual, from a final database folder (FIGURES_DATABASE=... for another build), with
# the flow's extraction or, given FIGURES_VIEWS, the parasitics of the hand-off views of that database
FIGURES_DATABASE ?= $(CURDIR)/build/flow
FIGURES_VIEWS ?=

.PHONY: integration-figures

integration-figures: $(FIGURES_DATABASE)/final.odb
	python3 scripts/integration_figures.py $(FIGURES_DATABASE) --out $(CURDIR)/build/reports/integration_figures.txt \
	  --threads $(THREADS) $(if $(FIGURES_VIEWS),--views $(FIGURES_VIEWS))
