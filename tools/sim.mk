SIM_THREADS ?= 4
sim_options = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call sim_gates,FILE_LIST,TOP) for the scan shift
# Specify blocks stay on, since the script gives every flop a clock-to-output
# delay by SDF, so that no flop behind a deeper clock branch takes its
# neighbour's new bit in the same time step.
sim_gates = poppy sim $(sim_options) -f $(1) --top $(2)

# $(call sim_four_state,FILE_LIST,TOP) for the check of outputs after reset
# The design's assertions are left out, because from an unknown start they
# fire before either reset has acted.
sim_four_state = poppy sim $(sim_options) -nospecify --no-assert -f $(1) --top $(2)

# $(call sim_bench_build,FOLDER,TOP,FILES,ASSERTIONS) builds FOLDER/bench as sign-off builds
# the top-level bench, with ASSERTIONS=off leaving out every assertion of the sources
sim_bench_build = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique $(if $(filter off,$(4)),--no-assert) \
	-j $(SIM_THREADS) --Mdir $(1) --top-module $(2) -o bench $(3)

# $(call sim_bench_run,FOLDER,PLUSARGS)
# Sign-off's seed goes first, so that a run's own seed, given later, is the one taken.
sim_bench_run = $(1)/bench +verilator+seed+1 $(2)

# the simulator's Verilator interface, for the unit tests' own harnesses
sim_verilate = poppy verilate

# $(call sim_bench_run_all,FOLDER,PLUSARGS) goes on past a failed check, so that every failure of
# the run is printed
sim_bench_run_all = $(call sim_bench_run,$(1),$(2)) +verilator+error+limit+1000
