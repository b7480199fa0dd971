# Our own sign-off checks, for what signoff does not measure, and a run of each on a bad input that it must reject

CHECKS_BUILD = build/checks
FINAL_DATABASE ?= build/backend/6_final.odb
FINAL_NETLIST ?= build/backend/6_final.v
PLACED_DATABASE ?= build/flow/3_3_placed.odb
IR_FOLDER ?= build/signoff/hopt_chip/ir
SUPPLY_VOLTS ?= 1.2
MAPS ?= $(CHECKS_BUILD)/maps
CHECK_PYTHON ?= $(PYTHON_EXE)
CHECK_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: checks checks-fail check-four-state check-four-state-rtl check-four-state-fails check-utilization \
    check-utilization-fails check-clock-trunk check-clock-trunk-fails check-em check-em-fails supply-maps \
    check-scan check-scan-fails routed-picture closeup-picture

checks: check-four-state check-utilization check-clock-trunk check-em check-scan

checks-fail: check-four-state-fails check-utilization-fails check-clock-trunk-fails check-em-fails check-scan-fails

# Four-state start-up, on the RTL alone or on the RTL and the final netlist
check-four-state-rtl:
	RUN_FOLDER=$(CHECKS_BUILD)/four_state scripts/four_state.sh

check-four-state:
	NETLIST=$(FINAL_NETLIST) RUN_FOLDER=$(CHECKS_BUILD)/four_state scripts/four_state.sh

# The check must see the unknown MISO enable of an RTL copy whose register is neither reset nor reloaded
check-four-state-fails:
	tests/cases/four_state_bad_rtl.sh $(CHECKS_BUILD)/cases/four_state
	! RTL_ROOT=$(CHECKS_BUILD)/cases/four_state RUN_FOLDER=$(CHECKS_BUILD)/cases/four_state/run scripts/four_state.sh \
	    > $(CHECKS_BUILD)/cases/four_state.log 2>&1
	grep "^four-state rtl: FAIL" $(CHECKS_BUILD)/cases/four_state.log
	grep "miso_enable=x" $(CHECKS_BUILD)/cases/four_state.log

# Utilization of the routed core
check-utilization:
	DATABASE=$(FINAL_DATABASE) openroad -no_init -exit scripts/check_utilization.tcl

# The check must reject the placed database with its core 400 um wider
check-utilization-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	DATABASE=$(PLACED_DATABASE) BAD_DATABASE=$(CHECKS_BUILD)/cases/bad_utilization.odb \
	    openroad -no_init -exit tests/cases/bad_utilization.tcl > $(CHECKS_BUILD)/cases/bad_utilization_build.log 2>&1
	! DATABASE=$(CHECKS_BUILD)/cases/bad_utilization.odb openroad -no_init -exit scripts/check_utilization.tcl \
	    > $(CHECKS_BUILD)/cases/bad_utilization.log 2>&1
	grep "^Utilization: FAIL .*outside 47% to 57%" $(CHECKS_BUILD)/cases/bad_utilization.log

# Width and spacing of the clock trunks
check-clock-trunk:
	DATABASE=$(FINAL_DATABASE) openroad -no_init -exit scripts/check_clock_trunk.tcl

# The check must reject hand-wired trunks of clk and rx_clk with a net at minimum width, and a clk rule at
# minimum spacing
check-clock-trunk-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	DATABASE=$(PLACED_DATABASE) BAD_DATABASE=$(CHECKS_BUILD)/cases/bad_clock_trunk.odb \
	    openroad -no_init -exit tests/cases/bad_clock_trunk.tcl > $(CHECKS_BUILD)/cases/bad_clock_trunk_build.log 2>&1
	! DATABASE=$(CHECKS_BUILD)/cases/bad_clock_trunk.odb openroad -no_init -exit scripts/check_clock_trunk.tcl \
	    > $(CHECKS_BUILD)/cases/bad_clock_trunk.log 2>&1
	grep "clock_trunk (level 1) narrowest wire 0.20 um on Metal4" $(CHECKS_BUILD)/cases/bad_clock_trunk.log
	grep "clock_branch_south (level 2) rule trunk_wide_only spaces Metal5 at 1.00 times minimum" $(CHECKS_BUILD)/cases/bad_clock_trunk.log
	! grep -q "core_clk (level 0)" $(CHECKS_BUILD)/cases/bad_clock_trunk.log
	grep "rx_clock_trunk (level 1) narrowest wire 0.20 um on Metal5" $(CHECKS_BUILD)/cases/bad_clock_trunk.log
	! grep -q "core_rx_clk (level 0)" $(CHECKS_BUILD)/cases/bad_clock_trunk.log

# Supply electromigration from signoff's ir currents; run after signoff on the same database
check-em:
	@mkdir -p $(CHECKS_BUILD)/em
	DATABASE=$(FINAL_DATABASE) GRID=$(CHECKS_BUILD)/em/grid.tsv openroad -no_init -exit scripts/supply_grid.tcl
	$(CHECK_PYTHON) scripts/check_em.py --ir $(IR_FOLDER) --grid $(CHECKS_BUILD)/em/grid.tsv --lef $(CHECK_TECH_LEF) \
	    --ratios $(CHECKS_BUILD)/em/ratios.tsv

# IR and electromigration pictures of each supply net, from the last check-em and signoff's voltages at the typical corner
supply-maps:
	$(CHECK_PYTHON) scripts/supply_maps.py --ir $(IR_FOLDER) --ratios $(CHECKS_BUILD)/em/ratios.tsv --volts $(SUPPLY_VOLTS) \
	    --out $(MAPS) --run $$(git rev-parse --short HEAD)

# The check must find the Metal1 wire at 170% of its limit in a hand-made grid and current file. In a second
# pair the other follow-pin carries 0.15 mA beside a pin stub of 0.1 mA; the stub must not be added to it
# (85.2%, not 142.0%).
check-em-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	! $(CHECK_PYTHON) scripts/check_em.py --ir tests/cases/em_overload/ir --grid tests/cases/em_overload/grid.tsv \
	    --lef $(CHECK_TECH_LEF) > $(CHECKS_BUILD)/cases/em_overload.log 2>&1
	grep "^Electromigration: FAIL (1 of 3 grid shapes" $(CHECKS_BUILD)/cases/em_overload.log
	grep "VDD Metal1 170.5%" $(CHECKS_BUILD)/cases/em_overload.log
	! $(CHECK_PYTHON) scripts/check_em.py --ir tests/cases/em_pin_stub/ir --grid tests/cases/em_pin_stub/grid.tsv \
	    --lef $(CHECK_TECH_LEF) --ratios $(CHECKS_BUILD)/cases/em_pin_stub_ratios.tsv > $(CHECKS_BUILD)/cases/em_pin_stub.log 2>&1
	grep "^Electromigration: FAIL (1 of 2 grid shapes" $(CHECKS_BUILD)/cases/em_pin_stub.log
	awk -F '\t' '$$5 == "600.0" && $$8 == "0.8523" { found = 1 } END { exit !found }' $(CHECKS_BUILD)/cases/em_pin_stub_ratios.tsv

# Scan shift through every chain of the final netlist
check-scan:
	NETLIST=$(FINAL_NETLIST) RUN_FOLDER=$(CHECKS_BUILD)/scan_shift scripts/scan_shift.sh

# The check must find the chain in which one flop has its scan enable tied low, in a netlist of the placed database
check-scan-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	DATABASE=$(PLACED_DATABASE) NETLIST=$(CHECKS_BUILD)/cases/placed.v \
	    openroad -no_init -exit tests/cases/write_netlist.tcl > $(CHECKS_BUILD)/cases/placed_netlist.log 2>&1
	tests/cases/bad_scan_netlist.sh $(CHECKS_BUILD)/cases/placed.v $(CHECKS_BUILD)/cases/bad_scan.v
	! NETLIST=$(CHECKS_BUILD)/cases/bad_scan.v RUN_FOLDER=$(CHECKS_BUILD)/cases/scan_shift scripts/scan_shift.sh \
	    > $(CHECKS_BUILD)/cases/bad_scan.log 2>&1
	grep "^Scan shift: FAIL (1 of 16 chains wrong" $(CHECKS_BUILD)/cases/bad_scan.log

# Pictures of the placed and the routed chip for the README (runs/placed.png, runs/routed.png)
LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

layout-picture: place
	mkdir -p $(CHECKS_BUILD)
	echo "read_db $(BUILD)/3_3_placed.odb" > $(CHECKS_BUILD)/write_placed_def.tcl
	echo "write_def $(CHECKS_BUILD)/placed.def" >> $(CHECKS_BUILD)/write_placed_def.tcl
	openroad -no_init -exit $(CHECKS_BUILD)/write_placed_def.tcl > $(CHECKS_BUILD)/write_placed_def.log
	klayout -zz -r scripts/layout_picture.py -rd input=$(CHECKS_BUILD)/placed.def -rd output=runs/placed.png \
	    -rd lefs="$(LAYOUT_LEFS)" -rd width=240

routed-picture:
	klayout -zz -r scripts/layout_picture.py -rd input=$(BACKEND)/6_final.def -rd output=runs/routed.png \
	    -rd lefs="$(LAYOUT_LEFS)" -rd width=480

# Close-up of a routed DEF: CLOSEUP_WINDOW=x1,y1,x2,y2 in um, and CLOSEUP_INSTANCES names a file of instances
# (one a line) that are drawn in red with the wires of every net on their pins
CLOSEUP_DEF ?= $(BACKEND)/6_final.def
CLOSEUP_PICTURE ?= $(CHECKS_BUILD)/closeup.png
CLOSEUP_WIDTH ?= 480

closeup-picture:
	test -n "$(CLOSEUP_WINDOW)"
	mkdir -p $(dir $(CLOSEUP_PICTURE))
	klayout -zz -r scripts/layout_picture.py -rd input=$(CLOSEUP_DEF) -rd output=$(CLOSEUP_PICTURE) \
	    -rd lefs="$(LAYOUT_LEFS)" -rd width=$(CLOSEUP_WIDTH) -rd window=$(CLOSEUP_WINDOW) \
	    $(if $(CLOSEUP_INSTANCES),-rd highlight=$(CLOSEUP_INSTANCES))

# Cells and placed slow-corner slack of the core units, for run records
.PHONY: unit-report

unit-report: place
	STAGE_INPUT=$(BUILD)/3_3_placed.odb openroad -no_init -exit -threads 1 scripts/unit_report.tcl \
	    > $(BUILD)/unit_report.txt 2>&1 || { tail $(BUILD)/unit_report.txt; exit 1; }
	sed -n '/^unit /,$$p' $(BUILD)/unit_report.txt
