# ============================================================================
# checks.mk
# Project checks, sign-off and continuous integration
# ============================================================================

# The planted faults of the sign-off alter the placed database and the RTL,
# so the checks default to the placed database and the synthesised netlist.
# The sign-off targets point them at the final database and netlist.
CHECK_ODB           ?= $(BUILD)/place/$(DESIGN).odb
CHECK_NETLIST       ?= $(BUILD)/synth/$(DESIGN).v
CHECK_NETLIST_LABEL ?= netlist
CHECK_SYNTH         ?= $(BUILD)/synth/$(DESIGN).v
CHECK_CHAINS        ?= $(BUILD)/place/reports/scan_chains.rpt
CHECK_FLOORPLAN     ?= $(BUILD)/floorplan/$(DESIGN).odb
CHECK_DIR           ?= build/checks
CHECK_SUFFIX        ?=
CHECK_PERIOD_PS     ?=
CHECK_TIMEOUT       := timeout 3600
CHECK_OPENROAD      := timeout 1800 openroad -threads 1 -no_init -no_splash -exit

.PHONY: check-floorplan check-scan check-clocked check-reset-x check-reset-x-rtl check-reset-x-netlist \
        check-slvt signoff signoff-checks signoff-base signoff-eco signoff-summary ci

# A check passes only on a clean exit that printed its PASS line. A crash or
# time-out gets a FAIL line of its own in the log.
# $(1) log name, $(2) name in the verdict line, $(3) command
define run_check
@mkdir -p $(CHECK_DIR)
@$(CHECK_TIMEOUT) $(3) > $(CHECK_DIR)/$(1).log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q '^CHECK $(2) PASS' $(CHECK_DIR)/$(1).log; then \
        grep -q '^CHECK $(2) FAIL' $(CHECK_DIR)/$(1).log || \
            echo "CHECK $(2) FAIL: stopped with status $$status before its verdict" >> $(CHECK_DIR)/$(1).log; \
        status=1; \
    fi; \
    cat $(CHECK_DIR)/$(1).log; \
    exit $$status
endef

check-floorplan:
	$(call run_check,floorplan$(CHECK_SUFFIX),floorplan,env CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-slvt:
	$(call run_check,slvt$(CHECK_SUFFIX),slvt,env CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-scan:
	$(call run_check,scan$(CHECK_SUFFIX),scan,env CHECK_DIR=$(CHECK_DIR) scripts/scan_shift.sh $(CHECK_ODB) $(CHECK_CHAINS))

# Every register and macro clock pin has a clock in both sign-off modes.
# CHECK_PERIOD_PS, if set, is the clock period that the constraints read.
check-clocked:
	$(call run_check,clocked$(CHECK_SUFFIX),clocked,scripts/clocked_registers.sh $(CHECK_ODB) $(CHECK_PERIOD_PS))

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(call run_check,reset-x-rtl,reset-x,env CHECK_DIR=$(CHECK_DIR) scripts/reset_x.sh)

check-reset-x-netlist:
	$(call run_check,reset-x-$(CHECK_NETLIST_LABEL),reset-x,env CHECK_DIR=$(CHECK_DIR) scripts/reset_x.sh $(CHECK_NETLIST) $(CHECK_NETLIST_LABEL))

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_DIR     ?= build/signoff
SIGNOFF_RUN     ?= signoff run signoff/ape.toml --out $(SIGNOFF_DIR)/ape
SIGNOFF_ECO_RUN ?= signoff run signoff/ape_eco.toml --out $(SIGNOFF_DIR)/ape-eco
SIGNOFF_ROUND1  ?= signoff run signoff/ape_eco.toml -D round=round1 --out $(SIGNOFF_DIR)/ape-eco-round1
SIGNOFF_ROWS    := 15
ECO_CHECK_ODB   := build/$(DESIGN)_eco/final/$(DESIGN).odb

signoff-base: CHECK_ODB     = $(BUILD)/final/$(DESIGN).odb
signoff-base: CHECK_NETLIST = $(BUILD)/final/$(DESIGN).v

# One row of the summary: $(1) row and log name, $(2) target and variables
define summary_row
-@if $(MAKE) --no-print-directory $(2) CHECK_DIR=$(SIGNOFF_DIR)/checks; then verdict=PASS; else verdict=FAIL; fi; \
    printf '%-16s %-8s %s\n' $(1) $$verdict $(SIGNOFF_DIR)/checks/$(1).log >> $(SIGNOFF_DIR)/rows.txt
endef

# A sign-off row passes only on the run's own PASS line, so a PARTIAL or OPEN
# verdict, an empty log or a skipped run fails it. $(1) row name, $(2) command
define signoff_row
@echo "$(2) > $(SIGNOFF_DIR)/$(1).log"
-@$(2) > $(SIGNOFF_DIR)/$(1).log 2>&1
@verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
    printf '%-16s %-8s %s\n' $(1) "$${verdict:-NONE}" $(SIGNOFF_DIR)/$(1).log >> $(SIGNOFF_DIR)/rows.txt
endef

# The base is built and signed off ahead of the revision, whose rounds start
# from the base's final database. A failed revision build still leaves its
# rows, which then fail.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt $(SIGNOFF_DIR)/rows.txt
	$(MAKE) final views-base
	$(MAKE) signoff-base
	-$(MAKE) eco views-eco
	$(MAKE) signoff-eco
	$(MAKE) signoff-summary

signoff-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt $(SIGNOFF_DIR)/rows.txt
	$(MAKE) signoff-base
	$(MAKE) signoff-eco
	$(MAKE) signoff-summary

# Every row runs even after a failure.
signoff-base:
	$(call signoff_row,signoff,$(SIGNOFF_RUN))
	$(call summary_row,scan,check-scan CHECK_ODB=$(CHECK_ODB))
	$(call summary_row,reset-x-rtl,check-reset-x-rtl)
	$(call summary_row,reset-x-synth,check-reset-x-netlist CHECK_NETLIST=$(CHECK_SYNTH) CHECK_NETLIST_LABEL=synth)
	$(call summary_row,reset-x-final,check-reset-x-netlist CHECK_NETLIST=$(CHECK_NETLIST) CHECK_NETLIST_LABEL=final)
	$(call summary_row,slvt,check-slvt CHECK_ODB=$(CHECK_ODB))
	$(call summary_row,clocked,check-clocked CHECK_ODB=$(CHECK_ODB))
	$(call summary_row,floorplan,check-floorplan CHECK_ODB=$(CHECK_ODB))

# The last round is the revision's final layout; each earlier round is
# signed off on its own after it, against the figures that the final run
# may have just recorded.
signoff-eco:
	$(call signoff_row,signoff-eco,$(SIGNOFF_ECO_RUN))
	$(call signoff_row,signoff-round1,$(SIGNOFF_ROUND1))
	$(call summary_row,scan-eco,check-scan CHECK_ODB=$(ECO_CHECK_ODB) CHECK_SUFFIX=-eco)
	$(call summary_row,reset-x-eco,check-reset-x-netlist CHECK_NETLIST=build/$(DESIGN)_eco/final/$(DESIGN).v CHECK_NETLIST_LABEL=eco)
	$(call summary_row,slvt-eco,check-slvt CHECK_ODB=$(ECO_CHECK_ODB) CHECK_SLVT_TARGET=35 CHECK_SUFFIX=-eco)
	$(call summary_row,clocked-eco,check-clocked CHECK_ODB=$(ECO_CHECK_ODB) CHECK_PERIOD_PS=909.0 CHECK_SUFFIX=-eco)
	$(call summary_row,floorplan-eco,check-floorplan CHECK_ODB=$(ECO_CHECK_ODB) CHECK_SUFFIX=-eco)

signoff-summary:
	@failed=$$(awk '$$2 != "PASS" { printf " %s", $$1 }' $(SIGNOFF_DIR)/rows.txt); \
	    rows=$$(wc -l < $(SIGNOFF_DIR)/rows.txt); \
	    expected=$(SIGNOFF_ROWS); \
	    { \
	        printf '%-16s %-8s %s\n' check verdict log; \
	        cat $(SIGNOFF_DIR)/rows.txt; \
	        if [ $$rows -ne $$expected ]; then \
	            echo "SUMMARY FAIL: $$rows of $$expected rows written"; \
	        elif [ -n "$$failed" ]; then \
	            echo "SUMMARY FAIL:$$failed"; \
	        else \
	            echo "SUMMARY PASS"; \
	        fi; \
	    } > $(SIGNOFF_DIR)/summary.txt; \
	    rm $(SIGNOFF_DIR)/rows.txt; \
	    echo; \
	    cat $(SIGNOFF_DIR)/summary.txt; \
	    tail -n 1 $(SIGNOFF_DIR)/summary.txt | grep -qx 'SUMMARY PASS'

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	signoff run signoff/ape.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	signoff run signoff/ape.toml --early build/ape/place/ape.odb --out build/signoff/early
	$(MAKE) check-floorplan CHECK_ODB=build/ape/place/ape.odb
