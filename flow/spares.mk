# Spare modules: the report on a layout, with its bad input, and the metal-only ECO stage

SPARE_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARE_OUT ?= build/spares
# the specification's section on spare cells
SPARE_LIMITS := PCU_SPARE_DISTANCE_UM=30 PCU_SPARE_SHARE_MIN=1 PCU_SPARE_SHARE_MAX=2

.PHONY: spare-report spare-report-test

spare-report:
	@mkdir -p $(SPARE_OUT)
	$(SPARE_LIMITS) PCU_SPARE_DB=$(SPARE_DB) PCU_SPARE_REPORT=$(SPARE_OUT)/$(notdir $(basename $(SPARE_DB))).txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/spare_report.tcl > $(SPARE_OUT)/report.log 2>&1 \
	  || { tail -20 $(SPARE_OUT)/report.log; exit 1; }
	@grep -v '^\[' $(SPARE_OUT)/report.log | grep -v '^OpenROAD\|^Features\|^This program\|^Components'

# The same layout with one module's NAND2 removed must fail, on that module.
spare-report-test:
	@mkdir -p $(SPARE_OUT)
	PCU_SPARE_DB=$(SPARE_DB) PCU_BROKEN_DB=$(SPARE_OUT)/incomplete.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_incomplete.tcl > $(SPARE_OUT)/incomplete.log 2>&1 \
	  || { tail -20 $(SPARE_OUT)/incomplete.log; exit 1; }
	@if $(SPARE_LIMITS) PCU_SPARE_DB=$(SPARE_OUT)/incomplete.odb PCU_SPARE_REPORT=$(SPARE_OUT)/incomplete.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/spare_report.tcl > $(SPARE_OUT)/incomplete_report.log 2>&1; then \
	  cat $(SPARE_OUT)/incomplete.txt; echo "spare_report passed a layout with a module incomplete"; exit 1; \
	elif ! grep -q "^FAULT module .* (nand2 1 of 2) is not complete" $(SPARE_OUT)/incomplete.txt; then \
	  tail -20 $(SPARE_OUT)/incomplete_report.log; echo "spare_report failed, but not on the incomplete module"; exit 1; \
	else \
	  grep '^FAULT\|^spare_report' $(SPARE_OUT)/incomplete.txt; echo "spare_report failed on the incomplete module, as it must"; \
	fi

# metal-only ECO
# make metal-eco METAL_ECO_CHANGE=FILE [METAL_ECO_RESULTS=folder of a routed 6_final.odb]
#   [METAL_ECO_VARIANT=name]: the change made in spare cells (flow/metal_eco.tcl), written as
#   6_1_fill.odb of the flow variant METAL_ECO_VARIANT, then the flow's final report and GDS of
#   that variant. The spare cells' stage check is left out there, since a used spare cell has left
#   its ties.
METAL_ECO_RESULTS ?= $(FLOW_RESULTS)
METAL_ECO_VARIANT ?= metal
METAL_ECO_DISTANCE_UM := 30
METAL_RESULTS := $(FLOW_BUILD)/results/asap7/pcu/$(METAL_ECO_VARIANT)
ORFS_METAL = $(ORFS_ECO) FLOW_VARIANT=$(METAL_ECO_VARIANT) POST_FINAL_REPORT_TCL=

.PHONY: metal-eco metal-eco-test
metal-eco:
	@test -n "$(METAL_ECO_CHANGE)" || { echo "metal-eco: set METAL_ECO_CHANGE"; exit 1; }
	@test "$(METAL_ECO_VARIANT)" != "$(PCU_SOURCE_KIND)" || { echo "metal-eco: the variant must not be the flow's own"; exit 1; }
	@test -s $(METAL_ECO_RESULTS)/6_final.odb || { echo "metal-eco: no $(METAL_ECO_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(METAL_RESULTS) $(FLOW_BUILD)/logs/asap7/pcu/$(METAL_ECO_VARIANT) \
	  $(FLOW_BUILD)/reports/asap7/pcu/$(METAL_ECO_VARIANT) $(FLOW_BUILD)/objects/asap7/pcu/$(METAL_ECO_VARIANT)
	rm -f $(METAL_RESULTS)/6_*
	$(ORFS_METAL) run RUN_SCRIPT=$(PCU_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=7_metal_eco \
	  METAL_ECO_DB=$(abspath $(METAL_ECO_RESULTS))/6_final.odb METAL_ECO_CHANGE=$(abspath $(METAL_ECO_CHANGE)) \
	  METAL_ECO_OUTPUT=$(METAL_RESULTS)/6_1_fill.odb METAL_ECO_DISTANCE_UM=$(METAL_ECO_DISTANCE_UM)
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS_METAL) do-6_report do-gds

# On a small routed design with one spare module (tests/cases/metal_eco_build.tcl): a change that
# needs a NAND2 and a flop passes and keeps every other net's wiring (tests/cases/metal_eco_check.tcl,
# which must fail when a rerouted net is left off its list), applied again it changes nothing, and a
# change that needs a kind without a spare cell, or that would resize a cell, fails.
METAL_ECO_TEST := $(FLOW_BUILD)/metal-eco-test
METAL_ECO_RUN = METAL_ECO_DISTANCE_UM=$(METAL_ECO_DISTANCE_UM) OBJECTS_DIR=$(METAL_ECO_TEST) LOG_DIR=$(METAL_ECO_TEST) \
  REPORTS_DIR=$(METAL_ECO_TEST) NUM_CORES=4 OPENROAD_EXE=$$(command -v openroad.bin || command -v openroad) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef ADDITIONAL_LEFS= \
  openroad -no_init -no_splash -exit $(PCU_ROOT)/flow/metal_eco.tcl
metal-eco-test:
	rm -rf $(METAL_ECO_TEST)
	mkdir -p $(METAL_ECO_TEST)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_ECO_WORK=$(METAL_ECO_TEST) \
	  openroad -no_init -no_splash -exit tests/cases/metal_eco_build.tcl > $(METAL_ECO_TEST)/build.log 2>&1 \
	  || { tail -20 $(METAL_ECO_TEST)/build.log; exit 1; }
	METAL_ECO_DB=$(METAL_ECO_TEST)/base.odb METAL_ECO_CHANGE=tests/cases/metal_eco_change.txt \
	  METAL_ECO_OUTPUT=$(METAL_ECO_TEST)/eco1.odb $(METAL_ECO_RUN) > $(METAL_ECO_TEST)/eco1.log 2>&1 \
	  || { tail -20 $(METAL_ECO_TEST)/eco1.log; exit 1; }
	grep '^metal_eco' $(METAL_ECO_TEST)/eco1.log
	METAL_ECO_WORK=$(METAL_ECO_TEST) openroad -no_init -no_splash -exit tests/cases/metal_eco_check.tcl \
	  > $(METAL_ECO_TEST)/check.log 2>&1 || { tail -20 $(METAL_ECO_TEST)/check.log; exit 1; }
	grep '^metal_eco_check' $(METAL_ECO_TEST)/check.log
	tail -n +2 $(METAL_ECO_TEST)/eco1.odb.nets > $(METAL_ECO_TEST)/short.nets
	@if METAL_ECO_WORK=$(METAL_ECO_TEST) METAL_ECO_NETS=$(METAL_ECO_TEST)/short.nets openroad -no_init -no_splash -exit \
	  tests/cases/metal_eco_check.tcl > $(METAL_ECO_TEST)/check_short.log 2>&1; then \
	  echo "metal_eco_check passed with a rerouted net left off its list"; exit 1; \
	elif ! grep -q "was not listed as rerouted, but its wiring changed" $(METAL_ECO_TEST)/check_short.log; then \
	  tail -20 $(METAL_ECO_TEST)/check_short.log; echo "metal_eco_check failed, but not on the net left off"; exit 1; \
	else \
	  grep FAULT $(METAL_ECO_TEST)/check_short.log; echo "metal_eco_check failed with a rerouted net left off its list, as it must"; \
	fi
	METAL_ECO_DB=$(METAL_ECO_TEST)/eco1.odb METAL_ECO_CHANGE=tests/cases/metal_eco_change.txt \
	  METAL_ECO_OUTPUT=$(METAL_ECO_TEST)/eco2.odb $(METAL_ECO_RUN) > $(METAL_ECO_TEST)/eco2.log 2>&1 \
	  || { tail -20 $(METAL_ECO_TEST)/eco2.log; exit 1; }
	@grep -q "the change is in the layout already" $(METAL_ECO_TEST)/eco2.log && test ! -s $(METAL_ECO_TEST)/eco2.odb.nets \
	  || { tail -20 $(METAL_ECO_TEST)/eco2.log; echo "the second application changed the layout"; exit 1; }
	@echo "metal_eco: applied again, the change changes nothing, as it must"
	@for case in no_spare:"no free spare XNOR2x2_ASAP7_75t_L" resize:"would resize it"; do \
	  name=$${case%%:*}; says=$${case#*:}; \
	  if METAL_ECO_DB=$(METAL_ECO_TEST)/base.odb METAL_ECO_CHANGE=tests/cases/metal_eco_$$name.txt \
	    METAL_ECO_OUTPUT=$(METAL_ECO_TEST)/$$name.odb $(METAL_ECO_RUN) > $(METAL_ECO_TEST)/$$name.log 2>&1; then \
	    echo "metal_eco passed the bad change $$name"; exit 1; \
	  elif ! grep -q "$$says" $(METAL_ECO_TEST)/$$name.log; then \
	    tail -20 $(METAL_ECO_TEST)/$$name.log; echo "metal_eco failed on $$name, but not with '$$says'"; exit 1; \
	  else \
	    grep "^Error" $(METAL_ECO_TEST)/$$name.log; echo "metal_eco failed on the bad change $$name, as it must"; \
	  fi; \
	done
