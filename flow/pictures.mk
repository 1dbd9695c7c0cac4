# Layout and clock-tree pictures and the power and IR excerpts, from a finished run
#
# Any run can be drawn by naming its folders, for example
#   make picture PICTURES_RESULTS=/path/build/flow/results/asap7/pcu/base PICTURES_RUN="run 10"

PICTURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

PICTURES_RESULTS ?= $(PICTURES_ROOT)/build/flow/results/asap7/pcu/base
PICTURES_SIGNOFF ?= $(PICTURES_ROOT)/build/signoff/pcu
PICTURES_FIGURES ?= $(PICTURES_ROOT)/build/figures
PICTURES_OUT ?= $(PICTURES_ROOT)/build/reports
PICTURES_RUN ?=
PICTURES_FINAL_DB ?= $(PICTURES_RESULTS)/6_final.odb
CLOCK_PICTURE_DB ?= $(PICTURES_FINAL_DB)
LAYOUT_PICTURE ?= $(PICTURES_ROOT)/doc/layout.png
CLOCK_PICTURE ?= $(PICTURES_OUT)/clock_tree.png

PICTURES_SCRIPTS := $(PICTURES_ROOT)/scripts
PICTURES_TABLES := $(PICTURES_OUT)/tables
PICTURES_OPENROAD = openroad -exit -no_init -threads 4
PICTURES_CAPTION = $(if $(PICTURES_RUN),--caption "$(PICTURES_RUN)")
PICTURES_COMMON := $(addprefix $(PICTURES_SCRIPTS)/reports/,layout_table.py drawing.py)

# klayout writes every shade that its oversampling makes, so the pictures are cut to 64 colours.
pictures_reduce = convert $(1) +dither -colors 64 -strip png8:$(2)

# The table holds every cell, pin, port and top strap of one database, so that the Python
# scripts never need OpenROAD. Tables are kept by the name of their database.
define pictures_table
$(PICTURES_TABLES)/$(notdir $(basename $(1))).tsv: $(1) $(PICTURES_SCRIPTS)/reports/layout_table.tcl
	@mkdir -p $$(@D)
	PCU_TABLE_DB=$(1) PCU_TABLE_OUT=$$@ $(PICTURES_OPENROAD) $(PICTURES_SCRIPTS)/reports/layout_table.tcl
endef
PICTURES_PLACED_DB ?= $(PICTURES_RESULTS)/3_place.odb
$(foreach database,$(sort $(abspath $(PICTURES_FINAL_DB) $(CLOCK_PICTURE_DB) $(PICTURES_PLACED_DB))),\
  $(eval $(call pictures_table,$(database))))
PICTURES_FINAL_TABLE := $(PICTURES_TABLES)/$(notdir $(basename $(PICTURES_FINAL_DB))).tsv
PICTURES_CLOCK_TABLE := $(PICTURES_TABLES)/$(notdir $(basename $(CLOCK_PICTURE_DB))).tsv

.PHONY: picture clock-picture report-excerpts report-excerpts-test

# layout for the README
picture: $(PICTURES_FINAL_TABLE) $(PICTURES_SCRIPTS)/layout_picture.py $(PICTURES_COMMON)
	@mkdir -p $(PICTURES_OUT)
	$(PYTHON) $(PICTURES_SCRIPTS)/layout_picture.py --table $(PICTURES_FINAL_TABLE) \
	  --out $(PICTURES_OUT)/layout_full.png --width 640 $(PICTURES_CAPTION)
	$(call pictures_reduce,$(PICTURES_OUT)/layout_full.png,$(LAYOUT_PICTURE))
	@ls -l $(LAYOUT_PICTURE)

# clock trees, for a run record
clock-picture: $(PICTURES_CLOCK_TABLE) $(PICTURES_SCRIPTS)/clock_picture.py $(PICTURES_COMMON)
	@mkdir -p $(PICTURES_OUT)
	$(PYTHON) $(PICTURES_SCRIPTS)/clock_picture.py --table $(PICTURES_CLOCK_TABLE) \
	  --out $(PICTURES_OUT)/clock_tree_full.png --width 640 $(PICTURES_CAPTION)
	$(call pictures_reduce,$(PICTURES_OUT)/clock_tree_full.png,$(CLOCK_PICTURE))
	@ls -l $(CLOCK_PICTURE)

# power and IR excerpts, with the drop map
report-excerpts: $(PICTURES_FINAL_TABLE) $(PICTURES_COMMON)
	@mkdir -p $(PICTURES_OUT)
	$(PYTHON) $(PICTURES_SCRIPTS)/reports/power_excerpt.py --table $(PICTURES_FINAL_TABLE) \
	  --signoff $(PICTURES_SIGNOFF) --limits $(PICTURES_ROOT)/signoff/pcu.limits.toml \
	  --idle $(PICTURES_FIGURES)/idle_power.toml --run "$(PICTURES_RUN)" --out $(PICTURES_OUT)/power.rst
	$(PYTHON) $(PICTURES_SCRIPTS)/reports/ir_excerpt.py --table $(PICTURES_FINAL_TABLE) \
	  --signoff $(PICTURES_SIGNOFF) --run "$(PICTURES_RUN)" --out $(PICTURES_OUT)/ir.rst \
	  --picture $(PICTURES_OUT)/ir_drop_full.png
	$(call pictures_reduce,$(PICTURES_OUT)/ir_drop_full.png,$(PICTURES_OUT)/ir_drop.png)

# bad inputs
# A bad input passes only when the script exits non-zero and reports the fault that the
# input was made for, given as a pattern.
PICTURES_TESTS := $(PICTURES_OUT)/tests
define pictures_must_fail
	@mkdir -p $(PICTURES_TESTS)
	@if $(1) > $(PICTURES_TESTS)/$(2).log 2>&1; then \
	  cat $(PICTURES_TESTS)/$(2).log; echo "$(2): the bad input passed"; exit 1; \
	elif ! grep -q -E '$(3)' $(PICTURES_TESTS)/$(2).log; then \
	  cat $(PICTURES_TESTS)/$(2).log; echo "$(2): the bad input failed for another reason"; exit 1; \
	else \
	  grep -E '$(3)' $(PICTURES_TESTS)/$(2).log; echo "$(2): the bad input failed, as it must"; \
	fi
endef

# The placed database has no clock tree. A limits file with 1 mW per macro no longer gives
# sign-off's macro power. A voltage file without its worst pins no longer gives sign-off's drop.
report-excerpts-test: $(PICTURES_TABLES)/$(notdir $(basename $(PICTURES_PLACED_DB))).tsv $(PICTURES_FINAL_TABLE)
	$(call pictures_must_fail,$(PYTHON) $(PICTURES_SCRIPTS)/clock_picture.py \
	  --table $(PICTURES_TABLES)/$(notdir $(basename $(PICTURES_PLACED_DB))).tsv \
	  --out $(PICTURES_TESTS)/placed_clock.png,clock_picture_placed,no clock buffer is reached from clk)
	sed 's/^\(macro_mw[.][a-z0-9_]*\) = 2.0$$/\1 = 1.0/' $(PICTURES_ROOT)/signoff/pcu.limits.toml \
	  > $(PICTURES_TESTS)/one_mw.limits.toml
	$(call pictures_must_fail,$(PYTHON) $(PICTURES_SCRIPTS)/reports/power_excerpt.py --table $(PICTURES_FINAL_TABLE) \
	  --signoff $(PICTURES_SIGNOFF) --limits $(PICTURES_TESTS)/one_mw.limits.toml \
	  --idle $(PICTURES_FIGURES)/idle_power.toml --out $(PICTURES_TESTS)/one_mw.rst,power_excerpt_one_mw,the macro power is)
	rm -rf $(PICTURES_TESTS)/no_worst && mkdir -p $(PICTURES_TESTS)/no_worst/ir
	ln -s $(PICTURES_SIGNOFF)/report.json $(PICTURES_TESTS)/no_worst/report.json
	for rail in VDD VSS; do \
	  ln -s $(PICTURES_SIGNOFF)/ir/$$rail.log $(PICTURES_TESTS)/no_worst/ir/$$rail.log; \
	  awk -F, -v rail=$$rail 'NR == FNR { if (FNR > 1) { drop = rail == "VDD" ? -$$6 : $$6; if (FNR == 2 || drop > worst) worst = drop }; next } \
	    FNR == 1 || (rail == "VDD" ? -$$6 : $$6) < worst' \
	    $(PICTURES_SIGNOFF)/ir/$$rail.voltage.csv $(PICTURES_SIGNOFF)/ir/$$rail.voltage.csv \
	    > $(PICTURES_TESTS)/no_worst/ir/$$rail.voltage.csv; \
	done
	$(call pictures_must_fail,$(PYTHON) $(PICTURES_SCRIPTS)/reports/ir_excerpt.py --table $(PICTURES_FINAL_TABLE) \
	  --signoff $(PICTURES_TESTS)/no_worst --out $(PICTURES_TESTS)/no_worst.rst \
	  --picture $(PICTURES_TESTS)/no_worst.png,ir_excerpt_no_worst,the worst drop in the voltage file)
