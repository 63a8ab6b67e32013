# Crossbar rate bench: five accesses per core cycle on five banks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tb_top/xbar
SOURCES := $(ROOT)/rtl/top/mvr_crossbar.v $(ROOT)/rtl/top/mvr_bank_port.v $(ROOT)/tests/xbar/xbar_tb.sv

.PHONY: all rate conflict

all: rate conflict

$(BUILD)/xbar_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module xbar_tb -Mdir $(BUILD) -o xbar_tb $(SOURCES)

# measure the rate with every request on its own bank
rate: $(BUILD)/xbar_tb
	$(BUILD)/xbar_tb | tee $(BUILD)/rate.log
	grep -q "^XBAR PASS" $(BUILD)/rate.log

# two writers on one bank must measure below five, so the check is seen to fail
conflict: $(BUILD)/xbar_tb
	$(BUILD)/xbar_tb +conflict | tee $(BUILD)/conflict.log
	grep -q "^XBAR FAIL" $(BUILD)/conflict.log
