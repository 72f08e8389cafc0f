ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/tb
JOBS  ?= $(shell nproc)
RUN_OPTIONS ?=

# The short-frame 50 Hz line is the 60 Hz line longer by a fifth, rounded to
# an even sample count (96 x 1.2 = 115.2, so 116).
NAMES       := H_ACTIVE V_ACTIVE H_TOTAL H_TOTAL_50 V_TOTAL V_START INIT_CYCLES REFRESH_CYCLES LOSS_CYCLES RETURN_CYCLES REG_TIMEOUT
CI_VALUES   := 64 16 96 116 24 5 200 768 128 256 1024
FULL_VALUES := 1920 1080 2200 2640 1125 42 13500 768 128 256 1024
# Lines shorter than their strides, for the host link: 24 of 32 frame words,
# 12 of 16 graphics words and 6 of 8 history words
LINK_VALUES := 48 16 96 116 24 5 200 768 128 256 1024

# Both wrapper sets take SDRAM reads at the read delay that the FPGA shell
# sets, and the model returns read data to match. The two builds then differ
# only in their wrappers, so their outputs can be compared bit for bit. The
# silicon default of CL + 1 is run by the memory unit suite.
FPGA_SHELL := $(ROOT)/fpga/vpu_fpga_top.sv
FPGA_READ_DELAY := $(shell sed -n 's/^ *localparam int SDRAM_READ_DELAY = \([0-9]*\);.*/\1/p' $(FPGA_SHELL))
ifeq ($(FPGA_READ_DELAY),)
$(error cannot read SDRAM_READ_DELAY from $(FPGA_SHELL))
endif
FPGA_FLAGS := -GSDRAM_READ_DELAY=$(FPGA_READ_DELAY)
FPGA_DEFINES := -DTB_SDRAM_READ_DELAY=$(FPGA_READ_DELAY)

INDICES := $(shell seq $(words $(NAMES)))
params = $(foreach i,$(INDICES),-G$(word $(i),$(NAMES))=$(word $(i),$(1)))
defines = $(foreach i,$(INDICES),-DTB_$(word $(i),$(NAMES))=$(word $(i),$(1)))

VERILATOR_FLAGS := --cc --exe -O2 --x-initial unique --x-initial-edge --x-assign unique --assert -DVPU_SIM \
                   -Wno-fatal --top-module vpu_top
TB_SOURCES := $(ROOT)/tb/vpu_tb.cpp $(ROOT)/ref/vpu_ref.cpp
TB_HEADERS := $(wildcard $(ROOT)/tb/*.h) $(ROOT)/ref/vpu_ref.h $(ROOT)/tb/probes.py $(ROOT)/tb/probes.vlt

.PHONY: all build test full clean link-build link-smoke link-test link-full full-build

all: test

build: $(BUILD)/fpga/Vvpu_top $(BUILD)/silicon/Vvpu_top

# Each variant compiles the tree from its own file list
define variant
$(BUILD)/$(1)/Vvpu_top: $(2) $(TB_SOURCES) $(TB_HEADERS) $(if $(4),$(FPGA_SHELL)) $$(shell sed 's|^|$(ROOT)/|' $(2) 2>/dev/null)
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) $(call params,$(3)) $(4) -Mdir $(BUILD)/$(1)/obj \
	    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/ref -I$(ROOT)/tb $(call defines,$(3)) $(5)" \
	    $(ROOT)/tb/probes.vlt -f $(2) $(TB_SOURCES) > $(BUILD)/$(1)/verilator.log 2>&1 || (tail -30 $(BUILD)/$(1)/verilator.log; exit 1)
	python3 $(ROOT)/tb/probes.py $(BUILD)/$(1)/obj/Vvpu_top___024root.h $(BUILD)/$(1)/obj/probes.h
	$(MAKE) -s -C $(BUILD)/$(1)/obj -f Vvpu_top.mk -j$(JOBS) OPT_FAST=-O2 > $(BUILD)/$(1)/compile.log 2>&1 || (tail -30 $(BUILD)/$(1)/compile.log; exit 1)
	cp $(BUILD)/$(1)/obj/Vvpu_top $$@
endef

FPGA_LIST    ?= $(ROOT)/rtl/files_fpga.f
SILICON_LIST ?= $(ROOT)/rtl/files_silicon.f

$(eval $(call variant,fpga,$(FPGA_LIST),$(CI_VALUES),$(FPGA_FLAGS),$(FPGA_DEFINES)))
$(eval $(call variant,silicon,$(SILICON_LIST),$(CI_VALUES),$(FPGA_FLAGS),$(FPGA_DEFINES)))
$(eval $(call variant,full,$(FPGA_LIST),$(FULL_VALUES),$(FPGA_FLAGS),$(FPGA_DEFINES)))
$(eval $(call variant,link_fpga,$(FPGA_LIST),$(LINK_VALUES),$(FPGA_FLAGS),$(FPGA_DEFINES)))
$(eval $(call variant,link_silicon,$(SILICON_LIST),$(LINK_VALUES),$(FPGA_FLAGS),$(FPGA_DEFINES)))

link-build: $(BUILD)/link_fpga/Vvpu_top $(BUILD)/link_silicon/Vvpu_top

full-build: $(BUILD)/full/Vvpu_top

# A failed build leaves no binary, and the runner counts its cases as failed
test:
	-$(MAKE) -k build
	python3 $(ROOT)/tb/run_cases.py --build $(BUILD) --jobs $(JOBS) $(RUN_OPTIONS)

# The host tool's cases over the simulation link, on both wrapper sets. A
# failed build leaves no binary, and the runner fails every case of that set.
link-test:
	-$(MAKE) -k link-build
	python3 $(ROOT)/tb/link_cases.py --build $(BUILD) --jobs $(JOBS) $(LINK_OPTIONS)

# Full-size plane load and trace readout over the link, outside CI
link-full:
	-$(MAKE) full-build
	python3 $(ROOT)/tb/link_cases.py --build $(BUILD) --full --jobs 2

# One second of each pairing of input (1080i60, 1080p30, 1080i50, 1080p25)
# and output (1080p60, 1080p50), an input loss in 1080i60 and in 1080i50, and
# the two output starvation runs, FULL_JOBS processes side by side. Each run
# is a log name and its scenario. FULL_FIELDS, when set, gives the pairings a
# count of source field periods instead of one second.
FULL_FIELDS ?=
FULL_JOBS ?= 13
FULL_PAIRINGS := i60:full p30:full_p30 i60_p50:full_i60_p50 p30_p50:full_p30_p50 \
                 i50_p60:full_i50_p60 i50_p50:full_i50_p50 p25_p60:full_p25_p60 p25_p50:full_p25_p50
FULL_LOSSES := loss:full_loss loss_i50:full_loss_i50 loss_i50_first_line:full_loss_i50_first_line
FULL_STARVES := starve_midframe:full_starve_midframe starve_frame_start:full_starve_frame_start
FULL_RUNS ?= $(FULL_PAIRINGS) $(FULL_LOSSES) $(FULL_STARVES)
run_names = $(foreach run,$(filter $(1),$(FULL_RUNS)),$(firstword $(subst :, ,$(run))))

# The starvation runs keep their shorter time-out of two hours
full: $(BUILD)/full/Vvpu_top
	cd $(BUILD)/full; rm -f full_*.status; \
	  printf '%s\n' $(FULL_RUNS) | xargs -P $(FULL_JOBS) -n 1 sh -c \
	    'run=$${0%%:*}; limit=14400; case $$run in starve*) limit=7200;; esac; \
	     timeout $$limit ./Vvpu_top +scenario=$${0#*:} $(if $(FULL_FIELDS),+fields=$(FULL_FIELDS)) \
	       > full_$$run.log 2>&1; echo $$? > full_$$run.status'; \
	  for run in $(call run_names,$(FULL_PAIRINGS)); do \
	    grep -E '^(CASE|\[.*(frames per second|steady state|channel B|output frames shown|output lines|border))' full_$$run.log; done; \
	  for run in $(call run_names,$(FULL_LOSSES)); do \
	    grep -E '^(CASE|\[.*(stop|output lines|tally))' full_$$run.log; done; \
	  for run in $(call run_names,$(FULL_STARVES)); do grep -h '^CASE' full_$$run.log; done; \
	  for run in $(call run_names,$(FULL_RUNS)); do \
	    test "$$(cat full_$$run.status 2> /dev/null)" = 0 || { echo "full: $$run failed"; exit 1; }; done

# Both link binaries served to the smoke client, each run kept in its own directory
link-smoke: link-build
	for variant in link_fpga link_silicon; do \
	  python3 $(ROOT)/tb/link_smoke.py $(BUILD)/$$variant/Vvpu_top --dir $(BUILD)/$$variant || exit 1; done

clean:
	rm -rf $(BUILD)/fpga $(BUILD)/silicon $(BUILD)/full $(BUILD)/link_fpga $(BUILD)/link_silicon $(BUILD)/runs
