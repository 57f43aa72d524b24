# =============================================================================
# reports.mk -- crossing, clock tree and SLVT reports
# =============================================================================

# The sign-off run extracts one SPEF a corner into its parasitics folder.
# An empty REPORT_SPEF_DIR times estimated wires instead, which the report
# headers state. The database is not a prerequisite, so that these targets
# never start the flow.
REPORT_DB       ?= $(FLOW_DIR)/final.odb
REPORT_SPEF_DIR ?= build/signoff/pae/parasitics
REPORT_OUT      ?= build/reports
REPORT_BROKEN   := $(REPORT_OUT)/broken
REPORT_CORNERS  := SS FF
REPORT_TIMEOUT  ?= 3600

report_spef = $(if $(REPORT_SPEF_DIR),$(REPORT_SPEF_DIR)/$(1).spef)

# Script $(2) in its own session with environment $(1), writing $(3).rpt
# and $(3).log. A failing run shows its verdict and error lines.
define run_report
	@mkdir -p $(dir $(3))
	@rm -f $(3).rpt
	$(1) REPORT=$(3).rpt timeout $(REPORT_TIMEOUT) $(OPENROAD) -log $(3).log $(2) > /dev/null || \
	    { grep -E "FAIL|ERROR|^Error" $(3).log | tail -n 12; exit 1; }
	@tail -n 1 $(3).rpt
endef

# Script $(2) with environment $(1) must fail, writing $(3).rpt and $(3).log.
define expect_failure
	@mkdir -p $(dir $(3))
	@rm -f $(3).rpt $(3).log
	if $(1) REPORT=$(3).rpt $(OPENROAD) -log $(3).log $(2) > /dev/null; then \
	    echo "$(notdir $(2)) accepted $(notdir $(3))"; exit 1; \
	fi
endef

# Known-bad copy $(2).odb of the database, made by break_reports.tcl ($(1))
define broken_copy
	@mkdir -p $(REPORT_BROKEN)
	INPUT_DB=$(REPORT_DB) OUTPUT_DB=$(2).odb BREAK=$(1) \
	    $(OPENROAD) -log $(2)_break.log scripts/break_reports.tcl > /dev/null
endef

.PHONY: crossing-report crossing-merge crossing-doc crossing-report-fails \
        clock-sinks clock-window clock-window-fails tree-trial clock-generation clock-gate-pins \
        clock-check clock-check-fails clock-levels clock-trial hold-buffers slvt-share slvt-share-fails

# -----------------------------------------------------------------------------
# Crossing report
# -----------------------------------------------------------------------------

# One session for each mode and corner, each writing its report and its
# table of pairs. The merge joins the four tables into the full list and its
# excerpt, named after CROSSING_RUN. Every session runs even when an earlier
# one fails.
CROSSING_CASES  := func-SS func-FF shift-SS shift-FF
CROSSING_TABLES := $(foreach case,$(CROSSING_CASES),$(REPORT_OUT)/crossing_$(subst -,_,$(case)).tsv)
CROSSING_RUN    ?=
CROSSING_DOCS   ?= doc
CROSSING_MERGE  := tclsh scripts/crossing_report.tcl

crossing_mode   = $(word 1,$(subst -, ,$(1)))
crossing_corner = $(word 2,$(subst -, ,$(1)))

# Merge into folder $(1) under run name $(2)
define crossing_merge
	CROSSING_TABLES="$(CROSSING_TABLES)" CROSSING_RUN="$(2)" \
	    CROSSING_LIST=$(1)/crossings.tsv CROSSING_DOC=$(1)/crossing_report.rst $(CROSSING_MERGE)
endef

crossing-report:
	@status=0; for case in $(CROSSING_CASES); do \
	    $(MAKE) --no-print-directory crossing-report-$$case || status=1; \
	done; \
	$(MAKE) --no-print-directory crossing-merge || status=1; exit $$status

crossing-report-%:
	@rm -f $(REPORT_OUT)/crossing_$(subst -,_,$*).tsv
	$(call run_report,MODE=$(call crossing_mode,$*) CORNER=$(call crossing_corner,$*) INPUT_DB=$(REPORT_DB) \
	    SDC=constraints/pae_$(call crossing_mode,$*).sdc SPEF=$(call report_spef,$(call crossing_corner,$*)), \
	    scripts/crossing_report.tcl,$(REPORT_OUT)/crossing_$(subst -,_,$*))

crossing-merge:
	$(call crossing_merge,$(REPORT_OUT),$(or $(CROSSING_RUN),not named))

# The committed list and excerpt in CROSSING_DOCS. They are written even
# when a session fails its check, since the verdicts stand in the excerpt,
# but not when a session stopped without a table (merge exit 2).
crossing-doc:
	@test -n "$(CROSSING_RUN)" || { echo "crossing-doc needs the run's name, e.g. CROSSING_RUN=r07"; exit 1; }
	@for case in $(CROSSING_CASES); do \
	    $(MAKE) --no-print-directory crossing-report-$$case || true; \
	done
	$(call crossing_merge,$(CROSSING_DOCS),$(CROSSING_RUN)) || test $$? -eq 1

# Three bad inputs: clk_quarter renamed in a copy of the constraints, a copy
# of the database with twelve buffers ahead of the clock pin of the first
# capture SRAM, whose pairs with the clk_half lanes must then be reported
# over the target, and that session's table cut short before the merge.
crossing-report-fails:
	@mkdir -p $(REPORT_BROKEN)
	sed 's/clk_quarter/clk_fourth/g' constraints/pae_func.sdc > $(REPORT_BROKEN)/pae_func.sdc
	$(call expect_failure,MODE=func INPUT_DB=$(REPORT_DB) SDC=$(REPORT_BROKEN)/pae_func.sdc CORNER=SS, \
	    scripts/crossing_report.tcl,$(REPORT_BROKEN)/crossing_renamed)
	grep -q "^CROSSING ERROR: .* defines no clock clk_quarter" $(REPORT_BROKEN)/crossing_renamed.log
	$(call broken_copy,clocks,$(REPORT_BROKEN)/clocks)
	$(call expect_failure,MODE=func INPUT_DB=$(REPORT_BROKEN)/clocks.odb SDC=constraints/pae_func.sdc CORNER=SS, \
	    scripts/crossing_report.tcl,$(REPORT_BROKEN)/crossing_delayed)
	grep -Eq '^clk_core -> clk_half +u_capture\.g_bank\[0\]\.u_sram\.u_ram .* over$$' \
	    $(REPORT_BROKEN)/crossing_delayed.rpt
	grep -q "^CROSSING FAIL" $(REPORT_BROKEN)/crossing_delayed.rpt
	grep -v "^# end" $(REPORT_BROKEN)/crossing_delayed.tsv > $(REPORT_BROKEN)/crossing_cut.tsv
	if CROSSING_TABLES=$(REPORT_BROKEN)/crossing_cut.tsv CROSSING_RUN=broken \
	    CROSSING_LIST=$(REPORT_BROKEN)/crossings.tsv CROSSING_DOC=$(REPORT_BROKEN)/crossing_report.rst \
	    $(CROSSING_MERGE) > $(REPORT_BROKEN)/crossing_cut.log; then \
	    echo "crossing_report merged a table with no end line"; exit 1; \
	fi
	grep -q "^CROSSING ERROR: .* has no end line" $(REPORT_BROKEN)/crossing_cut.log
	@echo "crossing_report rejected all three broken inputs as expected"

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

CLOCK_CASES := $(foreach mode,func shift,$(addprefix $(mode)-,$(REPORT_CORNERS)))

clock-check:
	@status=0; for case in $(CLOCK_CASES); do \
	    $(MAKE) --no-print-directory clock-check-$$case || status=1; \
	done; exit $$status

clock-check-%:
	$(call run_report,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    INPUT_DB=$(REPORT_DB) SDC=constraints/pae_$(word 1,$(subst -, ,$*)).sdc \
	    SPEF=$(call report_spef,$(word 2,$(subst -, ,$*))),scripts/clock_report.tcl,$(REPORT_OUT)/clock_$(subst -,_,$*))

# A copy with twelve buffers ahead of one clk_ring leaf, which must break
# the skew limit of clk_ring
clock-check-fails:
	$(call broken_copy,clocks,$(REPORT_BROKEN)/clocks)
	$(call expect_failure,MODE=func CORNER=SS INPUT_DB=$(REPORT_BROKEN)/clocks.odb \
	    SDC=constraints/pae_func.sdc,scripts/clock_report.tcl,$(REPORT_BROKEN)/clock_delayed)
	grep -Eq '^clk_ring skew +[0-9.]+ +80\.0 +FAIL' $(REPORT_BROKEN)/clock_delayed.rpt
	grep -q "^CLOCK FAIL" $(REPORT_BROKEN)/clock_delayed.rpt
	@echo "clock_report rejected the delayed clk_ring leaf as expected"

# -----------------------------------------------------------------------------
# Clock arrivals by level
# -----------------------------------------------------------------------------

clock-levels:
	@status=0; for corner in $(REPORT_CORNERS); do \
	    $(MAKE) --no-print-directory clock-levels-$$corner || status=1; \
	done; exit $$status

# Delay of each element of the divided clocks' generation (specification
# section 4.2), per corner
clock-generation:
	@status=0; for corner in $(REPORT_CORNERS); do \
	    $(MAKE) --no-print-directory clock-generation-$$corner || status=1; \
	done; exit $$status

clock-generation-%:
	$(call run_report,MODE=func CORNER=$* INPUT_DB=$(REPORT_DB) SDC=constraints/pae_func.sdc \
	    SPEF=$(call report_spef,$*),scripts/clock_generation.tcl,$(REPORT_OUT)/clock_generation_$*)

# Slew at the clock gates' clock and enable pins, per mode at SS and FF
clock-gate-pins:
	@status=0; for mode in func shift; do for corner in $(REPORT_CORNERS); do \
	    $(MAKE) --no-print-directory clock-gate-pins-$$mode-$$corner || status=1; \
	done; done; exit $$status

clock-gate-pins-func-% clock-gate-pins-shift-%: MODE_OF = $(word 4,$(subst -, ,$@))
clock-gate-pins-func-% clock-gate-pins-shift-%:
	$(call run_report,MODE=$(MODE_OF) CORNER=$* INPUT_DB=$(REPORT_DB) SDC=constraints/pae_$(MODE_OF).sdc \
	    SPEF=$(call report_spef,$*),scripts/clock_gate_pins.tcl,$(REPORT_OUT)/clock_gate_pins_$(MODE_OF)_$*)

clock-levels-%:
	$(call run_report,MODE=func CORNER=$* INPUT_DB=$(REPORT_DB) SDC=constraints/pae_func.sdc \
	    SPEF=$(call report_spef,$*),scripts/clock_levels.tcl,$(REPORT_OUT)/clock_levels_$*)

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# Hold buffers of the final database by the stage that added them (mode and
# corner) and by the clocks of the worst func hold path at FF through the
# pins they feed
HOLD_STAGE_DBS := 4_1_cts 4_2_shift_hold 4_3_shift_hold_fast 4_cts

hold-buffers:
	@mkdir -p $(REPORT_OUT)
	for stage in $(HOLD_STAGE_DBS); do \
	    INPUT_DB=$(FLOW_DIR)/$$stage.odb OUTPUT=$(REPORT_OUT)/hold_names_$$stage.txt \
	        $(OPENROAD) -log $(REPORT_OUT)/hold_names_$$stage.log scripts/hold_names.tcl > /dev/null || exit 1; \
	done
	HOLD_STAGES="$(foreach stage,$(HOLD_STAGE_DBS),$(stage)=$(REPORT_OUT)/hold_names_$(stage).txt)" \
	    INPUT_DB=$(REPORT_DB) SDC=constraints/pae_func.sdc SPEF=$(call report_spef,FF) REPORT=$(REPORT_OUT)/hold_buffers.rpt \
	    $(OPENROAD) -log $(REPORT_OUT)/hold_buffers.log scripts/hold_buffers.tcl > /dev/null
	@cat $(REPORT_OUT)/hold_buffers.rpt

# -----------------------------------------------------------------------------
# Designed clock distribution (trial)
# -----------------------------------------------------------------------------

# The tree stage with the designed top level of the core clocks
# (flow/cts_designed.tcl), then the three hold stages of the flow, on the
# placed database, in a folder of its own. The flow does not use it. Its
# clock, crossing and level reports are on placement estimates.
TRIAL_DIR ?= build/trial

clock-trial: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(TRIAL_DIR)/reports
	INPUT_DB=$< OUTPUT_DB=$(TRIAL_DIR)/4_1_cts.odb REPORT_DIR=$(TRIAL_DIR)/reports FLOW_CORNERS=slow \
	    $(OPENROAD) -log $(TRIAL_DIR)/4_1_cts.log flow/cts_designed.tcl > /dev/null
	INPUT_DB=$(TRIAL_DIR)/4_1_cts.odb OUTPUT_DB=$(TRIAL_DIR)/4_2_shift_hold.odb REPORT_DIR=$(TRIAL_DIR)/reports \
	    FLOW_CORNERS=slow $(OPENROAD) -log $(TRIAL_DIR)/4_2_shift_hold.log flow/shift_hold.tcl > /dev/null
	INPUT_DB=$(TRIAL_DIR)/4_2_shift_hold.odb OUTPUT_DB=$(TRIAL_DIR)/4_3_shift_hold_fast.odb REPORT_DIR=$(TRIAL_DIR)/reports \
	    FLOW_CORNERS=fast $(OPENROAD) -log $(TRIAL_DIR)/4_3_shift_hold_fast.log flow/shift_hold.tcl > /dev/null
	INPUT_DB=$(TRIAL_DIR)/4_3_shift_hold_fast.odb OUTPUT_DB=$(TRIAL_DIR)/4_cts.odb REPORT_DIR=$(TRIAL_DIR)/reports \
	    FLOW_CORNERS=fast $(OPENROAD) -log $(TRIAL_DIR)/4_cts.log flow/hold.tcl > /dev/null
	$(MAKE) -k --no-print-directory clock-levels clock-check crossing-report REPORT_DB=$(TRIAL_DIR)/4_cts.odb \
	    REPORT_SPEF_DIR= REPORT_OUT=$(TRIAL_DIR)/reports CROSSING_RUN=trial

# -----------------------------------------------------------------------------
# Clock windows
# -----------------------------------------------------------------------------

# Every core-derived sink with its arrival and path, in func and shift at SS
clock-sinks:
	@for mode in func shift; do \
	    $(MAKE) --no-print-directory clock-sinks-$$mode || exit 1; \
	done

clock-sinks-%:
	$(call run_report,MODE=$* CORNER=SS INPUT_DB=$(REPORT_DB) SDC=constraints/pae_$*.sdc \
	    SPEF=$(call report_spef,SS),scripts/clock_sinks.tcl,$(REPORT_OUT)/clock_sinks_$*_SS)

# The lowest clk_core latest leaf that the shift and crossing windows allow,
# from the sink tables and the crossing report's func tables
clock-window: clock-sinks
	@for table in crossing_func_SS crossing_func_FF; do \
	    test -f $(REPORT_OUT)/$$table.tsv || { echo "clock-window: no $(REPORT_OUT)/$$table.tsv (make crossing-report)"; exit 1; }; \
	done
	python3 scripts/clock_window.py --func $(REPORT_OUT)/clock_sinks_func_SS.rpt \
	    --shift $(REPORT_OUT)/clock_sinks_shift_SS.rpt --pairs-ss $(REPORT_OUT)/crossing_func_SS.tsv \
	    --pairs-ff $(REPORT_OUT)/crossing_func_FF.tsv > $(REPORT_OUT)/clock_window.rpt
	@cat $(REPORT_OUT)/clock_window.rpt

# A sink table without clk_half and a crossing table whose header is gone
# must each stop the window script
clock-window-fails:
	@mkdir -p $(REPORT_BROKEN)
	grep -v "^clk_half" tests/cases/clock_window/sinks_func.tsv > $(REPORT_BROKEN)/sinks_no_half.tsv
	if python3 scripts/clock_window.py --func $(REPORT_BROKEN)/sinks_no_half.tsv \
	        --shift tests/cases/clock_window/sinks_shift.tsv --pairs-ss tests/cases/clock_window/pairs_SS.tsv \
	        --pairs-ff tests/cases/clock_window/pairs_FF.tsv > $(REPORT_BROKEN)/window_no_half.log; then \
	    echo "clock_window.py accepted a table without clk_half"; exit 1; fi
	grep -q "^CLOCK_WINDOW ERROR: .*no sink of clk_half" $(REPORT_BROKEN)/window_no_half.log
	grep -v "^kind" tests/cases/clock_window/pairs_SS.tsv > $(REPORT_BROKEN)/pairs_no_header.tsv
	if python3 scripts/clock_window.py --func tests/cases/clock_window/sinks_func.tsv \
	        --shift tests/cases/clock_window/sinks_shift.tsv --pairs-ss $(REPORT_BROKEN)/pairs_no_header.tsv \
	        --pairs-ff tests/cases/clock_window/pairs_FF.tsv > $(REPORT_BROKEN)/window_no_header.log; then \
	    echo "clock_window.py accepted a crossing table without header"; exit 1; fi
	grep -q "^CLOCK_WINDOW ERROR: .*no crossing table header" $(REPORT_BROKEN)/window_no_header.log
	python3 scripts/clock_window.py --func tests/cases/clock_window/sinks_func.tsv \
	    --shift tests/cases/clock_window/sinks_shift.tsv --pairs-ss tests/cases/clock_window/pairs_SS.tsv \
	    --pairs-ff tests/cases/clock_window/pairs_FF.tsv > $(REPORT_BROKEN)/window_case.log
	grep -q "^CLOCK_WINDOW 362.0" $(REPORT_BROKEN)/window_case.log
	@echo "clock_window.py stopped on both broken tables and gave the case's 362.0 ps"

# -----------------------------------------------------------------------------
# Tree designs under trial
# -----------------------------------------------------------------------------

# The flow's tree stage with the trial switches of flow/cts.tcl
# (CLOCK_GATE_COPIES, CLOCK_BRANCH_LEVEL, CLOCK_GENERATION_ROW), then the
# hold stages, on the placed database in a folder of its own. The scripts
# are copied first, since OpenROAD reads a script as it runs. Its reports
# are on placement estimates and judge the tree stage's database.
TREE_TRIAL_DIR ?= build/tree-trial
export CLOCK_GATE_COPIES CLOCK_BRANCH_LEVEL CLOCK_GENERATION_ROW

tree-trial: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(TREE_TRIAL_DIR)/reports && rm -rf $(TREE_TRIAL_DIR)/src && mkdir -p $(TREE_TRIAL_DIR)/src
	cp -r flow scripts $(TREE_TRIAL_DIR)/src/
	INPUT_DB=$< OUTPUT_DB=$(TREE_TRIAL_DIR)/4_1_cts.odb REPORT_DIR=$(TREE_TRIAL_DIR)/reports FLOW_CORNERS=slow \
	    $(OPENROAD) -log $(TREE_TRIAL_DIR)/4_1_cts.log $(TREE_TRIAL_DIR)/src/flow/cts.tcl > /dev/null
	INPUT_DB=$(TREE_TRIAL_DIR)/4_1_cts.odb OUTPUT_DB=$(TREE_TRIAL_DIR)/4_2_shift_hold.odb REPORT_DIR=$(TREE_TRIAL_DIR)/reports \
	    FLOW_CORNERS=slow $(OPENROAD) -log $(TREE_TRIAL_DIR)/4_2_shift_hold.log $(TREE_TRIAL_DIR)/src/flow/shift_hold.tcl > /dev/null
	INPUT_DB=$(TREE_TRIAL_DIR)/4_2_shift_hold.odb OUTPUT_DB=$(TREE_TRIAL_DIR)/4_3_shift_hold_fast.odb REPORT_DIR=$(TREE_TRIAL_DIR)/reports \
	    FLOW_CORNERS=fast $(OPENROAD) -log $(TREE_TRIAL_DIR)/4_3_shift_hold_fast.log $(TREE_TRIAL_DIR)/src/flow/shift_hold.tcl > /dev/null
	INPUT_DB=$(TREE_TRIAL_DIR)/4_3_shift_hold_fast.odb OUTPUT_DB=$(TREE_TRIAL_DIR)/4_cts.odb REPORT_DIR=$(TREE_TRIAL_DIR)/reports \
	    FLOW_CORNERS=fast $(OPENROAD) -log $(TREE_TRIAL_DIR)/4_cts.log $(TREE_TRIAL_DIR)/src/flow/hold.tcl > /dev/null
	-$(MAKE) -k --no-print-directory clock-levels clock-check crossing-report REPORT_DB=$(TREE_TRIAL_DIR)/4_1_cts.odb \
	    REPORT_SPEF_DIR= REPORT_OUT=$(TREE_TRIAL_DIR)/reports CROSSING_RUN=trial
	$(MAKE) --no-print-directory clock-window REPORT_DB=$(TREE_TRIAL_DIR)/4_1_cts.odb \
	    REPORT_SPEF_DIR= REPORT_OUT=$(TREE_TRIAL_DIR)/reports
	$(MAKE) --no-print-directory hold-buffers FLOW_DIR=$(TREE_TRIAL_DIR) REPORT_DB=$(TREE_TRIAL_DIR)/4_cts.odb \
	    REPORT_SPEF_DIR= REPORT_OUT=$(TREE_TRIAL_DIR)/hold

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

slvt-share:
	$(call run_report,INPUT_DB=$(REPORT_DB),scripts/slvt_share.tcl,$(REPORT_OUT)/slvt)

# A copy with logic cells swapped to SLVT up to a 30% share
slvt-share-fails:
	$(call broken_copy,slvt,$(REPORT_BROKEN)/slvt)
	$(call expect_failure,INPUT_DB=$(REPORT_BROKEN)/slvt.odb,scripts/slvt_share.tcl,$(REPORT_BROKEN)/slvt)
	grep -q "^SLVT FAIL" $(REPORT_BROKEN)/slvt.rpt
	@echo "slvt_share rejected the 30% SLVT copy as expected"
