SEED ?= 1
SEEDS ?= $(SEED) 2 3 4
REGIONS ?= kept
FPGA_FILES ?= rtl/files_fpga.f
SILICON_FILES ?= rtl/files_silicon.f
CHECKS := build/flow/checks

# build/ may be a link into a cache folder that does not exist yet
$(shell if [ -L build ]; then mkdir -p "$$(readlink -m build)"; else mkdir -p build; fi)

.PHONY: ci implement lint test ref-test tb-test unit unit-full synth route pack checks faults fullsize ooc model sim-full pinplan \
  quality coverage gls xcheck budget unit-use release host-test link-test host-full full-build plants

# Synthesis with place and route and the planted faults are the longest
# paths. The flow runs in a make of its own, whose own job slot starts the
# route as soon as synthesis ends, ahead of the simulations queued by -j.
ci: implement faults test lint

implement:
	$(MAKE) pack checks

# LINT
lint:
	verilator --lint-only -Wall -f $(FPGA_FILES) --top-module vpu_top
	verilator --lint-only -Wall -f $(SILICON_FILES) --top-module vpu_top

# TESTS
# CI runs the unit suites that the planted-fault table names. The others run
# in make unit, outside CI.
CI_UNITS := $(sort $(patsubst unit:%,%,$(filter unit:%,$(shell cut -f5 tests/mutations/table.tsv))))
UNITS := infra capture deint mem ownership output compose trace i2c

# make unit runs the deinterlacer suite on its small rasters with one seed,
# and unit-full runs every raster and seed.
DEINT_SIZES ?= 32x8 64x16 640x6
DEINT_SEEDS ?= 1

# Simulations run below the priority of synthesis and place and route, so
# that the longest path of make -j keeps its cores.
SIM := nice -n 19

test: tb-test ref-test host-test link-test $(addprefix unit-,$(CI_UNITS))

ref-test:
	$(MAKE) -C ref test

tb-test:
	$(SIM) $(MAKE) -C tb test

host-test:
	python3 -m unittest discover -s host/tests -t host -v
	python3 host/gen_tables.py --check

link-test:
	$(SIM) $(MAKE) -C tb link-test
	$(SIM) $(MAKE) -C tb link-smoke

unit: $(addprefix unit-,$(UNITS))

unit-%:
	@mkdir -p build/unit
	@DEINT_SIZES="$(DEINT_SIZES)" DEINT_SEEDS="$(DEINT_SEEDS)" $(SIM) bash tb/unit/$*/run.sh > build/unit/$*.log 2>&1; \
	  status=$$?; echo "unit $*: $$(tail -1 build/unit/$*.log)"; \
	  if [ $$status != 0 ]; then grep -E "FAIL|ERROR" build/unit/$*.log | head -20; fi; exit $$status

unit-full:
	$(MAKE) unit DEINT_SIZES="32x8 48x8 64x16 640x6 1920x16" DEINT_SEEDS="1 2 3"

# SYNTHESIS, PLACE AND ROUTE, BITSTREAM
synth:
	mkdir -p $(CHECKS)
	FILELIST=$(FPGA_FILES) flow/synth.sh > $(CHECKS)/synth.folder

# A design that misses a clock is still routed, so the checks below can run on
# it while the pack target reports the miss.
route: synth
	REGIONS="$(REGIONS)" flow/pnr.sh $$(cat $(CHECKS)/synth.folder)/vpu.json $(SEED) > $(CHECKS)/pnr.folder || \
	  test -f $$(tail -1 $(CHECKS)/pnr.folder)/routed.json

pack: route
	flow/pack.sh $$(tail -1 $(CHECKS)/pnr.folder)

# CHECKS
checks: route
	python3 flow/pinplan.py --lpf $(CHECKS)/vpu.lpf --rst $(CHECKS)/pinout.rst
	diff -u fpga/vpu.lpf $(CHECKS)/vpu.lpf
	diff -u doc/pinout.rst $(CHECKS)/pinout.rst
	python3 flow/check_constraints.py $$(cat $(CHECKS)/synth.folder)/vpu.json
	python3 flow/check_clocks.py $$(cat $(CHECKS)/synth.folder)/vpu.json
	bash tests/cases/merged_flops/run.sh
	python3 flow/check_crossings.py $$(tail -1 $(CHECKS)/pnr.folder)/routed.json \
	  $$(tail -1 $(CHECKS)/pnr.folder)/vpu.sdf $$(cat $(CHECKS)/synth.folder)/vpu.json \
	  --report $(CHECKS)/crossings.md

faults:
	SEED=$(SEED) flow/run_faults.sh

# FULL-SIZE RUNS, OUTSIDE CI
OOC_UNITS := $(patsubst flow/ooc_%.sh,%,$(wildcard flow/ooc_*.sh))

ooc: $(addprefix ooc-,$(OOC_UNITS))

ooc-%:
	@mkdir -p build/ooc
	@bash flow/ooc_$*.sh > build/ooc/$*.log 2>&1; status=$$?; \
	  echo "== $*"; grep -E "MHz|timing not met|missing|error" build/ooc/$*.log; exit $$status

budget:
	flow/budget.sh

# Use of each block in the full-size design and of each unit out of context,
# against release 5.0
unit-use: ooc
	@mkdir -p build/unit_use
	flow/unit_use.sh --baseline fpga/unit_use_release5.tsv --tsv build/unit_use/blocks.tsv
	python3 flow/ooc_use.py build --baseline fpga/ooc_use_release5.tsv --tsv build/unit_use/ooc.tsv

fullsize:
	REGIONS="$(REGIONS)" SEEDS="$(SEEDS)" FILELIST=$(FPGA_FILES) flow/fullsize.sh

model:
	$(MAKE) -C model model

# sim-full and host-full share the full-size binary, which is built once
# ahead of both, because two makes building it at once remove each other's
# objects
full-build:
	$(MAKE) -C tb full-build

sim-full: full-build
	$(MAKE) -C tb full

host-full: full-build
	$(SIM) $(MAKE) -C tb link-full

pinplan:
	python3 flow/pinplan.py

quality:
	$(MAKE) -C ref quality

coverage:
	bash tb/coverage/run.sh

gls:
	bash tb/gls/run.sh

xcheck:
	bash tb/xcheck/run.sh

# Planted copies that the release, loss-window, payload, output-standard and line-length checks must fail
plants:
	@mkdir -p build/plants
	@status=0; for script in release_plants loss_plants payload_plant standard_plants line_plants; do \
	  JOBS=4 bash tb/$$script.sh > build/plants/$$script.log 2>&1; rc=$$?; \
	  echo "plants $$script: exit $$rc"; [ $$rc = 0 ] || status=1; done; exit $$status

# RELEASE
# Every run of a release from committed files. The four seeds and the long
# simulations start first, and the shorter runs share the other job slots.
release:
	$(MAKE) ci
	$(MAKE) -k -j4 fullsize sim-full host-full unit-full model quality coverage gls xcheck ooc budget unit-use plants
