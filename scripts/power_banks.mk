# Load duty of every register bank over the workload run, for the clock-gating study

POWER_BANKS = build/power/banks
POWER_BANKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_BANKS_SRAM = $(POWER_BANKS_KIT)/sg13g2_sram/verilog
POWER_BANKS_MODELS = $(POWER_BANKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(POWER_BANKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(POWER_BANKS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(POWER_BANKS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(POWER_BANKS_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(POWER_BANKS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(POWER_BANKS_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
POWER_BANKS_CPUS ?= 11-14
POWER_BANKS_RUN = taskset -c $(POWER_BANKS_CPUS) $(CHECK_PYTHON) scripts/power_banks.py --liberty $(LIB_FILES) \
    --keep $(SYNTH_KEEP_MODULES) --models $(POWER_BANKS_MODELS) --threads 4

.PHONY: power-banks power-banks-fails

# The workload run exactly as sign-off runs it, on the RTL with a counter on every flop cell.
# Verilator refuses the kit's pad models, whose input pads are inout ports (ASSIGNIN), so the chip top without
# pads takes the place of the real one. The pad ring holds no flop.
power-banks: synth
	$(POWER_BANKS_RUN) --design design.json --synth $(BUILD)/1_synth.v \
	    --replace rtl/hopt_chip.v tests/core/hopt_chip.v \
	    --plusargs "+verilator+seed+1 +test=workload +period_ns=8.695" --out $(POWER_BANKS)

# A flop with both an asynchronous set and reset must be refused, not left out
power-banks-fails:
	@mkdir -p $(POWER_BANKS)/cases
	! $(POWER_BANKS_RUN) --design tests/cases/power_banks_set_reset.json --out $(POWER_BANKS)/cases/set_reset \
	    > $(POWER_BANKS)/cases/set_reset.log 2>&1
	grep "^power_banks: FAIL, 1 flop cells of a form that cannot be counted: u_flag/state_reg (\$$dffsr)" \
	    $(POWER_BANKS)/cases/set_reset.log
