# Figures of the final design against the specification's targets, and their bad-input cases

FIGURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

FIGURES := $(FIGURES_ROOT)/build/figures
FIGURES_RESULTS := $(FIGURES_ROOT)/build/flow/results/asap7/pcu/base
FINAL_ODB ?= $(FIGURES_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FIGURES_RESULTS)/6_final.v
FINAL_SPEF ?= $(FIGURES_RESULTS)/6_final.spef
FIGURES_PLACED_ODB ?= $(FIGURES_RESULTS)/3_place.odb
FIGURES_SDC := $(FIGURES_ROOT)/constraints/pcu.sdc

# Liberty sets as the platform builds them from the flow's settings, with the threshold voltages
# of the ECO and the stages after it (flow/threshold.mk)
include $(FIGURES_ROOT)/flow/threshold.mk
FIGURES_PLATFORM := $(FLOW_HOME)/platforms/asap7
figures_platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FIGURES_ROOT)/flow/config.mk \
  -f $(FIGURES_PLATFORM)/config.mk PLATFORM_DIR=$(FIGURES_PLATFORM) ASAP7_USE_VT='$(ECO_VT)' \
  --eval 'figures-print: ; @echo $$($(1)) $$(ADDITIONAL_LIBS)' figures-print)
FIGURES_SLOW_LIBS = $(call figures_platform,WC_NLDM_LIB_FILES)
FIGURES_FAST_LIBS = $(call figures_platform,BC_NLDM_LIB_FILES)
FIGURES_TYPICAL_LIBS = $(call figures_platform,TC_NLDM_LIB_FILES)

FIGURES_OPENROAD = PLATFORM_DIR=$(FIGURES_PLATFORM) openroad -exit -no_init -threads 4

# A bad-input case passes only when the script exits non-zero and reports the miss that the
# case was made for, given as a pattern.
define figures_must_miss
	@mkdir -p $(FIGURES)/tests
	@if $(1) > $(FIGURES)/tests/$(2).log 2>&1; then \
	  cat $(FIGURES)/tests/$(2).log; echo "$(2): the bad input passed"; exit 1; \
	elif ! grep -q -E '$(3)' $(FIGURES)/tests/$(2).log; then \
	  cat $(FIGURES)/tests/$(2).log; echo "$(2): the bad input failed for another reason"; exit 1; \
	else \
	  grep -E '$(3)' $(FIGURES)/tests/$(2).log; echo "$(2): the bad input failed, as it must"; \
	fi
endef

.PHONY: figures figures-cell-shares figures-gated-flops figures-utilization figures-clock-tree \
  figures-idle-power figures-test figures-cell-shares-test figures-gated-flops-test \
  figures-utilization-test figures-clock-tree-test figures-idle-power-test

# Every script runs before either target fails.
FIGURES_TARGETS := figures-cell-shares figures-gated-flops figures-utilization figures-clock-tree figures-idle-power
figures figures-test:
	@status=0; \
	for target in $(if $(filter figures-test,$@),$(addsuffix -test,$(FIGURES_TARGETS)),$(FIGURES_TARGETS)); do \
	  $(MAKE) --no-print-directory -f $(FIGURES_ROOT)/flow/figures.mk $$target || status=1; \
	done; \
	exit $$status

figures-cell-shares:
	FIGURES_DB=$(FINAL_ODB) FIGURES_OUT=$(FIGURES)/cell_shares.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/cell_shares.tcl

figures-gated-flops:
	FIGURES_DB=$(FINAL_ODB) FIGURES_OUT=$(FIGURES)/gated_flops.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/gated_flops.tcl

figures-utilization:
	FIGURES_DB=$(FINAL_ODB) FIGURES_OUT=$(FIGURES)/utilization.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/utilization.tcl

# One corner per session, so that each reads only its own Liberty set. Both corners run before
# the target fails.
figures_clock_tree = FIGURES_CORNER=$(1) FIGURES_LIBS="$(2)" FIGURES_DB=$(FINAL_ODB) FIGURES_SDC=$(FIGURES_SDC) \
  FIGURES_SPEF=$(FINAL_SPEF) FIGURES_OUT=$(FIGURES)/clock_tree_$(1).toml \
  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/clock_tree.tcl

figures-clock-tree:
	status=0; \
	$(call figures_clock_tree,slow,$(FIGURES_SLOW_LIBS)) || status=1; \
	$(call figures_clock_tree,fast,$(FIGURES_FAST_LIBS)) || status=1; \
	exit $$status

FIGURES_IDLE_POWER = $(PYTHON) $(FIGURES_ROOT)/scripts/figures/idle_power.py --netlist $(FINAL_NETLIST) \
  --db $(FINAL_ODB) --spef $(FINAL_SPEF) --libs "$(FIGURES_TYPICAL_LIBS)" --sdc $(FIGURES_SDC) \
  --cell-models $(FIGURES_PLATFORM)/verilog/stdcell

figures-idle-power:
	PLATFORM_DIR=$(FIGURES_PLATFORM) $(FIGURES_IDLE_POWER) --build $(FIGURES)/power --out $(FIGURES)/idle_power.toml

# bad inputs
figures-cell-shares-test:
	@mkdir -p $(FIGURES)/tests
	FIGURES_DB=$(FINAL_ODB) FIGURES_BAD_DB=$(FIGURES)/tests/slvt_cells.odb \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/tests/cases/slvt_cells.tcl
	$(call figures_must_miss,FIGURES_DB=$(FIGURES)/tests/slvt_cells.odb FIGURES_OUT=$(FIGURES)/tests/slvt_cells.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/cell_shares.tcl,cell_shares_slvt,slvt_share .* MISS)

figures-gated-flops-test:
	@mkdir -p $(FIGURES)/tests
	FIGURES_DB=$(FINAL_ODB) FIGURES_BAD_DB=$(FIGURES)/tests/bypassed_gates.odb \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/tests/cases/bypassed_gates.tcl
	$(call figures_must_miss,FIGURES_DB=$(FIGURES)/tests/bypassed_gates.odb \
	  FIGURES_OUT=$(FIGURES)/tests/bypassed_gates.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/gated_flops.tcl,gated_flops_bypassed,gated_share .* MISS)

figures-utilization-test:
	@mkdir -p $(FIGURES)/tests
	FIGURES_DB=$(FINAL_ODB) FIGURES_BAD_DB=$(FIGURES)/tests/crowded_core.odb \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/tests/cases/crowded_core.tcl
	$(call figures_must_miss,FIGURES_DB=$(FIGURES)/tests/crowded_core.odb FIGURES_OUT=$(FIGURES)/tests/crowded_core.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/utilization.tcl,utilization_crowded,utilization .* MISS)

# the placed database has no clock tree
figures-clock-tree-test:
	$(call figures_must_miss,FIGURES_CORNER=slow FIGURES_LIBS="$(FIGURES_SLOW_LIBS)" FIGURES_DB=$(FIGURES_PLACED_ODB) \
	  FIGURES_SDC=$(FIGURES_SDC) FIGURES_OUT=$(FIGURES)/tests/clock_tree_placed.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/clock_tree.tcl,clock_tree_placed,MISS: no clock buffer.*port clk)

# The idle windows are replaced by the load window's own activity, with every clock running.
# Then the load window is read with the kit's own memory views, whose read data carries no activity.
figures-idle-power-test: $(FIGURES)/power/windows.txt
	$(PYTHON) $(FIGURES_ROOT)/tests/cases/idle_clocks_running.py --dumps $(FIGURES)/power \
	  --out $(FIGURES)/tests/idle_clocks_running
	$(call figures_must_miss,PLATFORM_DIR=$(FIGURES_PLATFORM) $(FIGURES_IDLE_POWER) \
	  --dumps $(FIGURES)/tests/idle_clocks_running --build $(FIGURES)/tests/idle_power \
	  --out $(FIGURES)/tests/idle_power.toml,idle_power_clocks_running,idle_(empty|stalled)_share .* MISS)
	$(call figures_must_miss,FIGURES_WINDOW=load FIGURES_DB=$(FINAL_ODB) FIGURES_LIBS="$(FIGURES_TYPICAL_LIBS)" \
	  FIGURES_SDC=$(FIGURES_SDC) FIGURES_SPEF=$(FINAL_SPEF) FIGURES_ACTIVITY=$(FIGURES)/power/load.saif \
	  FIGURES_SCOPE=pcu_power_top/bench/dut FIGURES_OUT=$(FIGURES)/tests/kit_memory_views.toml \
	  $(FIGURES_OPENROAD) $(FIGURES_ROOT)/scripts/figures/window_power.tcl,idle_power_kit_memory_views,macro_outputs_missed .* MISS)

# The dumps come from the power run, which writes the windows before it judges them.
$(FIGURES)/power/windows.txt: $(FINAL_NETLIST)
	rm -f $@
	PLATFORM_DIR=$(FIGURES_PLATFORM) $(FIGURES_IDLE_POWER) --build $(FIGURES)/power \
	  --out $(FIGURES)/idle_power.toml || test -f $@
