# Stepping B on the routed base: change 1 alone (stepb1), then change 2 on
# top of it (stepb). Change 1 alone needs only the logic checks, so its
# touched nets are left unrouted. Stepping B routes the whole layout again:
# routing only the touched nets with the others held took 37 GB on change 1
# (stopped), more than routing everything (35 GB).
STEPB1_VARIANT = stepb1
STEPB_VARIANT = stepb
STEPB1_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/$(STEPB1_VARIANT)
STEPB_RESULTS = $(FLOW_WORK)/results/asap7/stockerau_avg/$(STEPB_VARIANT)
STEPB_REPORTS = $(FLOW_WORK)/reports/asap7/stockerau_avg
SPARE_MAP ?= $(CURDIR)/runs/spare_cells.csv
ECO_EXTRA_NETS ?=
STEPB_ROUTE_CORES ?= 12
STEPB_ECO = $(ORFS_COMMON) RUN_SCRIPT=$(CURDIR)/flow/scripts/stepb_eco.tcl RUN_LOG_NAME_STEM=6_eco \
  ECO_DIR=$(CURDIR)/eco SPARE_MAP=$(SPARE_MAP) ECO_EXTRA_NETS="$(ECO_EXTRA_NETS)"

.PHONY: stepb1 stepb stepb-spares xor stepb-signoff

stepb1: $(STEPB1_RESULTS)/6_final.odb

$(STEPB1_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb flow/scripts/stepb_eco.tcl eco/spare_gates.tcl eco/phase_clear.tcl
	mkdir -p $(STEPB1_RESULTS)
	$(STEPB_ECO) FLOW_VARIANT=$(STEPB1_VARIANT) ECO_SOURCE=$(ECO_RESULTS) ECO_CHANGES=phase_clear \
	  STEPB_ROUTE=none run
	cp $(STEPB1_RESULTS)/6_1_fill.odb $(STEPB1_RESULTS)/6_final.odb

stepb: $(STEPB_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory stepb-spares

$(STEPB_RESULTS)/6_final.gds: $(STEPB1_RESULTS)/6_final.odb eco/saturation_flag.tcl
	mkdir -p $(STEPB_RESULTS)
	$(STEPB_ECO) FLOW_VARIANT=$(STEPB_VARIANT) NUM_CORES=$(STEPB_ROUTE_CORES) ECO_SOURCE=$(STEPB1_RESULTS) \
	  ECO_CHANGES=saturation_flag STEPB_ROUTE=all run
	$(ORFS_COMMON) FLOW_VARIANT=$(STEPB_VARIANT) do-6_report do-gds

# spare gates used by each change, at most 30
stepb-spares:
	cat $(STEPB_REPORTS)/$(STEPB1_VARIANT)/6_eco_spares.rpt > $(STEPB_REPORTS)/$(STEPB_VARIANT)/spare_gates.rpt
	tail -n +2 $(STEPB_REPORTS)/$(STEPB_VARIANT)/6_eco_spares.rpt >> $(STEPB_REPORTS)/$(STEPB_VARIANT)/spare_gates.rpt
	cat $(STEPB_REPORTS)/$(STEPB_VARIANT)/spare_gates.rpt
	awk -F, 'NR > 1 && $$2 > 30 { print "stepb-spares: " $$1 " uses " $$2 " gates"; bad = 1 } END { exit bad }' \
	  $(STEPB_REPORTS)/$(STEPB_VARIANT)/spare_gates.rpt

# every layer below M1 of stepping B equals the base's
xor:
	python3 scripts/xor_base_layers.py $(ECO_RESULTS)/6_final.gds $(STEPB_RESULTS)/6_final.gds $(NUM_CORES)

# The patched RTL copies of the two changes (make stepb-rtl), synthesized
# into their layouts' folders for the equivalence checks.
STEPB_RTL = build/stepb
stepb_files = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))'))

.PHONY: stepb-synth
stepb-synth: stepb-rtl
	$(ORFS_COMMON) FLOW_VARIANT=$(STEPB1_VARIANT) VERILOG_FILES="$(call stepb_files,$(STEPB_RTL)/phase_clear)" synth
	$(ORFS_COMMON) FLOW_VARIANT=$(STEPB_VARIANT) VERILOG_FILES="$(call stepb_files,$(STEPB_RTL)/saturation_flag)" synth

# Change 1 alone needs only the logic checks. Stepping B gets the whole
# sign-off, the XOR and the spare count. make signoff runs stepb-logic
# beside the base's sign-off and stepb-final after it, since detailed
# routing and a full sign-off together overrun the memory.
STEPB_SIGNOFF = signoff/stockerau_avg_b.toml
STEPB_RECORD ?=

.PHONY: stepb-logic stepb-final

stepb-signoff:
	status=0; \
	$(MAKE) --no-print-directory stepb-logic || status=1; \
	$(MAKE) --no-print-directory stepb-final || status=1; \
	exit $$status

stepb-logic:
	$(MAKE) --no-print-directory stepb-synth
	$(MAKE) --no-print-directory stepb1
	signoff run $(STEPB_SIGNOFF) -D variant=$(STEPB1_VARIANT) -D step=phase_clear --only logic \
	  --out $(SIGNOFF_OUT)/stepb1_logic -j 4

stepb-final:
	status=0; \
	$(MAKE) --no-print-directory stepb || status=1; \
	signoff run $(STEPB_SIGNOFF) $(STEPB_RECORD) --out $(SIGNOFF_OUT)/stepb -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k xor stepb-spares || status=1; \
	exit $$status
