# =============================================================================
# sims.mk -- four-state and divider phase simulations
# =============================================================================

# The main Makefile gives NETLIST a default for netlist-sim, so these targets
# take it only from the command line or the environment. They always run the
# RTL, and the netlist after it when one is given. NETLIST may be a Verilog
# netlist or a flow database (.odb).
SIMS_DIR        ?= build/sims
SIMS_BROKEN_DIR ?= build/sims-broken
SIMS_NETLIST    := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST))
SIMS_FLAVOUR    := $(if $(SIMS_NETLIST),-netlist)
SIMS_ARGS       := $(if $(SIMS_NETLIST),--netlist $(SIMS_NETLIST) --timeout 900)
SIMS_FOURSTATE  := python3 scripts/fourstate_sim.py
SIMS_PHASE      := python3 scripts/phase_sim.py

.PHONY: fourstate-sim fourstate-sim-fails phase-sim phase-sim-fails

# -----------------------------------------------------------------------------
# Four-state start-up
# -----------------------------------------------------------------------------

fourstate-sim:
	$(SIMS_FOURSTATE) --work $(SIMS_DIR)/fourstate --report $(SIMS_DIR)/fourstate.rpt
	$(if $(SIMS_NETLIST),$(SIMS_FOURSTATE) $(SIMS_ARGS) \
	    --work $(SIMS_DIR)/fourstate-netlist --report $(SIMS_DIR)/fourstate-netlist.rpt)

# Two broken inputs, each rejected with its own message: a copy of the grant
# port whose queue count has no reset, and a run with the sync pulse withheld
fourstate-sim-fails:
	if $(SIMS_FOURSTATE) --break grant-count \
	    --work $(SIMS_BROKEN_DIR)/fourstate-count --report $(SIMS_BROKEN_DIR)/fourstate-count.rpt; then \
	    echo "fourstate_sim passed a grant port without its count reset"; exit 1; \
	fi
	grep -q "^FOURSTATE FAIL .*grant_ready unknown" $(SIMS_BROKEN_DIR)/fourstate-count.rpt
	if $(SIMS_FOURSTATE) $(SIMS_ARGS) --withhold-sync \
	    --work $(SIMS_BROKEN_DIR)/fourstate-sync$(SIMS_FLAVOUR) \
	    --report $(SIMS_BROKEN_DIR)/fourstate-sync$(SIMS_FLAVOUR).rpt; then \
	    echo "fourstate_sim passed a run without a sync pulse"; exit 1; \
	fi
	grep -q "^FOURSTATE FAIL clk_half unknown after the sync pulse" \
	    $(SIMS_BROKEN_DIR)/fourstate-sync$(SIMS_FLAVOUR).rpt
	@echo "fourstate_sim rejected both broken inputs as expected"

# -----------------------------------------------------------------------------
# Divider phase
# -----------------------------------------------------------------------------

phase-sim:
	$(SIMS_PHASE) --work $(SIMS_DIR)/phase --report $(SIMS_DIR)/phase.rpt
	$(if $(SIMS_NETLIST),$(SIMS_PHASE) $(SIMS_ARGS) \
	    --work $(SIMS_DIR)/phase-netlist --report $(SIMS_DIR)/phase-netlist.rpt)

# A copy of the clock control in which the dividers load during the common
# reset instead of at the sync pulse, so their phase follows the release
phase-sim-fails:
	if $(SIMS_PHASE) --break divider-load \
	    --work $(SIMS_BROKEN_DIR)/phase --report $(SIMS_BROKEN_DIR)/phase.rpt; then \
	    echo "phase_sim passed dividers that start at the release"; exit 1; \
	fi
	grep -q "^PHASE FAIL clk_quarter phase differs between runs" $(SIMS_BROKEN_DIR)/phase.rpt
	@echo "phase_sim rejected the broken clock control as expected"
