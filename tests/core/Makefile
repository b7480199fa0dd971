# Core-level tests of hopt_core: latency from receive FIFO read to transmit FIFO write
#   make -C tests/core          both latency runs
#   make -C tests/core trace    the chip bench's trace acceptance run (about 200 frames)

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tb/core
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
THREADS ?= 4

MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
RTL := $(filter-out $(ROOT)/rtl/hopt_chip.v,$(sort $(wildcard $(ROOT)/rtl/*.v)))
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-INITIALDLY -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= -I$(ROOT)/tb

.PHONY: all latency trace

all: latency

$(BUILD)/latency/Vhopt_core_latency_tb: hopt_core_latency_tb.sv $(ROOT)/tb/hopt_tb_gen.svh $(RTL)
	mkdir -p $(BUILD)/latency
	$(VERILATOR) --top-module hopt_core_latency_tb --Mdir $(BUILD)/latency $(MODELS) $(RTL) hopt_core_latency_tb.sv

# one word per core cycle, then at line rate
latency: $(BUILD)/latency/Vhopt_core_latency_tb
	$< +frames=8 | tee $(BUILD)/latency_rate.log
	grep -qx "BENCH PASS" $(BUILD)/latency_rate.log
	$< +frames=6 +rx_ns=12.86 | tee $(BUILD)/latency_line.log
	grep -qx "BENCH PASS" $(BUILD)/latency_line.log

$(BUILD)/trace/Vhopt_chip_tb: hopt_chip.v $(RTL) $(wildcard $(ROOT)/tb/*) $(ROOT)/model/hopt_model.sv
	mkdir -p $(BUILD)/trace
	$(VERILATOR) --top-module hopt_chip_tb --Mdir $(BUILD)/trace $(MODELS) $(RTL) hopt_chip.v \
	    $(ROOT)/model/hopt_model.sv $(ROOT)/tb/hopt_chip_tb.sv

# the chip bench's trace run, about 200 frames, on the core without pads
trace: $(BUILD)/trace/Vhopt_chip_tb
	$< +test=trace +watchdog_us=40000 | tee $(BUILD)/trace.log
	grep -qx "BENCH PASS" $(BUILD)/trace.log
