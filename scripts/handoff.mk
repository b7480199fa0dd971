# Hand-off: pinout, scan chain order, BIST on the final netlist, and the views that chip integration takes

HANDOFF_BUILD ?= build/handoff
VIEWS ?= build/views
FINAL_DATABASE ?= build/backend/6_final.odb
FINAL_GDS ?= build/backend/6_final.gds
HANDOFF_CPUS ?= 0-7
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -exit -threads 1

# Typical corner, which the flow does not use
TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: handoff-checks pinout pinout-fails bist-netlist bist-netlist-fails scan-order scan-fails views

# Every hand-off check on the final database, each with its failing case, and the views
handoff-checks: pinout pinout-fails scan-order scan-fails bist-netlist bist-netlist-fails views

# Pinout
# The typical corner's Liberty gives the input pads' capacitance, the board constraints the output loads.
PINOUT_ENV = LIB_FILES="$(TYPICAL_LIB_FILES)" BOARD_SDC=constraints/hopt_chip_board.sdc PINOUT=scripts/pinout.txt

pinout:
	$(PINOUT_ENV) DATABASE=$(FINAL_DATABASE) PINOUT_RST=doc/pinout.rst $(HANDOFF_OPENROAD) scripts/pinout.tcl

# The check must reject a copy of the final database with spi_miso removed, rx_j0 moved to the east edge and
# rx_data[1] and rx_data[2] exchanged
pinout-fails:
	@mkdir -p $(HANDOFF_BUILD)/cases
	DATABASE=$(FINAL_DATABASE) BAD_DATABASE=$(HANDOFF_BUILD)/cases/bad_pinout.odb \
	    $(HANDOFF_OPENROAD) tests/cases/bad_pinout.tcl > $(HANDOFF_BUILD)/cases/bad_pinout_build.log 2>&1
	! $(PINOUT_ENV) DATABASE=$(HANDOFF_BUILD)/cases/bad_pinout.odb $(HANDOFF_OPENROAD) scripts/pinout.tcl \
	    > $(HANDOFF_BUILD)/cases/bad_pinout.log 2>&1
	grep "^Pinout: u_pad_spi_miso (spi_miso) is missing" $(HANDOFF_BUILD)/cases/bad_pinout.log
	grep "^Pinout: u_pad_rx_j0 (rx_j0) is on the east edge, not the west edge" $(HANDOFF_BUILD)/cases/bad_pinout.log
	grep "^Pinout: west edge out of order at pad 37: u_pad_rx_data_1 where u_pad_rx_data_2 belongs" \
	    $(HANDOFF_BUILD)/cases/bad_pinout.log
	grep "^Pinout: FAIL" $(HANDOFF_BUILD)/cases/bad_pinout.log

# Memory BIST on the final netlist, written from the final database
BIST_NETLIST = $(HANDOFF_BUILD)/hopt_chip.v

$(BIST_NETLIST): $(FINAL_DATABASE)
	@mkdir -p $(HANDOFF_BUILD)
	DATABASE=$(FINAL_DATABASE) NETLIST=$@ $(HANDOFF_OPENROAD) tests/cases/write_netlist.tcl \
	    > $(HANDOFF_BUILD)/netlist.log 2>&1

bist-netlist: $(BIST_NETLIST)
	NETLIST=$(BIST_NETLIST) RUN_FOLDER=$(HANDOFF_BUILD)/bist taskset -c $(HANDOFF_CPUS) scripts/bist_netlist.sh

# The BIST must report trace_rx1 failed when bit 13 of its 100th BIST read is held at 1
bist-netlist-fails: $(BIST_NETLIST)
	@mkdir -p $(HANDOFF_BUILD)/cases
	! NETLIST=$(BIST_NETLIST) RUN_FOLDER=$(HANDOFF_BUILD)/cases/bist PLUSARGS=+fault_read=100 \
	    taskset -c $(HANDOFF_CPUS) scripts/bist_netlist.sh > $(HANDOFF_BUILD)/cases/bist_fault.log 2>&1
	grep "^BIST netlist: FAIL (BIST_FAIL 1, BIST_RESULT 010, failed: 4 trace_rx1)" $(HANDOFF_BUILD)/cases/bist_fault.log
	grep "^memory  4 trace_rx1 .* FAILED" $(HANDOFF_BUILD)/cases/bist_fault.log

# Scan chains as stitched in the final database, in order, with each flop's clock pad; make check-scan shifts them
SCAN_ORDER = $(HANDOFF_BUILD)/scan_chains.tsv

scan-order:
	@mkdir -p $(HANDOFF_BUILD)
	DATABASE=$(FINAL_DATABASE) SCAN_ORDER=$(SCAN_ORDER) $(HANDOFF_OPENROAD) scripts/scan_order.tcl

# Both the chain order and the shift must name chain 5 in a copy of the final database whose first flop on that
# chain takes its scan enable from a tie-low cell
scan-fails:
	@mkdir -p $(HANDOFF_BUILD)/cases
	DATABASE=$(FINAL_DATABASE) BAD_DATABASE=$(HANDOFF_BUILD)/cases/broken_scan.odb \
	    $(HANDOFF_OPENROAD) tests/cases/broken_scan_chain.tcl > $(HANDOFF_BUILD)/cases/broken_scan_build.log 2>&1
	! DATABASE=$(HANDOFF_BUILD)/cases/broken_scan.odb SCAN_ORDER=$(HANDOFF_BUILD)/cases/broken_scan_chains.tsv \
	    $(HANDOFF_OPENROAD) scripts/scan_order.tcl > $(HANDOFF_BUILD)/cases/broken_scan_order.log 2>&1
	grep "^Scan order: chain 5 flop 1 (.*) takes its scan enable from sg13g2_tielo scan_break_tie" \
	    $(HANDOFF_BUILD)/cases/broken_scan_order.log
	DATABASE=$(HANDOFF_BUILD)/cases/broken_scan.odb NETLIST=$(HANDOFF_BUILD)/cases/broken_scan.v \
	    $(HANDOFF_OPENROAD) tests/cases/write_netlist.tcl > $(HANDOFF_BUILD)/cases/broken_scan_netlist.log 2>&1
	! NETLIST=$(HANDOFF_BUILD)/cases/broken_scan.v RUN_FOLDER=$(HANDOFF_BUILD)/cases/scan_shift \
	    taskset -c $(HANDOFF_CPUS) scripts/scan_shift.sh > $(HANDOFF_BUILD)/cases/broken_scan_shift.log 2>&1
	grep "^Scan shift: FAIL (1 of 16 chains wrong" $(HANDOFF_BUILD)/cases/broken_scan_shift.log
	grep "^chain  5: .* wrong from edge" $(HANDOFF_BUILD)/cases/broken_scan_shift.log

# Views
# GDS is the streamed layout with seal ring and fill. SPEF comes from flow/extract.tcl, one copy for each corner
# with the capacitance scaled as sign-off scales it, and each corner's Liberty model reads its own copy with the
# functional constraints and the built clock trees.
VIEW_CORNERS = slow typ fast
VIEW_ENV = DATABASE=$(FINAL_DATABASE) VIEWS=$(VIEWS) TYP_LIB_FILES="$(TYPICAL_LIB_FILES)"

views:
	@mkdir -p $(VIEWS) $(HANDOFF_BUILD)
	cp $(FINAL_GDS) $(VIEWS)/hopt_chip.gds
	CORNERS="$(VIEW_CORNERS)" TYP_LIB_FILES="$(TYPICAL_LIB_FILES)" STAGE_INPUT=$(FINAL_DATABASE) \
	    SPEF_OUTPUT=$(HANDOFF_BUILD)/hopt_chip_extracted.spef ECO_SPEF=$(VIEWS)/hopt_chip_CORNER.spef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/views_extract.log flow/extract.tcl
	$(VIEW_ENV) CORNERS=typ VIEW=netlist SDC_FILE=constraints/hopt_chip_func.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/views_netlist.log scripts/handoff_views.tcl
	for mode in func shift; do \
	    $(VIEW_ENV) CORNERS=typ VIEW=sdc MODE=$$mode SDC_FILE=constraints/hopt_chip_$$mode.sdc \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/views_$$mode.log scripts/handoff_views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ENV) CORNERS=$$corner VIEW=liberty SDC_FILE=constraints/hopt_chip_func.sdc \
	        $(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/views_$$corner.log scripts/handoff_views.tcl || exit 1; \
	done
	ls -l $(VIEWS)
