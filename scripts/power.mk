# Power at the workload: tables by group, unit, domain, clock-tree part and register bank

POWER_BUILD = build/power
POWER_LEVEL ?= hopt_chip
POWER_SIGNOFF = build/signoff/$(POWER_LEVEL)
POWER_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: power-tables

# The database, its extraction at the typical corner and the workload's activity are those of the level's
# sign-off run, whose copy of the final database names the clock-tree cells as its extraction does
power-tables:
	@mkdir -p $(POWER_BUILD)/tables
	POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_OUT=$(POWER_BUILD)/tables \
	    POWER_LIB_FILES="$(POWER_LIB_FILES)" \
	    openroad -no_init -exit -threads 1 scripts/power_tables.tcl > $(POWER_BUILD)/tables.log 2>&1
	grep -q "POWER TABLES WRITTEN" $(POWER_BUILD)/tables.log

# The clk tree with smaller buffers and without dummy loads: sizes and power at the typical corner, then slack,
# clock arrival and slew with those sizes at the slow and fast corners, each corner in a session of its own
POWER_SLEW_NS ?= 0.10
POWER_CORNER_LIBS = $(subst $(IO_DIR)/lib/sg13g2_io_,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_,$($(1)_LIB_FILES))
POWER_WHATIF = POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_SWAPS=$(POWER_BUILD)/whatif/swaps.txt \
    openroad -no_init -exit -threads 1 scripts/power_whatif.tcl

.PHONY: power-whatif

power-whatif:
	@mkdir -p $(POWER_BUILD)/whatif
	POWER_CORNER=typ POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_SLEW_NS=$(POWER_SLEW_NS) \
	    POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	    POWER_OUT=$(POWER_BUILD)/whatif/typ.txt $(POWER_WHATIF) > $(POWER_BUILD)/whatif/typ.log 2>&1
	POWER_CORNER=slow POWER_LIB_FILES="$(call POWER_CORNER_LIBS,SLOW)" POWER_SLACK=$(POWER_BUILD)/whatif/slack.tsv \
	    POWER_SPEF=$(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    POWER_OUT=$(POWER_BUILD)/whatif/slow.txt $(POWER_WHATIF) > $(POWER_BUILD)/whatif/slow.log 2>&1 & slow=$$!; \
	POWER_CORNER=fast POWER_LIB_FILES="$(call POWER_CORNER_LIBS,FAST)" \
	    POWER_SPEF=$(POWER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    POWER_OUT=$(POWER_BUILD)/whatif/fast.txt $(POWER_WHATIF) > $(POWER_BUILD)/whatif/fast.log 2>&1; fast=$$?; \
	wait $$slow && test $$fast -eq 0
	grep -q "WHAT-IF FINISHED" $(POWER_BUILD)/whatif/typ.log
	grep -q "WHAT-IF FINISHED" $(POWER_BUILD)/whatif/slow.log
	grep -q "WHAT-IF FINISHED" $(POWER_BUILD)/whatif/fast.log

# The clk tree built again on release 1.0's placement with smaller buffers and no dummy loads: the flow's own
# tree stage with the sink buffer at buf_4, no buf_16 below the root and no dummy loads, then the power of each
# tree at the typical corner with placement parasitics
POWER_CTS = $(POWER_BUILD)/cts
POWER_CTS_ARGS = $(subst -buf_list {$(CTS_BUFFERS)},-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load,$(CTS_ARGS))
POWER_CTS_RUN = POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
    openroad -no_init -exit -threads 1 scripts/power_cts.tcl

.PHONY: power-cts

power-cts: cts
	$(MAKE) cts BACKEND=$(POWER_CTS) CTS_ARGS='$(POWER_CTS_ARGS)' BACKEND_CPUS=$(BACKEND_CPUS) BACKEND_CORES=$(BACKEND_CORES)
	POWER_ODB=$(BACKEND)/4_cts.odb $(POWER_CTS_RUN) > $(POWER_BUILD)/cts_flow.log 2>&1 & flow=$$!; \
	POWER_ODB=$(POWER_CTS)/4_cts.odb $(POWER_CTS_RUN) > $(POWER_BUILD)/cts_trial.log 2>&1; trial=$$?; \
	wait $$flow && test $$trial -eq 0
	grep -q "CTS POWER FINISHED" $(POWER_BUILD)/cts_flow.log
	grep -q "CTS POWER FINISHED" $(POWER_BUILD)/cts_trial.log

# The record's tables, from the runs above and the register banks' load duty (scripts/power_banks.mk). Sign-off
# of the level (make signoff) must have run first: its database, extraction, activity and report are read.
# Release 1.1's tables are runs/power_1_1_tables.rst, written at c9d69d5; a later release's record takes the
# tables under its own name
POWER_TABLES ?= $(POWER_BUILD)/power_tables.rst
POWER_RELEASE ?= this layout

.PHONY: power-report power-report-fails

power-report: power-tables power-whatif power-cts power-banks
	$(CHECK_PYTHON) scripts/power_report.py --tables $(POWER_BUILD)/tables --banks $(POWER_BANKS)/banks.tsv \
	    --signoff $(POWER_SIGNOFF)/report.json --slack $(POWER_BUILD)/whatif/slack.tsv --whatif $(POWER_BUILD)/whatif \
	    --cts $(POWER_BUILD)/cts --cts-flow-log $(BACKEND)/logs/4_cts.log --cts-trial-log $(POWER_CTS)/logs/4_cts.log \
	    --release "$(POWER_RELEASE)" --out $(POWER_TABLES)

include scripts/power_banks.mk

# The tables must not stand beside a sign-off figure that they miss by more than 2%: here 220 mW
power-report-fails: power-tables
	! $(CHECK_PYTHON) scripts/power_report.py --tables $(POWER_BUILD)/tables --banks $(POWER_BANKS)/banks.tsv \
	    --signoff tests/cases/power_report_signoff.json --slack $(POWER_BUILD)/whatif/slack.tsv \
	    --whatif $(POWER_BUILD)/whatif --cts $(POWER_BUILD)/cts --cts-flow-log $(BACKEND)/logs/4_cts.log \
	    --cts-trial-log $(POWER_CTS)/logs/4_cts.log --out $(POWER_BUILD)/bad_tables.rst > $(POWER_BUILD)/report_fails.log 2>&1
	grep "power report: FAIL: total 199.59 mW is -9.3% off sign-off's 220.00 mW" $(POWER_BUILD)/report_fails.log
