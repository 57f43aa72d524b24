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

.PHONY: crossing-report crossing-report-fails clock-check clock-check-fails \
        slvt-share slvt-share-fails

# -----------------------------------------------------------------------------
# Crossing report
# -----------------------------------------------------------------------------

# Every corner runs even when an earlier one fails.
crossing-report:
	@status=0; for corner in $(REPORT_CORNERS); do \
	    $(MAKE) --no-print-directory crossing-report-$$corner || status=1; \
	done; exit $$status

crossing-report-%:
	$(call run_report,INPUT_DB=$(REPORT_DB) SDC=constraints/pae_func.sdc CORNER=$* \
	    SPEF=$(call report_spef,$*),scripts/crossing_report.tcl,$(REPORT_OUT)/crossing_func_$*)

# Two bad inputs: clk_quarter renamed in a copy of the constraints, and a
# copy of the database with twelve buffers ahead of the clock pin of the
# first capture SRAM, whose pairs with the clk_half lanes must then be
# reported over the target.
crossing-report-fails:
	@mkdir -p $(REPORT_BROKEN)
	sed 's/clk_quarter/clk_fourth/g' constraints/pae_func.sdc > $(REPORT_BROKEN)/pae_func.sdc
	$(call expect_failure,INPUT_DB=$(REPORT_DB) SDC=$(REPORT_BROKEN)/pae_func.sdc CORNER=SS, \
	    scripts/crossing_report.tcl,$(REPORT_BROKEN)/crossing_renamed)
	grep -q "^CROSSING ERROR: .* defines no clock clk_quarter" $(REPORT_BROKEN)/crossing_renamed.log
	$(call broken_copy,clocks,$(REPORT_BROKEN)/clocks)
	$(call expect_failure,INPUT_DB=$(REPORT_BROKEN)/clocks.odb SDC=constraints/pae_func.sdc CORNER=SS, \
	    scripts/crossing_report.tcl,$(REPORT_BROKEN)/crossing_delayed)
	grep -Eq '^clk_core -> clk_half +u_capture\.g_bank\[0\]\.u_sram\.u_ram/clk .* over$$' \
	    $(REPORT_BROKEN)/crossing_delayed.rpt
	grep -q "^CROSSING FAIL" $(REPORT_BROKEN)/crossing_delayed.rpt
	@echo "crossing_report rejected both broken inputs as expected"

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
