# SETTINGS

BENCH_RUNS := workload frames flows forwarding forwarding:2 spi resets reset_lengths:1 reset_lengths:2 \
  reset_lengths:3 runts errored
BENCH_PRESET_RUNS := runt_carry
BENCH_OUT := build/ver
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_RTL_DIR ?= rtl
BENCH_RTL = $(BENCH_RTL_DIR)/fcm_pkg.sv $(filter-out $(BENCH_RTL_DIR)/fcm_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))

.PHONY: model-test cases bench bench-terms64 bench-mutants bench-mutants-bad

# REFERENCE MODEL AND CASES
model-test:
	python3 model/fcm_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

# TESTBENCH
# The kit's pad models declare their pad pin inout, which Verilator reports as ASSIGNIN on an
# input port, so that warning is waived.
$(BENCH_OUT)/obj/sim: $(BENCH_RTL) tb/kultarr_fcm_tb.sv tb/kultarr_fcm_tests.svh
	mkdir -p $(BENCH_OUT)
	verilator --binary --timing -j 3 --threads 1 -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
	  +define+FUNCTIONAL --top-module kultarr_fcm_tb -Itb -Mdir $(BENCH_OUT)/obj -o sim \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/kultarr_fcm_tb.sv > $(BENCH_OUT)/build.log 2>&1

# The preset top reaches inside the design to start counters near their upper bits, so its
# runs stay out of the sign-off bench.
$(BENCH_OUT)/preset/sim: $(BENCH_RTL) tb/kultarr_fcm_tb.sv tb/kultarr_fcm_tests.svh tb/kultarr_fcm_preset_tb.sv
	mkdir -p $(BENCH_OUT)/preset
	verilator --binary --timing -j 3 --threads 1 -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
	  +define+FUNCTIONAL --top-module kultarr_fcm_preset_tb -Itb -Mdir $(BENCH_OUT)/preset -o sim \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/kultarr_fcm_tb.sv tb/kultarr_fcm_preset_tb.sv > $(BENCH_OUT)/preset.log 2>&1

bench: $(BENCH_OUT)/obj/sim $(BENCH_OUT)/preset/sim
	@status=0; for run in $(BENCH_RUNS) $(addprefix preset/,$(BENCH_PRESET_RUNS)); do \
	  sim=$(BENCH_OUT)/obj/sim; case $$run in preset/*) sim=$(BENCH_OUT)/preset/sim; run=$${run#preset/};; esac; \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_OUT)/$$test.$$seed.log; \
	  timeout 300 $$sim +test=$$test +seed=$$seed +period_ns=8.3333 > $$log 2>&1 || true; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench $$test seed $$seed: pass"; \
	  else \
	    echo "bench $$test seed $$seed: FAIL"; grep 'BENCH FAIL' $$log | head -5; status=1; \
	  fi; \
	done; exit $$status

bench-terms64:
	scripts/bench_terms64.sh

# MUTANTS THAT THE BENCH MUST CATCH
# Each named mutant of tests/equivalence/mutate.sh is built into a bench of its own and must fail
# the run named after it. The bad case runs a mutant under a run that never reads what it
# changes, so the check must report it as not caught.
BENCH_MUTANTS := holding_reset:flows holding_monitor_reset:flows flow_latency:flows counter_latency:workload
BENCH_MUTANTS_BAD := holding_reset:workload

bench-mutants:
	tb/bench_mutants.sh $(BENCH_OUT)/mutants caught $(BENCH_MUTANTS)

bench-mutants-bad:
	tb/bench_mutants.sh $(BENCH_OUT)/mutants passes $(BENCH_MUTANTS_BAD)
	! tb/bench_mutants.sh $(BENCH_OUT)/mutants caught $(BENCH_MUTANTS_BAD)
