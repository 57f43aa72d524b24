# =============================================================================
# Makefile -- pae implementation flow through placement
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

# The flow install of this machine; the environment may name another.
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

THREADS      ?= 4
FLOW_SDC     ?= constraints/pae_func.sdc
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ROOT         := $(CURDIR)
FLOW_DIR     := build/flow
ORFS_WORK    := $(ROOT)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pae/base

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list is
# given on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export THREADS
export FLOW_SDC
export DONT_USE
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

OPENROAD     := openroad -no_init -exit -threads $(THREADS)
TIMED         = /usr/bin/time -f '$@: %e s, peak %M kB' -a -o $(FLOW_DIR)/stage_times.txt

.PHONY: all synth floorplan place ci ci-function ci-model ci-early ci-flow \
        check-floorplan check-floorplan-fails check-port-buffers \
        layout-png layout-png-routed clean FORCE

all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on edited content and not on a touched file. The SDC is left out of
# the synthesis stamp because the netlist does not depend on it (the ABC
# period is set in flow/config.mk).
define stamp
	@mkdir -p $(FLOW_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json missing or RTL_FILES empty"; exit 1; }
	$(call stamp,$(RTL_FILES) flow/config.mk $(wildcard flow/synth_*.tcl),$(DONT_USE))

$(FLOW_DIR)/%.stamp: FORCE
	$(call stamp,flow/setup.tcl flow/$*.tcl,)

$(FLOW_DIR)/global_place.stamp $(FLOW_DIR)/place.stamp: FORCE
	$(call stamp,flow/setup.tcl flow/$(notdir $(@:.stamp=.tcl)) $(FLOW_SDC),)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.odb

# The flow's Makefile names 1_2_yosys.v and 1_2_yosys.sdc as two targets of
# one rule, so under a parallel make it runs Yosys twice into one results
# folder and one run reads the other's half-written mem.json. Its sub-make
# therefore runs with -j1; Yosys and ABC still use THREADS.
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(TIMED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    SDC_FILE=$(abspath $(FLOW_SDC)) \
	    NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS="$(DONT_USE)" \
	    synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

STAGES := 2_1_scan_swap 2_2_floorplan 2_3_macros 2_4_pins 2_5_taps 2_6_pdn \
          2_7_kept_tracks 3_1_global_place 3_2_scan_stitch 3_place

$(FLOW_DIR)/2_1_scan_swap.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/scan_swap.stamp
$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/2_1_scan_swap.odb $(FLOW_DIR)/floorplan.stamp
$(FLOW_DIR)/2_3_macros.odb: $(FLOW_DIR)/2_2_floorplan.odb $(FLOW_DIR)/macros.stamp
$(FLOW_DIR)/2_4_pins.odb: $(FLOW_DIR)/2_3_macros.odb $(FLOW_DIR)/pins.stamp
$(FLOW_DIR)/2_5_taps.odb: $(FLOW_DIR)/2_4_pins.odb $(FLOW_DIR)/taps.stamp
$(FLOW_DIR)/2_6_pdn.odb: $(FLOW_DIR)/2_5_taps.odb $(FLOW_DIR)/pdn.stamp
$(FLOW_DIR)/2_7_kept_tracks.odb: $(FLOW_DIR)/2_6_pdn.odb $(FLOW_DIR)/kept_tracks.stamp
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_7_kept_tracks.odb $(FLOW_DIR)/global_place.stamp
$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.stamp
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/place.stamp

# Every stage reads the first prerequisite and writes its own database.
$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))):
	INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(FLOW_DIR)/reports \
	    $(TIMED) $(OPENROAD) -log $(@:.odb=.log) flow/$(notdir $(lastword $(^:.stamp=.tcl)))

floorplan: $(FLOW_DIR)/2_7_kept_tracks.odb
	cp $< $(FLOW_DIR)/2_floorplan.odb

place: $(FLOW_DIR)/3_place.odb

# -----------------------------------------------------------------------------
# Clock trees, routing and final
# -----------------------------------------------------------------------------

ROUTE_STAGES := 4_1_cts 4_2_shift_hold 4_3_shift_hold_fast 4_cts 5_1_global_route 5_2_route 6_final
SHIFT_SDC    ?= constraints/pae_shift.sdc
export SHIFT_SDC

$(FLOW_DIR)/hold.stamp $(FLOW_DIR)/global_route.stamp: FORCE
	$(call stamp,flow/setup.tcl scripts/corners.tcl flow/$(notdir $(@:.stamp=.tcl)) $(FLOW_SDC),)

$(FLOW_DIR)/cts.stamp: FORCE
	$(call stamp,flow/setup.tcl scripts/corners.tcl flow/cts.tcl flow/sram_clocks.tcl flow/clock_means.tcl $(FLOW_SDC),)

$(FLOW_DIR)/shift_hold.stamp: FORCE
	$(call stamp,flow/setup.tcl scripts/corners.tcl flow/shift_hold.tcl $(SHIFT_SDC),)

# One corner a session: the trees, setup and slow hold at SS, shift hold at
# SS and at FF, then hold at FF, then routing repair at SS again
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/cts.stamp
$(FLOW_DIR)/4_2_shift_hold.odb: $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/shift_hold.stamp
$(FLOW_DIR)/4_3_shift_hold_fast.odb: $(FLOW_DIR)/4_2_shift_hold.odb $(FLOW_DIR)/shift_hold.stamp
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_3_shift_hold_fast.odb $(FLOW_DIR)/hold.stamp
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/global_route.stamp

$(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/4_2_shift_hold.odb $(FLOW_DIR)/5_1_global_route.odb: export FLOW_CORNERS = slow
$(FLOW_DIR)/4_3_shift_hold_fast.odb $(FLOW_DIR)/4_cts.odb: export FLOW_CORNERS = fast
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/route.stamp
# The hold ECO of mk/eco.mk times the routed database on sign-off's
# extraction in both modes at SS and FF, and fixes what misses with delay
# cells before the final stage. It copies the routed database when nothing
# misses. Its crossing round then delays the clock pins of registers in
# crossing pairs near the 50 ps target, and copies its input when there
# are none.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/7_crossing.odb $(FLOW_DIR)/final.stamp

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(ROUTE_STAGES))):
	INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(FLOW_DIR)/reports \
	    $(TIMED) $(OPENROAD) -log $(@:.odb=.log) flow/$(notdir $(lastword $(^:.stamp=.tcl)))

.PHONY: cts route final gds

cts: $(FLOW_DIR)/4_cts.odb

route: $(FLOW_DIR)/5_2_route.odb

final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/6_final.odb
	cp $< $@

# The .lyt names its LEFs relative to the DEF's folder. Streamed with LEF
# paths that do not resolve from there, the GDS loses its vias with only a
# warning, so the copy is made for FLOW_DIR.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(FLOW_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The SRAMs have no layout and stay as empty cells.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz \
	    -rd design_name=pae -rd in_def=$(FLOW_DIR)/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/6_gds.log
	! grep -q "ERROR" $(FLOW_DIR)/6_gds.log

$(FLOW_DIR)/final.v: $(FLOW_DIR)/6_final.odb scripts/write_netlist.tcl
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(OPENROAD) -log $(FLOW_DIR)/final_netlist.log scripts/write_netlist.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/3_1_global_place.odb
	CHECK_DB=$< CHECK_CONFIG=flow/config.mk \
	    $(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: $(FLOW_DIR)/3_2_scan_stitch.odb check-floorplan
	@cat $(FLOW_DIR)/stage_times.txt

# A copy of the placed database with one macro turned R90, rx_valid moved
# to the east edge and the grant_ready buffer moved to the core centre. The
# target passes only when the checker rejects it.
check-floorplan-fails: $(FLOW_DIR)/3_1_global_place.odb
	INPUT_DB=$< OUTPUT_DB=$(FLOW_DIR)/broken.odb \
	    $(OPENROAD) -log $(FLOW_DIR)/broken.log scripts/break_floorplan.tcl
	if CHECK_DB=$(FLOW_DIR)/broken.odb CHECK_CONFIG=flow/config.mk \
	    $(OPENROAD) -log $(FLOW_DIR)/check_broken.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan accepted a broken floorplan"; exit 1; \
	fi
	grep -q "FAIL  macro orientation" $(FLOW_DIR)/check_broken.log
	grep -q "FAIL  macro stack gap" $(FLOW_DIR)/check_broken.log
	grep -q "FAIL  port edges" $(FLOW_DIR)/check_broken.log
	grep -q "FAIL  port buffers north .* at grant_ready" $(FLOW_DIR)/check_broken.log
	@echo "check_floorplan rejected the broken floorplan as expected"

# The port buffer check alone on a later database, since repair and
# legalization run again after global placement
CHECK_DB ?= $(FLOW_DIR)/final.odb

check-port-buffers:
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG=flow/config.mk CHECK_ONLY="port buffers" \
	    $(OPENROAD) -log $(FLOW_DIR)/check_port_buffers.log scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Netlist simulation
# -----------------------------------------------------------------------------

# The bench on a netlist in place of signoff's gatesim, whose zero-delay
# divided clocks race the clk_core registers. The copy of the netlist gets
# blocking-assignment models for the three divider flops and nothing else.
# NETLIST can name the final netlist once the flow writes one.
NETLIST         ?= $(FLOW_DIR)/1_synth.v
NETLIST_SIM_DIR ?= build/netlist-sim
# The scan shift reads the final database by default. Before the final
# stage the hand-placed port buffers of test_mode, scan_en and scan_in
# leave each port's name on the net inside the buffer (flow/final.tcl
# gives the names back), so a netlist written from an earlier database
# drives its own input ports and Verilator rejects it (ASSIGNIN).
SCAN_DB         ?= $(FLOW_DIR)/final.odb
SCAN_REPORTS    ?= $(FLOW_DIR)/reports
SCAN_SHIFT_DIR  ?= build/scan-shift
SIM_JOBS        ?= 2

.PHONY: netlist-sim netlist-sim-fails scan-shift scan-shift-fails

netlist-sim:
	python3 scripts/netlist_sim.py --netlist $(NETLIST) --out $(NETLIST_SIM_DIR) --jobs $(SIM_JOBS)

# A copy with the gate that drives result_valid inverted. The target passes
# only when the bench runs fail on it.
netlist-sim-fails:
	if python3 scripts/netlist_sim.py --netlist $(NETLIST) --out $(NETLIST_SIM_DIR)-broken \
	    --jobs $(SIM_JOBS) --invert-driver result_valid; then \
	    echo "netlist_sim passed a netlist with an inverted gate"; exit 1; \
	fi
	grep -q "^BENCH FAIL" $(NETLIST_SIM_DIR)-broken/summary.txt
	@echo "netlist_sim rejected the broken netlist as expected"

scan-shift:
	python3 scripts/scan_shift.py --odb $(SCAN_DB) --reports $(SCAN_REPORTS) \
	    --out $(SCAN_SHIFT_DIR) --jobs $(SIM_JOBS)

# A copy with two flops of chain 3 trading their scan inputs, which closes
# a loop and shortens the chain. The target passes only when the shift fails.
scan-shift-fails:
	if python3 scripts/scan_shift.py --odb $(SCAN_DB) --reports $(SCAN_REPORTS) \
	    --out $(SCAN_SHIFT_DIR)-broken --jobs $(SIM_JOBS) --swap-links 3:100:200; then \
	    echo "scan_shift passed a netlist with swapped chain links"; exit 1; \
	fi
	grep -q "^SCAN FAIL" $(SCAN_SHIFT_DIR)-broken/shift.log
	@echo "scan_shift rejected the broken chain as expected"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every stage from the committed files, then the sign-off command in both
# modes at both corners beside the own checks that need no parasitics, then
# the crossing and clock checks, which read the SPEF that sign-off
# extracts. Each check runs even when another fails, and the target fails
# at the end if any of them did.
OWN_CHECKS_EARLY := scan-shift netlist-sim fourstate-sim phase-sim slvt-share check-port-buffers
OWN_CHECKS_LATE  := crossing-report clock-check power-estimate ir-drop
OWN_VARS         := SCAN_DB=$(FLOW_DIR)/final.odb NETLIST=$(FLOW_DIR)/final.v SIM_JOBS=4

.PHONY: signoff signoff-run own-checks-early own-checks-late

signoff: final $(FLOW_DIR)/final.v
	@mkdir -p build
	@: > build/own_checks.txt
	status=0; $(MAKE) --no-print-directory -j2 signoff-run own-checks-early || status=1; \
	$(MAKE) --no-print-directory own-checks-late || status=1; \
	cat build/own_checks.txt; exit $$status

signoff-run:
	signoff run signoff/pae.toml -j $(THREADS) --record 2>&1 | tee build/signoff.log

own-checks-early own-checks-late:
	@status=0; for check in $(OWN_CHECKS_$(if $(findstring early,$@),EARLY,LATE)); do \
	    if $(MAKE) --no-print-directory $$check $(OWN_VARS) > build/own_$$check.log 2>&1; then \
	        echo "PASS  $$check" >> build/own_checks.txt; \
	    else \
	        echo "FAIL  $$check" >> build/own_checks.txt; status=1; \
	    fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The test command. The function checks (bench, coverage, mutants) and the
# divider load simulation run beside the flow when make is given -j.
ci: ci-function ci-model ci-early check-floorplan-fails sync-load-sim sync-load-sim-fails \
    release-summary-fails clock-window-fails

ci-function:
	signoff run signoff/pae.toml --only lock,design,bench,coverage,mutants \
	    -j $(THREADS) --out build/signoff-function

ci-model:
	python3 -m pytest -q model

ci-early: ci-flow
	signoff run signoff/pae.toml --early $(FLOW_DIR)/3_2_scan_stitch.odb \
	    --out build/signoff-early

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

layout-png: runs/placed.png

runs/placed.png: $(FLOW_DIR)/3_place.odb scripts/layout_png.py
	OUTPUT_DEF=$(FLOW_DIR)/3_place.def INPUT_DB=$< \
	    $(OPENROAD) -log $(FLOW_DIR)/write_def.log scripts/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_png.py \
	    -rd def_file=$(FLOW_DIR)/3_place.def -rd png_file=$@

layout-png-routed: runs/routed.png

runs/routed.png: $(FLOW_DIR)/6_final.odb scripts/layout_png.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_png.py \
	    -rd def_file=$(FLOW_DIR)/6_final.def -rd png_file=$@ -rd routed=1

clean:
	rm -rf build/flow build/orfs

# Own checks, each in a fragment of its own
include $(sort $(wildcard mk/*.mk))

FORCE:
