# Testbench runs

BENCH_DIR := $(BUILD)/bench
BENCH_READ = python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print($(1))'
BENCH_TOP := $(shell $(call BENCH_READ,bench["top"]))
BENCH_FILES := $(shell $(call BENCH_READ," ".join(bench["files"])))
BENCH_INC := $(shell $(call BENCH_READ," ".join("-I" + path for path in bench["inc"])))
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_MODELS := sim/fakeram_256x128.sv $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
BENCH_SOURCES = $(BENCH_FILES) $(RTL_FILES) $(BENCH_MODELS)

.PHONY: bench bench-verilator

# List the runs of design.json, one plusargs entry a line
$(BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	@$(call BENCH_READ,"\n".join(bench["plusargs"])) > $@

# Run every entry in the simulator, four-state from unknown registers, or from random ones where the
# entry asks Verilator for a random start; a run passes on exit 0 with BENCH PASS as its last line
bench: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; number=0; \
	while read -r args; do \
	    number=$$((number + 1)); \
	    start=""; \
	    case "$$args" in *+verilator+rand+reset+2*) start="-initreg random:$$number";; esac; \
	    log=$(BENCH_DIR)/sim/run$$number.log; \
	    $(SIM_TOOL) sim --threads $(TOOL_THREADS) --top $(BENCH_TOP) $(BENCH_INC) $(BENCH_SOURCES) \
	        --seed $$number $$start $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "bench: PASS $$args"; \
	    else \
	        echo "bench: FAIL $$args (see $$log)"; grep "ERROR" $$log | head -5; failed=1; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Build the bench in Verilator as sign-off does, and run every entry
bench-verilator: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(TOOL_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -o bench \
	    -Mdir $(BENCH_DIR)/verilator/obj $(BENCH_INC) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { grep "%Error" $(BENCH_DIR)/verilator/build.log | head -20; exit 1; }
	@failed=0; number=0; \
	while read -r args; do \
	    number=$$((number + 1)); \
	    log=$(BENCH_DIR)/verilator/run$$number.log; \
	    $(BENCH_DIR)/verilator/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "bench-verilator: PASS $$args ($$seconds s)"; \
	    else \
	        echo "bench-verilator: FAIL $$args (see $$log)"; grep "ERROR" $$log | head -5; failed=1; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
