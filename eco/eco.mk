# ECO 1 (release 1.2): function side
#
# The frozen design (rtl/, the flow scripts and constraints) stays as it is.
# Every change of the ECO is a patch under eco/, applied in order to a copy
# of the project in build/eco1/src (eco/copy.sh); its checks run on that copy.
#   01-rtl.patch    RTL: E1 (a failing block's update is dropped) and E2
#                   (fail_run in bits 4:0 of the status record)
#   02-model.patch  reference model and its tests
#   03-tests.patch  bench, vector generator, vectors and tests
# signoff/anthem_mlse_eco1.toml judges the copy's design.json.

ECO1_DIR     = build/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_CONFIG  = signoff/anthem_mlse_eco1.toml
ECO1_CHECKS  = lock,design,bench,mutants,coverage
# sign-off's cores and the bench's build jobs
ECO1_JOBS    = 6
# RTL and patched sources for eco_frozen_rtl; other values show that its check fails
ECO_FROZEN_RTL ?= rtl
ECO_FROZEN_SRC ?= $(ECO1_SRC)

.PHONY: eco_copy eco_test eco_function eco_frozen_rtl eco_frozen_bench eco_margins

# the patched copy, made again when a patch's or a source file's content changes
eco_copy:
	ECO_COPY=$(ECO1_SRC) eco/copy.sh

# the copy's unit tests of the model and the scripts, as make test runs them
eco_test: eco_copy
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q tests model

# sign-off's function checks on the copy
eco_function: eco_copy
	$(SIGNOFF) run $(ECO1_CONFIG) --only $(ECO1_CHECKS) -j $(ECO1_JOBS) --out build/signoff/eco1_function

# the copy's bench with the live probe (BENCH_MARGINS=1, tb/anthem_live_probe.sv
# of the copy): every run's log carries the measured-margins record of E1's
# live clear, by divider phase, and a clear after the edge that ends cycle
# 1611 or a bit left set after its clear edge fails the run (design review
# ECO-13). The logs stay in build/eco1/margins.
# The copy's design.json names its files from the project's root
# (build/eco1/src/...), while the bench script runs from its own root: the
# runner folder holds links to the copy's scripts, bench, cases and
# design.json, and build/ back to the project's, so that both kinds of path
# resolve.
ECO1_MARGINS_ROOT = $(ECO1_DIR)/margins_root
eco_margins: eco_copy
	rm -rf $(ECO1_MARGINS_ROOT)
	mkdir -p $(ECO1_MARGINS_ROOT)
	ln -s ../src/scripts ../src/tb ../src/tests ../src/design.json $(ECO1_MARGINS_ROOT)/
	ln -s ../.. $(ECO1_MARGINS_ROOT)/build
	cd $(ECO1_MARGINS_ROOT) && BENCH_MARGINS=1 BENCH_BUILD=$(CURDIR)/$(ECO1_DIR)/margins BENCH_THREADS=$(ECO1_JOBS) scripts/run_bench.sh

# the copy's bench and vectors on the frozen RTL: passes only if the E1 and
# E2 cases fail there, each on exactly the cycles that the rule changes
eco_frozen_rtl: eco_copy
	ECO_SRC=$(ECO_FROZEN_SRC) ECO_FROZEN_RTL=$(ECO_FROZEN_RTL) ECO_FROZEN_OUT=$(ECO1_DIR)/frozen_rtl \
	  ECO_THREADS=$(ECO1_JOBS) eco/frozen_rtl.sh

# the frozen bench on the frozen RTL
eco_frozen_bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(ECO1_JOBS) --out build/signoff/frozen_bench
