SEED ?= 1
SEEDS ?= $(SEED) 2 3 4
FPGA_FILES ?= rtl/files_fpga.f
SILICON_FILES ?= rtl/files_silicon.f
CHECKS := build/flow/checks

# build/ may be a link into a cache folder that does not exist yet
$(shell if [ -L build ]; then mkdir -p "$$(readlink -m build)"; else mkdir -p build; fi)

.PHONY: ci lint test synth route pack checks faults fullsize model sim-full pinplan

ci: lint test synth pack checks faults

# LINT
lint:
	verilator --lint-only -Wall -f $(FPGA_FILES) --top-module vpu_top
	verilator --lint-only -Wall -f $(SILICON_FILES) --top-module vpu_top

# TESTS
test:
	$(MAKE) -C ref test
	$(MAKE) -C tb test
	@for unit in tb/unit/*/; do \
	  if [ -f $$unit/Makefile ]; then $(MAKE) -C $$unit || exit 1; fi; \
	done

# SYNTHESIS, PLACE AND ROUTE, BITSTREAM
synth:
	mkdir -p $(CHECKS)
	FILELIST=$(FPGA_FILES) flow/synth.sh > $(CHECKS)/synth.folder

# A design that misses a clock is still routed, so the checks below can run on
# it while the pack target reports the miss.
route: synth
	flow/pnr.sh $$(cat $(CHECKS)/synth.folder)/vpu.json $(SEED) > $(CHECKS)/pnr.folder || \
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
	python3 flow/check_crossings.py $$(tail -1 $(CHECKS)/pnr.folder)/routed.json \
	  $$(tail -1 $(CHECKS)/pnr.folder)/vpu.sdf $$(cat $(CHECKS)/synth.folder)/vpu.json \
	  --report $(CHECKS)/crossings.md

faults:
	SEED=$(SEED) flow/run_faults.sh

# FULL-SIZE RUNS, OUTSIDE CI
fullsize:
	SEEDS="$(SEEDS)" FILELIST=$(FPGA_FILES) flow/fullsize.sh

model:
	$(MAKE) -C model model

sim-full:
	$(MAKE) -C tb full

pinplan:
	python3 flow/pinplan.py
