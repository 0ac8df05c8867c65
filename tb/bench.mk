# Testbench runs (Verilator) and the four-state reset check (Icarus), from the project's root:
#   make -f tb/bench.mk bench
#   make -f tb/bench.mk reset-x
#   make -f tb/bench.mk reset-x-netlists

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
JOBS ?= 4
RESET_X ?= $(BUILD)/reset_x

RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/tlb_pkg.sv $(filter-out $(RTL_DIR)/tlb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MODELS := $(sort $(wildcard $(RTL_DIR)/models/*.v)) $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.v
BENCH := $(ROOT)/tb/tlb_ref_table.sv $(ROOT)/tb/tlb_ref_model.sv $(ROOT)/tb/gurk_tlb_tb.sv

# one entry per run; commas separate plusargs
RUNS := test=workload test=latency,then=hit_throttle test=merge,then=early_fill test=invalidate \
        test=overflow,then=crowded_set test=evict,then=set_hold test=replace test=reset \
        test=stall,then=replay_credit test=registers,then=slow_port_miss \
        test=random,seed=1,then=crowded_traffic,crowded_phases=3 \
        test=random,seed=310,hold_percent=60,phases=30,phase_cycles=2000
PERIOD_NS := 0.909

.PHONY: bench reset-x

$(BUILD)/verilator/Vgurk_tlb_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module gurk_tlb_tb -Mdir $(BUILD)/verilator $(RTL) $(MODELS) $(BENCH) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator.log; exit 1; }

# A run passes when its last line, apart from the simulator's own closing lines, is BENCH PASS.
bench: $(BUILD)/verilator/Vgurk_tlb_tb
	mkdir -p $(BUILD)/logs
	@cd $(ROOT); failed=0; start=$$(date +%s.%N); \
	for run in $(RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BUILD)/logs/$$run.log; \
	  begin=$$(date +%s.%N); \
	  timeout 120 $(BUILD)/verilator/Vgurk_tlb_tb $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-22s %-5s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE\|BENCH FAIL' $$log | tr '\n' ' ' | cut -c1-160)"; \
	done; \
	echo "total $$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s, $$failed failed"; \
	test $$failed -eq 0

# Icarus reads too little of the RTL's SystemVerilog, so Yosys elaborates the RTL into plain
# Verilog first. The SRAM and clock-gate models stay instances and are simulated as written.
$(RESET_X)/gurk_tlb_elaborated.v: $(RTL) $(MODELS) $(ROOT)/tb/bench.mk
	mkdir -p $(RESET_X)
	yosys -q -l $(RESET_X)/yosys.log -p "read_verilog -lib $(MODELS); read_slang $(RTL) --top gurk_tlb; \
	  hierarchy -top gurk_tlb; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(RESET_X)/sim: $(RESET_X)/gurk_tlb_elaborated.v $(ROOT)/tb/reset_x.sv
	iverilog -g2012 -s gurk_tlb_reset_x -o $@ $(ROOT)/tb/reset_x.sv $< $(MODELS)

reset-x: $(RESET_X)/sim
	cd $(ROOT) && vvp -n $(RESET_X)/sim | tee $(RESET_X)/run.log
	grep -q '^RESET-X PASS' $(RESET_X)/run.log

# The same check on netlists: each partition's own bench on its netlist, and the top's bench on
# the top's netlist with both partitions'. Each level gives the newer of its final.v and synth.v.
NETLIST_ROOT ?= $(ROOT)/build
netlist_of = $(or $(firstword $(shell ls -t $(NETLIST_ROOT)/$(1)/final.v $(NETLIST_ROOT)/$(1)/synth.v 2>/dev/null)),$(NETLIST_ROOT)/$(1)/final.v)
RESET_X_NETLISTS := tlb_bank tlb_xbar gurk_tlb
reset_x_top_tlb_bank := tlb_bank_reset_x
reset_x_bench_tlb_bank := $(ROOT)/tb/reset_x_bank.sv
reset_x_top_tlb_xbar := tlb_xbar_reset_x
reset_x_bench_tlb_xbar := $(ROOT)/tb/reset_x_xbar.sv
reset_x_top_gurk_tlb := gurk_tlb_reset_x
reset_x_bench_gurk_tlb := $(ROOT)/tb/reset_x.sv
reset_x_levels_gurk_tlb := gurk_tlb tlb_bank tlb_xbar

.PHONY: reset-x-netlists $(addprefix reset-x-,$(RESET_X_NETLISTS))
reset-x-netlists: $(addprefix reset-x-,$(RESET_X_NETLISTS))

define reset_x_netlist
reset-x-$(1):
	mkdir -p $(RESET_X)/$(1)
	python3 $(ROOT)/tb/netlist_models.py $(RESET_X)/$(1) \
	  $(foreach level,$(or $(reset_x_levels_$(1)),$(1)),$(call netlist_of,$(level))) > $(RESET_X)/$(1)/models.log 2>&1 \
	  || { cat $(RESET_X)/$(1)/models.log; exit 1; }
	cat $(RESET_X)/$(1)/models.log
	iverilog -g2012 -s $(reset_x_top_$(1)) -o $(RESET_X)/$(1)/sim $(reset_x_bench_$(1)) \
	  -c $(RESET_X)/$(1)/files.txt $(sort $(wildcard $(RTL_DIR)/models/*.v)) > $(RESET_X)/$(1)/iverilog.log 2>&1 \
	  || { tail -20 $(RESET_X)/$(1)/iverilog.log; exit 1; }
	cd $(ROOT) && vvp -n $(RESET_X)/$(1)/sim | tee $(RESET_X)/$(1)/run.log
	grep -q '^RESET-X PASS' $(RESET_X)/$(1)/run.log
endef
$(foreach level,$(RESET_X_NETLISTS),$(eval $(call reset_x_netlist,$(level))))
