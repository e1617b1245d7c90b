# Unit benches and synthesis counts for carrier_store, demod_in, demod_out and regs

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/infra
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
JOBS ?= 4

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             --x-assign unique --x-initial unique -j $(JOBS) --build-jobs $(JOBS)

CHANNEL_COUNTS := 3 4 5

# Start every flip-flop and memory word from random values, as gate simulation does
SEED ?= 1
RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all sim synth clean
all: sim synth

sim: $(foreach n,$(CHANNEL_COUNTS),carrier_store_$(n)) demod_in demod_out $(foreach n,$(CHANNEL_COUNTS),regs_$(n))

carrier_store_%:
	@echo "== carrier_store_tb, $* channels"
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module carrier_store_tb -GNUM_CHANNELS=$* -Mdir $(BUILD)/$@ \
		$(CURDIR)/carrier_store_tb.sv $(ROOT)/rtl/carrier_store.sv $(ROOT)/rtl/sram_512x64.sv \
		$(ROOT)/rtl/clock_gate.sv $(SRAM_MODELS) $(CELL_MODELS) > $(BUILD)/$@.build.log 2>&1 \
		|| (tail -20 $(BUILD)/$@.build.log; false)
	cd $(ROOT) && $(BUILD)/$@/Vcarrier_store_tb $(RUN_ARGS) | tee $(BUILD)/$@.log
	@grep -qx "BENCH PASS" $(BUILD)/$@.log && ! grep -q "BENCH FAIL" $(BUILD)/$@.log

demod_in:
	@echo "== demod_in_tb"
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module demod_in_tb -Mdir $(BUILD)/$@ \
		$(CURDIR)/demod_in_tb.sv $(ROOT)/rtl/demod_in.sv $(ROOT)/rtl/clock_gate.sv $(CELL_MODELS) > $(BUILD)/$@.build.log 2>&1 \
		|| (tail -20 $(BUILD)/$@.build.log; false)
	cd $(ROOT) && $(BUILD)/$@/Vdemod_in_tb $(RUN_ARGS) | tee $(BUILD)/$@.log
	@grep -qx "BENCH PASS" $(BUILD)/$@.log && ! grep -q "BENCH FAIL" $(BUILD)/$@.log

demod_out:
	@echo "== demod_out_tb"
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module demod_out_tb -Mdir $(BUILD)/$@ \
		$(CURDIR)/demod_out_tb.sv $(ROOT)/rtl/demod_out.sv $(ROOT)/rtl/clock_gate.sv $(CELL_MODELS) > $(BUILD)/$@.build.log 2>&1 \
		|| (tail -20 $(BUILD)/$@.build.log; false)
	cd $(ROOT) && $(BUILD)/$@/Vdemod_out_tb $(RUN_ARGS) | tee $(BUILD)/$@.log
	@grep -qx "BENCH PASS" $(BUILD)/$@.log && ! grep -q "BENCH FAIL" $(BUILD)/$@.log

regs_%:
	@echo "== regs_tb, $* channels"
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module regs_tb -GNUM_CHANNELS=$* -Mdir $(BUILD)/$@ \
		$(CURDIR)/regs_tb.sv $(ROOT)/rtl/regs.sv $(ROOT)/rtl/clock_gate.sv $(CELL_MODELS) > $(BUILD)/$@.build.log 2>&1 \
		|| (tail -20 $(BUILD)/$@.build.log; false)
	cd $(ROOT) && $(BUILD)/$@/Vregs_tb $(RUN_ARGS) | tee $(BUILD)/$@.log
	@grep -qx "BENCH PASS" $(BUILD)/$@.log && ! grep -q "BENCH FAIL" $(BUILD)/$@.log

synth:
	@echo "== yosys, one module at a time"
	@mkdir -p $(BUILD)
	cd $(BUILD) && ROOT=$(ROOT) yosys -q -c $(CURDIR)/synth_count.tcl -l $(BUILD)/synth.log
	@cat $(BUILD)/synth_counts.txt

clean:
	rm -rf $(BUILD)/carrier_store_* $(BUILD)/demod_in* $(BUILD)/demod_out* $(BUILD)/regs_* $(BUILD)/synth*
