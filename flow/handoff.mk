# Hand-off views for the top level, and the top-level check of them

# Any finished results folder can be handed off, for example HANDOFF_RESULTS=/path/to/results/asap7/pcu/base.
# Only the flow's own folder has the flow run first.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF ?= $(PCU_ROOT)/build/handoff
HANDOFF_WORK ?= $(PCU_ROOT)/build/handoff_work
HANDOFF_FLOW_DONE := $(if $(filter $(FLOW_RESULTS),$(HANDOFF_RESULTS)),$(FLOW_WORK)/finish.done)

HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PCU_ROOT)/flow/config.mk \
  WORK_HOME=$(HANDOFF_WORK) \
  RESULTS_DIR=$(HANDOFF_RESULTS) \
  PCU_SOURCE_KIND=$(PCU_SOURCE_KIND) \
  ASAP7_USE_VT='$(ECO_VT)' \
  NUM_CORES=4 \
  PCU_HANDOFF=$(HANDOFF) \
  PCU_HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_VIEWS := pcu.gds pcu.lef pcu_ss.lib pcu_ff.lib pcu.v pcu.spef pcu_func.sdc pcu_shift.sdc notes.txt

.PHONY: handoff handoff-test handoff-test-bad

# hand-off views
# Each corner's model is written in an openroad session of its own, because with both corners
# loaded the fast view took the slow clock-to-output delays.
handoff: $(HANDOFF_FLOW_DONE)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cd $(HANDOFF) && rm -f $(HANDOFF_VIEWS)
	for mode in func shift; do \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/scripts/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=7_1_sdc_$$mode \
	    PCU_HANDOFF_MODE=$$mode PCU_HANDOFF_SDC=$(HANDOFF)/pcu_$$mode.sdc || exit 1; \
	done
	for corner in slow fast; do \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=7_2_abstract_$$corner CORNERS=$$corner || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/pcu.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/pcu.v
	@# One SPEF serves SS, TT and FF: ASAP7 has one RC set, and run 09's three sign-off extractions equal 6_final.spef but for the divider.
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/pcu.spef
	bash $(PCU_ROOT)/scripts/handoff/write_notes.sh $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_RESULTS) > $(HANDOFF)/notes.txt
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS)

# top-level check
# Flat timing of the hand-off netlist and SPEF, read as sign-off reads them, one corner a session
$(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF)/pcu.v $(HANDOFF)/pcu.spef $(PCU_ROOT)/constraints/pcu.sdc $(PCU_ROOT)/tests/handoff/flat_slack.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/tests/handoff/flat_slack.tcl RUN_LOG_NAME_STEM=8_1_flat_$* \
	  CORNERS=$(if $(filter ss,$*),slow,fast) PCU_FLAT_SLACK=$@

HANDOFF_FLAT := $(HANDOFF_WORK)/flat_ss.tsv $(HANDOFF_WORK)/flat_ff.tsv

$(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)):
	@echo "$@ is missing: make handoff writes it"; exit 1

HANDOFF_TOP_CHECK = $(HANDOFF_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/tests/handoff/top_check.tcl

handoff-test: $(HANDOFF_FLAT)
	$(HANDOFF_TOP_CHECK) RUN_LOG_NAME_STEM=8_2_top_check PCU_TOP_REPORT=$(HANDOFF_WORK)/top_check.tsv \
	  PCU_TOP_SS_LIB=$(HANDOFF)/pcu_ss.lib PCU_TOP_FF_LIB=$(HANDOFF)/pcu_ff.lib

# The check must fail on an FF model whose clock-to-output arc of the worst raster output at hold
# is 20 ps early.
handoff-test-bad: handoff-test
	$(PYTHON) $(PCU_ROOT)/tests/cases/handoff_moved_arc.py $(HANDOFF)/pcu_ff.lib \
	  "$$(awk '$$1 == "ff" && $$2 == "rast" && $$3 == "output" {print $$5}' $(HANDOFF_WORK)/top_check.tsv)" -20 \
	  $(HANDOFF_WORK)/pcu_ff_moved.lib
	if $(HANDOFF_TOP_CHECK) RUN_LOG_NAME_STEM=8_3_top_check_moved PCU_TOP_REPORT=$(HANDOFF_WORK)/top_check_moved.tsv \
	  PCU_TOP_SS_LIB=$(HANDOFF)/pcu_ss.lib PCU_TOP_FF_LIB=$(HANDOFF_WORK)/pcu_ff_moved.lib; then \
	  echo "handoff-test-bad: the top-level check passed the moved arc"; exit 1; \
	fi
	grep -q "^FAIL rast output hold at FF" $(HANDOFF_WORK)/logs/asap7/pcu/$(PCU_SOURCE_KIND)/8_3_top_check_moved.log || \
	  { echo "handoff-test-bad: the top-level check failed for another reason"; exit 1; }
	@echo "handoff-test-bad: the top-level check failed on the moved arc, as it must"
