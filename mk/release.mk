# =============================================================================
# release.mk -- release steps on the signed-off build
# =============================================================================

RUN              ?=
RELEASE_OUT      ?= build/release
RELEASE_SIGNOFF  ?= build/signoff-release
RELEASE_JOBS     ?= 6
RELEASE_THREADS  ?= 3
RELEASE_RECORD   := build/signoff/pae/report.json build/own_checks.txt
RELEASE_BUILD    := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/6_final.def \
                    $(foreach corner,SS TT FF,build/signoff/pae/parasitics/$(corner).spef)
RELEASE_SUMMARY  := tclsh scripts/release_summary.tcl
RELEASE_BROKEN   := build/release-broken
RELEASE_CASES    := tests/cases/release

# The steps in the order they run. The sign-off run goes into a folder of
# its own, since every run empties its folder and the hand-off reads the
# parasitics of the make signoff run.
RELEASE_STEPS    := release-signoff handoff handoff-check-lef handoff-check-liberty \
                    crossing-doc phase-doc layout-png-routed clock-levels hold-buffers

# Sub-makes are called through this name and not through MAKE, so that
# make -n release only prints the recipe. A line that names MAKE runs even
# under -n, and this one would start the sign-off run.
RELEASE_MAKE     := $(MAKE) --no-print-directory

.PHONY: release release-summary release-summary-fails

# -----------------------------------------------------------------------------
# Release steps
# -----------------------------------------------------------------------------

# The picture's rule has the routed database as a prerequisite, and that
# database the stamps of the flow, so a plain make layout-png-routed after
# an edit to a stage script would route the block again. The release step
# holds the database as it is (-o) and takes the script as changed (-W),
# so the picture is drawn again even when the committed one is newer.

release:
	@test -n "$(RUN)" || { echo "release needs the run's name, e.g. RUN=r20"; exit 1; }
	@for file in $(RELEASE_BUILD); do \
	    test -f $$file || { echo "release: no $$file; run make final and make signoff first (this target builds nothing)"; exit 1; }; \
	done
	@for file in $(RELEASE_RECORD); do \
	    test -f $$file || { echo "release: no $$file, the record of make signoff; run make signoff first"; exit 1; }; \
	    test ! $(FLOW_DIR)/final.odb -nt $$file || \
	        { echo "release: $(FLOW_DIR)/final.odb is newer than $$file; run make signoff on it first"; exit 1; }; \
	done
	rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	git describe --always --dirty > $(RELEASE_OUT)/commit.txt 2> /dev/null || echo "not recorded" > $(RELEASE_OUT)/commit.txt
	@step() { \
	    local name=$$1 status=0 start=$$(date +%s); shift; \
	    echo "release: $$name started $$(date -u +%T)"; \
	    "$$@" > $(RELEASE_OUT)/$$name.log 2>&1 || status=$$?; \
	    printf '%s\t%s\t%s\t%s\n' $$name $$status $$(( $$(date +%s) - start )) "$$*" >> $(RELEASE_OUT)/steps.tsv; \
	    echo "release: $$name ended $$(date -u +%T), exit $$status"; \
	}; \
	step release-signoff signoff run signoff/pae.toml --release -j $(RELEASE_JOBS) --out $(RELEASE_SIGNOFF) & \
	signoff_pid=$$!; \
	step handoff $(RELEASE_MAKE) handoff THREADS=$(RELEASE_THREADS); \
	step handoff-check-lef $(RELEASE_MAKE) handoff-check-lef; \
	step handoff-check-liberty $(RELEASE_MAKE) handoff-check-liberty; \
	step crossing-doc $(RELEASE_MAKE) crossing-doc CROSSING_RUN=$(RUN); \
	step phase-doc $(RELEASE_MAKE) phase-doc NETLIST=$(FLOW_DIR)/final.v PHASE_RUN=$(RUN); \
	step layout-png-routed $(RELEASE_MAKE) layout-png-routed -o $(FLOW_DIR)/6_final.odb -W scripts/layout_png.py; \
	step clock-levels $(RELEASE_MAKE) clock-levels; \
	step hold-buffers $(RELEASE_MAKE) hold-buffers; \
	wait $$signoff_pid
	$(RELEASE_SUMMARY_RUN)

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

RELEASE_SUMMARY_RUN = RELEASE_DIR=$(RELEASE_OUT) RELEASE_RUN="$(RUN)" RELEASE_STEPS="$(RELEASE_STEPS)" \
    RELEASE_TABLE=$(RELEASE_OUT)/steps.txt $(RELEASE_SUMMARY)

# The summary alone, on the logs of the last release run
release-summary:
	$(RELEASE_SUMMARY_RUN)

# The step logs in tests/cases/release, in which every step passes, must
# give a passing summary. A copy with a failed LEF check, a crossing report and a phase
# result that fail with exit 0, a picture step without its result line and
# no hold buffer step must fail, with each of those rows marked.
release-summary-fails:
	rm -rf $(RELEASE_BROKEN)
	@mkdir -p $(RELEASE_BROKEN)
	RELEASE_DIR=$(RELEASE_CASES) RELEASE_RUN=case RELEASE_STEPS="$(RELEASE_STEPS)" \
	    RELEASE_TABLE=$(RELEASE_BROKEN)/steps_pass.txt $(RELEASE_SUMMARY) > $(RELEASE_BROKEN)/summary_pass.log
	test $$(grep -c "  pass  " $(RELEASE_BROKEN)/steps_pass.txt) -eq $(words $(RELEASE_STEPS))
	cp $(RELEASE_CASES)/* $(RELEASE_BROKEN)/
	sed -i 's/^LEF PASS$$/LEF FAIL 1 checks: pin names/' $(RELEASE_BROKEN)/handoff-check-lef.log
	sed -i 's/^CROSSING PASS$$/CROSSING FAIL/' $(RELEASE_BROKEN)/crossing-doc.log
	sed -i 's/^PHASE PASS .*/PHASE PASS on the RTL, every run in the same phase (netlist not simulated)/' \
	    $(RELEASE_BROKEN)/phase-doc.log
	sed -i '/^layout_png: wrote/d' $(RELEASE_BROKEN)/layout-png-routed.log
	awk -F '\t' -v OFS='\t' '$$1 == "handoff-check-lef" { $$2 = 1 } $$1 != "hold-buffers"' \
	    $(RELEASE_CASES)/steps.tsv > $(RELEASE_BROKEN)/steps.tsv
	if RELEASE_DIR=$(RELEASE_BROKEN) RELEASE_RUN=broken RELEASE_STEPS="$(RELEASE_STEPS)" \
	    RELEASE_TABLE=$(RELEASE_BROKEN)/steps.txt $(RELEASE_SUMMARY) > $(RELEASE_BROKEN)/summary.log; then \
	    echo "release_summary passed a release with failed steps"; exit 1; \
	fi
	for step in handoff-check-lef crossing-doc phase-doc layout-png-routed hold-buffers; do \
	    grep -Eq "^$$step +.*  fail  " $(RELEASE_BROKEN)/steps.txt || { echo "release_summary did not fail $$step"; exit 1; }; \
	done
	test $$(grep -c "  pass  " $(RELEASE_BROKEN)/steps.txt) -eq $$(( $(words $(RELEASE_STEPS)) - 5 ))
	grep -q "^RELEASE FAIL 5 of $(words $(RELEASE_STEPS)) steps" $(RELEASE_BROKEN)/summary.log
	@echo "release_summary rejected the broken release as expected"
