# Flow targets for the top Makefile, also usable alone with make -f flow/flow.mk

PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PCU_ROOT)/flow/sources.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD := $(PCU_ROOT)/build/flow
FLOW_WORK  := $(FLOW_BUILD)/$(PCU_SOURCE_KIND)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pcu/$(PCU_SOURCE_KIND)
FLOW_LOGS  := $(FLOW_BUILD)/logs/asap7/pcu/$(PCU_SOURCE_KIND)
FLOW_OBJECTS := $(FLOW_BUILD)/objects/asap7/pcu/$(PCU_SOURCE_KIND)

# OpenROAD runs on at most 8 threads. DFFHQx4 has no scan twin, and the platform
# overwrites DONT_USE_CELLS, so the whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PCU_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  PCU_SOURCE_KIND=$(PCU_SOURCE_KIND) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# the clock tree and the stages after it, with the SLVT views beside LVT (flow/threshold.mk)
include $(PCU_ROOT)/flow/threshold.mk
ORFS_LATE = $(ORFS) ASAP7_USE_VT='$(LATE_VT)' DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'
ORFS_ECO = $(ORFS) ASAP7_USE_VT='$(ECO_VT)' DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R'

# Each stage reruns when the content of its inputs changes: a stamp holds their hash and is
# rewritten only when the hash moves. A stage reads only its own sections of config.mk.
define content_stamp
	@mkdir -p $(@D)
	@( for file in $(1); do echo "$$file"; cat "$$file"; done; \
	  awk '/^# [a-z ]+$$/{keep = ($$0 ~ /^# ($(2))$$/)} keep' $(PCU_ROOT)/flow/config.mk; echo '$(3)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) inputs changed"; fi
endef

SYNTH_INPUTS := $(PCU_SOURCES) $(addprefix $(PCU_ROOT)/flow/,sources.mk synth.tcl)
CONSTRAINT_INPUTS := $(PCU_ROOT)/constraints/pcu.sdc $(PCU_ROOT)/flow/constraints_check.tcl
FLOORPLAN_INPUTS := $(addprefix $(PCU_ROOT)/flow/,layer_rc.tcl plan.tcl pins.tcl scan_replace.tcl macros.tcl pdn.tcl pdn_finish.tcl supply_check.tcl) \
  $(PCU_ROOT)/scripts/check_floorplan.tcl
PLACE_INPUTS := $(addprefix $(PCU_ROOT)/flow/,layer_rc.tcl supply_check.tcl scan_stitch.tcl placed_supply_check.tcl report_placed.tcl \
  spare_cells.tcl spare_check.tcl) \
  $(PCU_ROOT)/scripts/check_floorplan.tcl
CTS_INPUTS := $(addprefix $(PCU_ROOT)/flow/,layer_rc.tcl clock_tree.tcl post_cts.tcl clock_nets.tcl port_registers.tcl \
  free_region_bypass.tcl scan_reorder.tcl eco_vt.tcl spare_cells.tcl)
ROUTE_INPUTS := $(addprefix $(PCU_ROOT)/flow/,layer_rc.tcl global_route.tcl spare_cells.tcl spare_check.tcl)
ECO_INPUTS := $(addprefix $(PCU_ROOT)/flow/,layer_rc.tcl eco_extract.tcl eco.tcl eco_route.tcl eco_check.tcl eco_wires.tcl \
  eco_ports.tcl eco_vt.tcl eco_setup_vt.tcl spare_cells.tcl \
  clock_nets.tcl port_registers.tcl) \
  $(PCU_ROOT)/constraints/pcu.sdc

.PHONY: synth floorplan place cts route eco finish check-floorplan check-floorplan-test eco-copy-test flow-clean FORCE
FORCE:

synth: $(FLOW_WORK)/constraints.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done $(FLOW_RESULTS)/1_2_yosys_spares.v
cts: $(FLOW_WORK)/cts.done
route: $(FLOW_WORK)/route.done
eco: $(FLOW_WORK)/eco.done
finish: $(FLOW_WORK)/finish.done

$(FLOW_WORK)/stamps/synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),design sources|libraries|synthesis,$(PCU_SOURCE_KIND) $(FLOW_DONT_USE))

$(FLOW_WORK)/stamps/constraints: FORCE
	$(call content_stamp,$(CONSTRAINT_INPUTS),libraries)

$(FLOW_WORK)/stamps/floorplan: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),libraries|floorplan)

$(FLOW_WORK)/stamps/place: FORCE
	$(call content_stamp,$(PLACE_INPUTS),libraries|placement)

$(FLOW_WORK)/stamps/cts: FORCE
	$(call content_stamp,$(CTS_INPUTS),libraries|clock tree,$(LATE_VT))

$(FLOW_WORK)/stamps/route: FORCE
	$(call content_stamp,$(ROUTE_INPUTS),libraries|routing,$(LATE_VT))

$(FLOW_WORK)/stamps/eco: FORCE
	$(call content_stamp,$(ECO_INPUTS),libraries|eco,$(ECO_VT))

# synthesis
$(FLOW_WORK)/synth.done: $(FLOW_WORK)/stamps/synth
	@test -n "$(strip $(PCU_SOURCES))" && ls $(PCU_SOURCES) > /dev/null
	$(ORFS) do-yosys-canonicalize do-yosys
	@touch $@

# The netlist is read with the constraints of every mode, and any that names nothing, or
# leaves an endpoint or a port unconstrained, stops the flow.
$(FLOW_WORK)/constraints.done: $(FLOW_WORK)/synth.done $(FLOW_WORK)/stamps/constraints
	cp $(PCU_ROOT)/constraints/pcu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/constraints_check.tcl RUN_LOG_NAME_STEM=1_3_constraints_$$mode \
	    PCU_CHECK_MODE=$$mode || exit 1; \
	done
	@touch $@

# floorplan, macros, taps and power grid
$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/constraints.done $(FLOW_WORK)/stamps/floorplan
	$(ORFS) do-floorplan
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=2_5_check_floorplan \
	  PCU_CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb
	@touch $@

# global placement, repair and detailed placement
$(FLOW_WORK)/place.done: $(FLOW_WORK)/floorplan.done $(FLOW_WORK)/stamps/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_6_check_floorplan \
	  PCU_CHECK_DB=$(FLOW_RESULTS)/3_place.odb PCU_CHECK_SCAN=1
	@touch $@

# The synthesized netlist with the spare modules, which sign-off's equivalence check reads
# (scripts/synth_with_spares.py). It takes a few seconds, so it is written again whenever the
# placement or the script is newer.
$(FLOW_RESULTS)/1_2_yosys_spares.v: $(FLOW_WORK)/place.done $(PCU_ROOT)/scripts/synth_with_spares.py
	python3 $(PCU_ROOT)/scripts/synth_with_spares.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --manifest $(FLOW_RESULTS)/spare_cells.tsv --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --out $@.new
	mv $@.new $@

# clock tree, with the timing repair of POST_CTS_TCL
$(FLOW_WORK)/cts.done: $(FLOW_WORK)/place.done $(FLOW_WORK)/stamps/cts
	$(ORFS_LATE) do-cts
	@touch $@

# global route with its repair, detailed route and filler cells
$(FLOW_WORK)/route.done: $(FLOW_WORK)/cts.done $(FLOW_WORK)/stamps/route
	$(ORFS_LATE) do-route
	@touch $@

# The router's database is kept once, and every ECO run starts again from that copy.
$(FLOW_RESULTS)/5_3_route_unfixed.odb: $(FLOW_WORK)/route.done
	cp $(FLOW_RESULTS)/5_route.odb $@

# routed ECO: clock leaf splits, slew and timing repair on extracted parasitics, reroute
# In run 12 the ECO's reroute took 12 minutes a pass over the whole die and had not converged after
# 55 minutes. A round that runs past ECO_TIME_LIMIT is stopped.
# With branches moved for the insertion bound, the ECO adds hold buffers and reroutes some hundreds of
# nets in its scratch session: on run 13's layout 606 nets, whose first round took over an hour.
# The ECO runs in up to ECO_ROUNDS rounds. Each round's layout is extracted, and the next round
# reads that extraction and repairs what it still misses; the rounds end at the first that
# changes nothing. The layout of the last round that finished goes on. When a round stops, or
# the last round still changed nets, the status file says so and make signoff counts that as a
# failed step, since no extraction of that layout was read before sign-off.
ECO_TIME_LIMIT ?= 120m
ECO_ROUNDS ?= 3
$(FLOW_WORK)/eco.done: $(FLOW_RESULTS)/5_3_route_unfixed.odb $(FLOW_WORK)/stamps/eco
	$(ORFS_ECO) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_DB=$(FLOW_RESULTS)/5_3_route_unfixed.odb ECO_EXTRACT_SPEF=$(FLOW_OBJECTS)/5_4_eco_unfixed.spef
	@rm -f $(FLOW_RESULTS)/5_5_eco_*.odb $(FLOW_RESULTS)/5_5_eco_*.odb.rerouted $(FLOW_OBJECTS)/5_5_eco_*.spef
	db=$(FLOW_RESULTS)/5_3_route_unfixed.odb; spef=$(FLOW_OBJECTS)/5_4_eco_unfixed.spef; \
	status="not applied: no round ran"; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  out=$(FLOW_RESULTS)/5_5_eco_$$round.odb; \
	  timeout --kill-after=60 $(ECO_TIME_LIMIT) $(ORFS_ECO) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_$$round ECO_ROUND=$$round ECO_INPUT_DB=$$db ECO_INPUT_SPEF=$$spef ECO_OUTPUT_DB=$$out; \
	  code=$$?; \
	  if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then \
	    status="not applied: round $$round ran past its limit of $(ECO_TIME_LIMIT), see $(FLOW_LOGS)/5_5_eco_$$round.log"; break; \
	  elif [ $$code -ne 0 ] || [ ! -s $$out.rerouted ]; then \
	    status="not applied: round $$round stopped, see $(FLOW_LOGS)/5_5_eco_$$round.log"; break; \
	  fi; \
	  db=$$out; \
	  if [ "$$(cat $$out.rerouted)" = 0 ]; then status=applied; break; fi; \
	  status="not applied: round $$round of $(ECO_ROUNDS) still rerouted $$(cat $$out.rerouted) nets"; \
	  spef=$(FLOW_OBJECTS)/5_5_eco_$$round.spef; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_$${round}_extract \
	    ECO_EXTRACT_DB=$$out ECO_EXTRACT_SPEF=$$spef || { status="not applied: the extraction of round $$round stopped"; break; }; \
	done; \
	echo "$$status" > $(FLOW_WORK)/eco.status; \
	echo "layout after the ECO: $$db" >> $(FLOW_WORK)/eco.status; \
	cp $$db $(FLOW_RESULTS)/5_route.odb
	@cat $(FLOW_WORK)/eco.status
	@touch $@

# final report, netlist, parasitics and GDS
$(FLOW_WORK)/finish.done: $(FLOW_WORK)/eco.done $(FLOW_RESULTS)/1_2_yosys_spares.v
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	@touch $@

# The ECO's copy of rerouted wiring, its reading of the router's log, its swap of the clock tree
# to SLVT and its setup repair by threshold voltage, on good and bad inputs: the copy must fail
# without a via or a patch, the verdict on a route with violations, and both swaps without the
# SLVT LEF.
eco-copy-test:
	@mkdir -p $(FLOW_BUILD)/eco-copy
	ECO_COPY_WORK=$(FLOW_BUILD)/eco-copy PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(PCU_ROOT)/tests/cases/eco_copy.tcl
	ECO_COPY_WORK=$(FLOW_BUILD)/eco-copy PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(PCU_ROOT)/tests/cases/eco_vt.tcl
	ECO_COPY_WORK=$(FLOW_BUILD)/eco-copy PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(PCU_ROOT)/tests/cases/eco_setup_vt.tcl
	ECO_COPY_WORK=$(FLOW_BUILD)/eco-copy PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit $(PCU_ROOT)/tests/cases/eco_power_vt.tcl

check-floorplan: $(FLOW_WORK)/place.done
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_6_check_floorplan \
	  PCU_CHECK_DB=$(FLOW_RESULTS)/3_place.odb PCU_CHECK_SCAN=1

# The check must fail on a placed database with one geometry pin moved to the east edge, and on
# one with a scan flop taken off its chain.
check-floorplan-test: $(FLOW_WORK)/place.done
	for case in moved_pin broken_chain grown_die; do \
	  $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=3_7_$$case \
	    PCU_CHECK_DB=$(FLOW_RESULTS)/3_place.odb PCU_BROKEN_DB=$(FLOW_RESULTS)/3_place_$$case.odb || exit 1; \
	  if $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_$$case \
	    PCU_CHECK_DB=$(FLOW_RESULTS)/3_place_$$case.odb PCU_CHECK_SCAN=1; then \
	    echo "check_floorplan passed the case $$case"; exit 1; \
	  else \
	    echo "check_floorplan failed on the case $$case, as it must"; \
	  fi; \
	done

flow-clean:
	rm -rf $(FLOW_WORK) $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_BUILD)/objects/asap7/pcu/$(PCU_SOURCE_KIND) \
	  $(FLOW_BUILD)/reports/asap7/pcu/$(PCU_SOURCE_KIND)
