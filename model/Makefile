BUILD ?= ../build/model
THREADS ?= 2

test: $(BUILD)/obj/Vmodel_tb
	$(BUILD)/obj/Vmodel_tb

$(BUILD)/obj/Vmodel_tb: hopt_model.sv tests/model_tb.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTH --top-module model_tb \
	  --Mdir $(BUILD)/obj hopt_model.sv tests/model_tb.sv

test-icarus: hopt_model.sv tests/model_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -s model_tb -o $(BUILD)/model_tb.vvp hopt_model.sv tests/model_tb.sv
	vvp -n $(BUILD)/model_tb.vvp

.PHONY: test test-icarus
