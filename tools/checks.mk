# Tool commands of the project's own checks in checks.mk. Every run is bounded, and
# a time-out ends it with status 124, which the checks count as a failure.
CHECK_THREADS = 4
PYTHON        = python3

# four-state RTL simulation, which exits 1 on $error
# $(1) file list, $(2) RTL folder, $(3) top, $(4) seed, $(5) plusargs
xprop_sim     = timeout 600 poppy sim -f $(1) -y $(2) +libext+.sv --top $(3) --seed $(4) --threads 2 $(5)

# gate-level scan shift simulation; the run takes seconds, so the C++ is built
# without optimisation, which halves the build
# $(1) build folder, $(2) include folder, $(3) top, $(4) sources
scan_build    = timeout 1500 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -CFLAGS -O0 \
                  -Mdir $(1) -I$(2) --top-module $(3) $(4)
# $(1) build folder, $(2) top
scan_sim      = timeout 300 $(1)/V$(2) +verilator+rand+reset+2 +verilator+seed+1
