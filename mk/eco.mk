# =============================================================================
# eco.mk -- hold and data slew ECO rounds on the routed database
# =============================================================================

ECO_INPUT            ?= $(FLOW_DIR)/5_2_route.odb
ECO_DIR              ?= $(FLOW_DIR)
ECO_OUTPUT           ?= $(ECO_DIR)/7_eco.odb
ECO_WORK             ?= $(ECO_DIR)/7_eco
ECO_REPORT_DIR       ?= $(ECO_DIR)/reports
ECO_REPORT           ?= $(ECO_REPORT_DIR)/7_eco.rpt
ECO_FUNC_SDC         ?= constraints/pae_func.sdc
ECO_SHIFT_SDC        ?= constraints/pae_shift.sdc
ECO_THREADS          ?= 4
ECO_ROUNDS           ?= 3
ECO_HOLD_TARGET      ?= 4
ECO_SETUP_MARGIN     ?= 5
ECO_MAX_STAGES       ?= 16
ECO_ROUTE_ITERATIONS ?= 6
# A round whose router stops on a pin without access point (DRT-1231) runs
# again in a new session with that pin's nets rerouted, up to this many
# attempts in all.
ECO_ATTEMPTS         ?= 3
ECO_MARKER_LIMIT     ?= 0

# The platform bars every *xp* cell, the HB delay cells among them, so the
# delay is a chain of the slowest buffer left, BUFx2 in RVT. The starting
# stage delays (ps, early) are that cell driving its twin without wire in
# the r06 layout, and every round relearns them from the placed cells.
ECO_DELAY_CELL       ?= BUFx2_ASAP7_75t_R
ECO_STAGE_SS         ?= 21
ECO_STAGE_FF         ?= 10.5

# Data slew is judged at the cells' Liberty limit (320 ps, sign-off's
# limit). A pin within the margin of it gets a strong buffer beside its
# net's driver, which takes over the net's loads.
ECO_SLEW_LIMIT       ?= 320
ECO_SLEW_MARGIN      ?= 10
ECO_SLEW_BUFFER      ?= BUFx6f_ASAP7_75t_R

# The ECO's detailed routing sweeps the whole die even for a few nets and
# passed 30 GB on r06 and r07, so it starts only with this much free.
ECO_ROUTE_FREE_GB    ?= 34

# A database to analyse alone, and where that analysis goes
ECO_CHECK_DB         ?= $(ECO_OUTPUT)
ECO_CHECK_DIR        ?= $(ECO_DIR)/7_eco_check

ECO_OPENROAD := openroad -no_init -exit

export ECO_HOLD_TARGET ECO_SETUP_MARGIN ECO_DELAY_CELL ECO_STAGE_SS ECO_STAGE_FF \
       ECO_MAX_STAGES ECO_ROUTE_ITERATIONS ECO_ROUTE_FREE_GB ECO_MARKER_LIMIT \
       ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SLEW_BUFFER

.PHONY: eco eco-check eco-check-fails eco-check-slew-fails eco-markers-fails eco-crossing-fails

eco: $(ECO_OUTPUT)

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

# Shell text that times database $(1) as analysis $(2) in folder $(3) with
# SDC files $(4) (func) and $(5) (shift), adding its summary to report $(6).
# The extraction repeats sign-off's own, and each mode and corner gets a
# session of its own. Afterwards $(3)/analysis$(2).status holds clean or
# misses.
define eco_analysis
mkdir -p $(3); \
INPUT_DB=$(1) OUTPUT_SPEF=$(3)/analysis$(2).spef THREADS=1 \
    /usr/bin/time -f "7_eco analysis $(2) extraction: %e s, peak %M kB" -a -o $(ECO_DIR)/stage_times.txt \
    $(ECO_OPENROAD) -threads 1 -log $(3)/analysis$(2)_extract.log flow/eco_extract.tcl > /dev/null || \
    { grep -E "ERROR|Error" $(3)/analysis$(2)_extract.log | tail -n 5; exit 1; }; \
sessions=""; \
for mode in func shift; do \
    case $$mode in func) sdc=$(4) ;; shift) sdc=$(5) ;; esac; \
    for corner in SS FF; do \
        name=$(3)/analysis$(2)_$${mode}_$$corner; \
        INPUT_DB=$(1) SPEF=$(3)/analysis$(2).spef SDC=$$sdc MODE=$$mode CORNER=$$corner \
            OUTPUT=$$name.tsv THREADS=1 \
            /usr/bin/time -f "7_eco analysis $(2) $$mode $$corner: %e s, peak %M kB" -a -o $(ECO_DIR)/stage_times.txt \
            $(ECO_OPENROAD) -threads 1 -log $$name.log flow/eco_timing.tcl > /dev/null & \
        sessions="$$sessions $$!:$$name"; \
    done; \
done; \
failed=0; \
for session in $$sessions; do \
    if ! wait $${session%%:*}; then \
        echo "eco: timing session $${session#*:} failed"; { grep -h "ERROR" $${session#*:}.log | tail -n 5 || true; }; failed=1; \
    fi; \
done; \
test $$failed -eq 0; \
ECO_LABEL="Analysis $(2)" ECO_DATABASE=$(1) ECO_REPORT=$(6) ECO_STATUS=$(3)/analysis$(2).status \
    ECO_TABLES="$(foreach m,func shift,$(foreach c,SS FF,$(3)/analysis$(2)_$(m)_$(c).tsv))" \
    tclsh flow/eco_check.tcl
endef

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

$(ECO_DIR)/eco.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	$(call stamp,flow/setup.tcl scripts/corners.tcl flow/eco.tcl flow/eco_seams.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_tables.tcl flow/eco_check.tcl flow/eco_markers.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC),$(ECO_ROUNDS) $(ECO_HOLD_TARGET) $(ECO_SETUP_MARGIN) $(ECO_DELAY_CELL) $(ECO_STAGE_SS) $(ECO_STAGE_FF) $(ECO_MAX_STAGES) $(ECO_ROUTE_ITERATIONS) $(ECO_MARKER_LIMIT) $(ECO_ATTEMPTS) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_SLEW_BUFFER))

# Analysis N times the database of round N-1 (the input for N = 1). A round
# fixes what its analysis found and routes again. The stage ends at the
# first analysis without a miss, and fails if the last round leaves one.
$(ECO_OUTPUT): $(ECO_INPUT) $(ECO_DIR)/eco.stamp
	rm -rf $(ECO_WORK)
	@mkdir -p $(ECO_WORK) $(ECO_REPORT_DIR)
	@echo "# written by mk/eco.mk: hold ECO of $(ECO_INPUT)" > $(ECO_REPORT)
	database=$(ECO_INPUT); round=1; \
	while true; do \
	    $(call eco_analysis,$$database,$${round},$(ECO_WORK),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_REPORT)); \
	    if grep -qx clean $(ECO_WORK)/analysis$$round.status; then \
	        break; \
	    fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	        echo "eco: hold or setup misses remain after $(ECO_ROUNDS) rounds, see $(ECO_REPORT)"; exit 1; \
	    fi; \
	    attempt=1; \
	    while true; do \
	        if INPUT_DB=$$database OUTPUT_DB=$(ECO_WORK)/round$$round.odb REPORT_DIR=$(ECO_REPORT_DIR) \
	            ECO_ROUND=$$round ECO_REPORT=$(ECO_REPORT) FLOW_CORNERS=slow THREADS=$(ECO_THREADS) \
	            ECO_CLEAR_PINS=$(ECO_WORK)/round$$round.clear \
	            ECO_TABLES="$(foreach m,func shift,$(foreach c,SS FF,$(ECO_WORK)/analysis$${round}_$(m)_$(c).tsv))" \
	            /usr/bin/time -f "7_eco round $$round attempt $$attempt fix and route: %e s, peak %M kB" -a -o $(ECO_DIR)/stage_times.txt \
	            $(ECO_OPENROAD) -threads $(ECO_THREADS) -log $(ECO_WORK)/round$$round.log flow/eco.tcl > /dev/null; then \
	            break; \
	        fi; \
	        cp $(ECO_WORK)/round$$round.log $(ECO_WORK)/round$${round}_attempt$$attempt.log; \
	        pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_WORK)/round$$round.log); \
	        if [ -z "$$pins" ] || [ $$attempt -ge $(ECO_ATTEMPTS) ]; then \
	            grep -E "ERROR|Error" $(ECO_WORK)/round$$round.log | tail -n 12; exit 1; \
	        fi; \
	        echo "$$pins" >> $(ECO_WORK)/round$$round.clear; \
	        echo "eco: round $$round attempt $$attempt stopped on a pin without access point, run again with:"; \
	        cat $(ECO_WORK)/round$$round.clear; \
	        attempt=$$((attempt + 1)); \
	    done; \
	    ECO_DRC_REPORT=$(ECO_REPORT_DIR)/7_eco_round$${round}_drc.rpt tclsh flow/eco_markers.tcl; \
	    database=$(ECO_WORK)/round$$round.odb; round=$$((round + 1)); \
	done; \
	cp $$database $@
	@cat $(ECO_REPORT)

# -----------------------------------------------------------------------------
# Crossing round
# -----------------------------------------------------------------------------

# After the hold ECO, the crossing report's sessions of func at SS and FF
# time the database on sign-off's extraction, and flow/eco_crossing.tcl
# puts delay cells ahead of the clock pin of registers in sync pairs over
# ECO_CROSSING_TARGET (2 ps inside the 50 ps target, for the difference
# between this extraction and sign-off's). The result is timed again for
# hold, setup and slew and with the crossing report, and the stage fails
# unless all of them pass. Without a pair over the target it copies its
# input. The cell's delays are predictions from the tree stage (BUFx4f
# SLVT, 15.2 ps at SS and 9.1 ps at FF on run r22's placement).
CROSSING_ECO_INPUT     ?= $(ECO_OUTPUT)
CROSSING_ECO_OUTPUT    ?= $(ECO_DIR)/7_crossing.odb
CROSSING_ECO_WORK      ?= $(ECO_DIR)/7_crossing
CROSSING_ECO_REPORT    ?= $(ECO_REPORT_DIR)/7_crossing.rpt
ECO_CROSSING_TARGET    ?= 48
ECO_CROSSING_CELL      ?= BUFx4f_ASAP7_75t_SL
ECO_CROSSING_DELAY_SS  ?= 15.2
ECO_CROSSING_DELAY_FF  ?= 9.1
ECO_CROSSING_MAX_CELLS ?= 2

export ECO_CROSSING_TARGET ECO_CROSSING_CELL ECO_CROSSING_DELAY_SS ECO_CROSSING_DELAY_FF ECO_CROSSING_MAX_CELLS

# Shell text that runs the crossing report of database $(1) on SPEF $(2)
# in func at SS and FF, each session writing $(3)_func_CORNER.tsv. A session
# whose table lacks its end line fails the recipe; the verdicts are read
# from the tables afterwards.
define crossing_sessions
sessions=""; \
for corner in SS FF; do \
    rm -f $(3)_func_$$corner.tsv; \
    MODE=func CORNER=$$corner INPUT_DB=$(1) SDC=$(ECO_FUNC_SDC) SPEF=$(2) REPORT=$(3)_func_$$corner.rpt \
        /usr/bin/time -f "7_crossing $(notdir $(3)) func $$corner: %e s, peak %M kB" -a -o $(ECO_DIR)/stage_times.txt \
        $(ECO_OPENROAD) -threads 2 -log $(3)_func_$$corner.log scripts/crossing_report.tcl > /dev/null & \
    sessions="$$sessions $$!"; \
done; \
for session in $$sessions; do wait $$session || true; done; \
for corner in SS FF; do \
    grep -q "^# end " $(3)_func_$$corner.tsv 2>/dev/null || \
        { echo "eco: crossing session $(3)_func_$$corner wrote no complete table"; \
          grep -h "ERROR\|Error" $(3)_func_$$corner.log | tail -n 5; exit 1; }; \
done
endef

$(ECO_DIR)/crossing_eco.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	$(call stamp,flow/setup.tcl flow/eco_crossing.tcl flow/eco_seams.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_check.tcl flow/eco_markers.tcl scripts/crossing_report.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC),$(ECO_CROSSING_TARGET) $(ECO_CROSSING_CELL) $(ECO_CROSSING_DELAY_SS) $(ECO_CROSSING_DELAY_FF) $(ECO_CROSSING_MAX_CELLS) $(ECO_ROUTE_ITERATIONS) $(ECO_MARKER_LIMIT) $(ECO_HOLD_TARGET) $(ECO_SETUP_MARGIN) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN))

$(CROSSING_ECO_OUTPUT): $(CROSSING_ECO_INPUT) $(ECO_DIR)/crossing_eco.stamp
	rm -rf $(CROSSING_ECO_WORK)
	@mkdir -p $(CROSSING_ECO_WORK) $(ECO_REPORT_DIR)
	@echo "# written by mk/eco.mk: crossing round on $(CROSSING_ECO_INPUT)" > $(CROSSING_ECO_REPORT)
	$(call eco_analysis,$(CROSSING_ECO_INPUT),_crossing1,$(CROSSING_ECO_WORK),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(CROSSING_ECO_REPORT))
	$(call crossing_sessions,$(CROSSING_ECO_INPUT),$(CROSSING_ECO_WORK)/analysis_crossing1.spef,$(CROSSING_ECO_WORK)/crossing1)
	INPUT_DB=$(CROSSING_ECO_INPUT) OUTPUT_DB=$(CROSSING_ECO_WORK)/round1.odb REPORT_DIR=$(ECO_REPORT_DIR) \
	    FLOW_CORNERS=slow THREADS=$(ECO_THREADS) ECO_CROSSING_PLAN=$(CROSSING_ECO_WORK)/plan.txt \
	    ECO_CROSSING_TABLES="$(CROSSING_ECO_WORK)/crossing1_func_SS.tsv $(CROSSING_ECO_WORK)/crossing1_func_FF.tsv" \
	    /usr/bin/time -f "7_crossing round: %e s, peak %M kB" -a -o $(ECO_DIR)/stage_times.txt \
	    $(ECO_OPENROAD) -threads $(ECO_THREADS) -log $(CROSSING_ECO_WORK)/round1.log flow/eco_crossing.tcl \
	    > $(CROSSING_ECO_WORK)/round1.out 2>&1 || { grep -E "ERROR|Error" $(CROSSING_ECO_WORK)/round1.out | tail -n 12; exit 1; }
	@{ echo; echo "Crossing round"; sed 's/^/  /' $(CROSSING_ECO_WORK)/plan.txt; } >> $(CROSSING_ECO_REPORT)
	@if ! grep -q "^delay" $(CROSSING_ECO_WORK)/plan.txt; then \
	    echo "  no pair over $(ECO_CROSSING_TARGET) ps with a register to delay; input copied" >> $(CROSSING_ECO_REPORT); \
	    grep -q "^# end CROSSING PASS" $(CROSSING_ECO_WORK)/crossing1_func_SS.tsv && \
	    grep -q "^# end CROSSING PASS" $(CROSSING_ECO_WORK)/crossing1_func_FF.tsv || \
	    { echo "eco: crossing pairs over 50 ps remain, see $(CROSSING_ECO_REPORT)"; exit 1; }; \
	    cp $(CROSSING_ECO_INPUT) $@; cat $(CROSSING_ECO_REPORT); exit 0; \
	fi; \
	ECO_DRC_REPORT=$(ECO_REPORT_DIR)/7_crossing_drc.rpt tclsh flow/eco_markers.tcl; \
	$(call eco_analysis,$(CROSSING_ECO_WORK)/round1.odb,_crossing2,$(CROSSING_ECO_WORK),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(CROSSING_ECO_REPORT)); \
	$(call crossing_sessions,$(CROSSING_ECO_WORK)/round1.odb,$(CROSSING_ECO_WORK)/analysis_crossing2.spef,$(CROSSING_ECO_WORK)/crossing2); \
	for corner in SS FF; do \
	    echo "  after the round, func $$corner: $$(grep '^# end' $(CROSSING_ECO_WORK)/crossing2_func_$$corner.tsv | sed 's/^# end //')" >> $(CROSSING_ECO_REPORT); \
	done; \
	cat $(CROSSING_ECO_REPORT); \
	grep -qx clean $(CROSSING_ECO_WORK)/analysis_crossing2.status || \
	    { echo "eco: hold, setup or slew misses after the crossing round, see $(CROSSING_ECO_REPORT)"; exit 1; }; \
	grep -q "^# end CROSSING PASS" $(CROSSING_ECO_WORK)/crossing2_func_SS.tsv && \
	grep -q "^# end CROSSING PASS" $(CROSSING_ECO_WORK)/crossing2_func_FF.tsv || \
	    { echo "eco: crossing pairs over 50 ps after the crossing round, see $(CROSSING_ECO_REPORT)"; exit 1; }; \
	cp $(CROSSING_ECO_WORK)/round1.odb $@

# The crossing round's first SS table cut after its first 100 lines (no
# end line, as when a session stops). The target passes only when
# flow/eco_crossing.tcl refuses it before any edit. OpenROAD prints a
# script's error on its standard output, not into its -log file.
eco-crossing-fails:
	@test -f $(CROSSING_ECO_WORK)/crossing1_func_SS.tsv || { echo "no crossing table in $(CROSSING_ECO_WORK): run the crossing round first"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)-crossing
	head -n 100 $(CROSSING_ECO_WORK)/crossing1_func_SS.tsv > $(ECO_CHECK_DIR)-crossing/cut_func_SS.tsv
	if INPUT_DB=$(CROSSING_ECO_INPUT) OUTPUT_DB=$(ECO_CHECK_DIR)-crossing/round.odb REPORT_DIR=$(ECO_CHECK_DIR)-crossing \
	    FLOW_CORNERS=slow THREADS=1 ECO_CROSSING_PLAN=$(ECO_CHECK_DIR)-crossing/plan.txt \
	    ECO_CROSSING_TABLES="$(ECO_CHECK_DIR)-crossing/cut_func_SS.tsv $(CROSSING_ECO_WORK)/crossing1_func_FF.tsv" \
	    $(ECO_OPENROAD) -threads 1 -log $(ECO_CHECK_DIR)-crossing/round.log flow/eco_crossing.tcl \
	    > $(ECO_CHECK_DIR)-crossing/round.out 2>&1; then \
	    echo "eco_crossing accepted a table without its end line"; exit 1; \
	fi
	grep -q "has no end line" $(ECO_CHECK_DIR)-crossing/round.out
	test ! -e $(ECO_CHECK_DIR)-crossing/round.odb
	@echo "eco_crossing refused the cut table as expected"

# -----------------------------------------------------------------------------
# Analysis alone
# -----------------------------------------------------------------------------

# The same analysis on any routed database, failing on a miss
eco-check:
	@mkdir -p $(ECO_CHECK_DIR)
	@echo "# written by mk/eco.mk: analysis of $(ECO_CHECK_DB)" > $(ECO_CHECK_DIR)/eco_check.rpt
	$(call eco_analysis,$(ECO_CHECK_DB),0,$(ECO_CHECK_DIR),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_CHECK_DIR)/eco_check.rpt)
	@if ! grep -qx clean $(ECO_CHECK_DIR)/analysis0.status; then \
	    echo "eco-check: hold, setup or slew misses in $(ECO_CHECK_DB)"; exit 1; \
	fi

# A copy of the shift constraints with 150 ps of hold uncertainty makes most
# scan links miss, far more than the 1,000 that the target asks for in
# shift. The target passes only when eco-check rejects it.
eco-check-fails:
	@mkdir -p $(ECO_CHECK_DIR)-broken
	{ cat $(ECO_SHIFT_SDC); echo 'set_clock_uncertainty -hold 150 [all_clocks]'; } \
	    > $(ECO_CHECK_DIR)-broken/pae_shift_broken.sdc
	if $(MAKE) --no-print-directory eco-check ECO_CHECK_DIR=$(ECO_CHECK_DIR)-broken \
	    ECO_SHIFT_SDC=$(ECO_CHECK_DIR)-broken/pae_shift_broken.sdc > $(ECO_CHECK_DIR)-broken/eco_check.log 2>&1; then \
	    echo "eco-check accepted a database timed with 150 ps of hold uncertainty"; exit 1; \
	fi
	grep -q "^eco-check: hold, setup or slew misses" $(ECO_CHECK_DIR)-broken/eco_check.log
	awk '$$1 == "shift" && $$6 > 1000 { found = 1 } END { exit !found }' $(ECO_CHECK_DIR)-broken/eco_check.rpt
	@echo "eco-check rejected the broken constraints as expected"

# A slew limit of 200 ps puts many data pins of any routed database over
# the target. The target passes only when eco-check rejects it on slew.
eco-check-slew-fails:
	@mkdir -p $(ECO_CHECK_DIR)-slew
	if $(MAKE) --no-print-directory eco-check ECO_CHECK_DIR=$(ECO_CHECK_DIR)-slew \
	    ECO_SLEW_LIMIT=200 > $(ECO_CHECK_DIR)-slew/eco_check.log 2>&1; then \
	    echo "eco-check accepted a database judged at 200 ps of slew"; exit 1; \
	fi
	grep -q "^eco-check: hold, setup or slew misses" $(ECO_CHECK_DIR)-slew/eco_check.log
	awk '$$1 == "func" && $$2 == "SS" && $$NF > 0 { found = 1 } END { exit !found }' $(ECO_CHECK_DIR)-slew/eco_check.rpt
	@echo "eco-check rejected the 200 ps slew limit as expected"

# A copy of the last round's router report with one short added. The target
# passes only when the marker check rejects it at a limit of the original
# count.
ECO_MARKER_SOURCE ?= $(lastword $(sort $(wildcard $(ECO_REPORT_DIR)/7_eco_round*_drc.rpt)))

eco-markers-fails:
	@test -n "$(ECO_MARKER_SOURCE)" || { echo "no router report of an ECO round in $(ECO_REPORT_DIR)"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)-broken
	count=$$(grep -c "^violation type: " $(ECO_MARKER_SOURCE) || true); \
	{ cat $(ECO_MARKER_SOURCE); \
	  printf 'violation type: Short\n\tsrcs: net:broken_copy net:VSS\n\tbbox = (1.0000, 1.0000) - (1.0100, 1.0100) on Layer M3\n'; } \
	    > $(ECO_CHECK_DIR)-broken/markers_drc.rpt; \
	if ECO_DRC_REPORT=$(ECO_CHECK_DIR)-broken/markers_drc.rpt ECO_MARKER_LIMIT=$$count \
	    tclsh flow/eco_markers.tcl > $(ECO_CHECK_DIR)-broken/markers.log; then \
	    echo "eco_markers accepted a router report with an added short"; exit 1; \
	fi
	grep -q "^eco_markers FAIL" $(ECO_CHECK_DIR)-broken/markers.log
	@echo "eco_markers rejected the broken router report as expected"
