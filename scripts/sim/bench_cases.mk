# Break-before-make check of the clock switches, bound into the RTL by a
# bench file that the sign-off bench leaves out. Every run of the top's bench
# must pass with it, and the mbist run must fail on it with a switch that
# makes before it breaks.
BENCH_CASES = tests/cases/clock_switch

.PHONY: sim-switch bench-cases
sim-switch: $(SIM_CELLS)
	python3 $(BENCH_CASES)/run_bench.py --cells $(SIM_CELLS) --work build/sim/switch_check

bench-cases: $(SIM_CELLS)
	python3 $(BENCH_CASES)/run_bench.py --name "switch case" --replace $(BENCH_CASES)/nio_clock_switch.sv \
	  --tests +test=mbist --expect-fail "enables of the clock switch high together" --cells $(SIM_CELLS) \
	  --work build/sim/cases/clock_switch
