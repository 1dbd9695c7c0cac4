# Netlist simulations: scan shift through every chain, and four-state reset from an all-X start

FINAL_NETLIST ?= build/flow/results/asap7/pcu/base/6_final.v
FINAL_ODB     ?= build/flow/results/asap7/pcu/base/6_final.odb
NETLIST_SIMS  := build/netlist_sims
PYTHON        ?= python3

# chains 0 to 6 on clk, chain 7 on hclk
SCAN_DOMAINS := clk,clk,clk,clk,clk,clk,clk,hclk

.PHONY: scan-sim scan-sim-test four-state-sim four-state-test

# A netlist named in this folder is written from FINAL_ODB, for example
#   make scan-sim FINAL_ODB=build/flow/results/asap7/pcu/base/3_place.odb FINAL_NETLIST=build/netlist_sims/3_place.v
$(NETLIST_SIMS)/%.v: $(FINAL_ODB)
	@mkdir -p $(@D)
	PCU_NETLIST_DB=$< PCU_NETLIST=$@.new openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl \
	  > $(NETLIST_SIMS)/$*.write.log 2>&1 || { tail -20 $(NETLIST_SIMS)/$*.write.log; exit 1; }
	mv $@.new $@

# verilator or icarus
SCAN_SIMULATOR ?= verilator

scan-sim: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --domains $(SCAN_DOMAINS) --simulator $(SCAN_SIMULATOR) \
	  --build $(NETLIST_SIMS)/scan_shift

# The hand-written pair of chains, with one spare module's flop on no chain, must pass and count that
# flop apart; the copy with chain 0 cut after its second flop must fail, and so must the copy with one
# more scan flop, not a spare one, on no chain.
scan-sim-test:
	@mkdir -p $(NETLIST_SIMS)
	$(PYTHON) scripts/scan_shift_sim.py tests/cases/scan_pair.v --domains clk,hclk \
	  --build $(NETLIST_SIMS)/scan_pair > $(NETLIST_SIMS)/scan_pair.out 2>&1 \
	  || { cat $(NETLIST_SIMS)/scan_pair.out; exit 1; }
	@cat $(NETLIST_SIMS)/scan_pair.out
	@grep -q "^scan flops: 6 on the chains (0 of them spare), 1 spare flops on no chain, 0 other" \
	  $(NETLIST_SIMS)/scan_pair.out || { echo "scan_shift_sim did not count the spare flop apart"; exit 1; }
	@if $(PYTHON) scripts/scan_shift_sim.py tests/cases/scan_pair_unchained.v --domains clk,hclk \
	  --build $(NETLIST_SIMS)/scan_pair_unchained > $(NETLIST_SIMS)/scan_pair_unchained.out 2>&1; then \
	  cat $(NETLIST_SIMS)/scan_pair_unchained.out; echo "scan_shift_sim passed a scan flop on no chain"; exit 1; \
	elif ! grep -q "1 of 8 scan flops are on no chain and not spare, first u_core.stray_q" \
	  $(NETLIST_SIMS)/scan_pair_unchained.out; then \
	  cat $(NETLIST_SIMS)/scan_pair_unchained.out; echo "scan_shift_sim failed, but not on the stray flop"; exit 1; \
	else \
	  cat $(NETLIST_SIMS)/scan_pair_unchained.out; echo "scan_shift_sim failed on the stray flop, as it must"; \
	fi
	@if $(PYTHON) scripts/scan_shift_sim.py tests/cases/scan_pair_broken.v --domains clk,hclk \
	  --build $(NETLIST_SIMS)/scan_pair_broken > $(NETLIST_SIMS)/scan_pair_broken.out 2>&1; then \
	  cat $(NETLIST_SIMS)/scan_pair_broken.out; echo "scan_shift_sim passed a broken chain"; exit 1; \
	elif ! grep -q "broken: stops after u_core.stage_q\[1\]" $(NETLIST_SIMS)/scan_pair_broken.out; then \
	  cat $(NETLIST_SIMS)/scan_pair_broken.out; echo "scan_shift_sim failed, but not on the cut chain"; exit 1; \
	else \
	  cat $(NETLIST_SIMS)/scan_pair_broken.out; echo "scan_shift_sim failed on the cut chain, as it must"; \
	fi

four-state-sim: $(FINAL_NETLIST)
	$(PYTHON) scripts/four_state_sim.py $(FINAL_NETLIST) --build $(NETLIST_SIMS)/four_state

# The same netlist with the flop behind geo_vtx_ready fed from its own output must fail.
four-state-test: $(FINAL_NETLIST)
	@mkdir -p $(NETLIST_SIMS)
	$(PYTHON) tests/cases/four_state_lost_reset.py $(FINAL_NETLIST) $(NETLIST_SIMS)/lost_reset.v
	@if $(PYTHON) scripts/four_state_sim.py $(NETLIST_SIMS)/lost_reset.v --build $(NETLIST_SIMS)/four_state_lost_reset \
	  > $(NETLIST_SIMS)/lost_reset.out 2>&1; then \
	  cat $(NETLIST_SIMS)/lost_reset.out; echo "four_state_sim passed a flop without reset"; exit 1; \
	elif ! grep -q "geo_vtx_ready is unknown" $(NETLIST_SIMS)/lost_reset.out; then \
	  cat $(NETLIST_SIMS)/lost_reset.out; echo "four_state_sim failed, but not on geo_vtx_ready"; exit 1; \
	else \
	  cat $(NETLIST_SIMS)/lost_reset.out; echo "four_state_sim failed on the lost reset, as it must"; \
	fi
