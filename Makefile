# ----------------------------------------------------------------------------
# Makefile : lint, test, synthesis, place and route, release
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
STAGE   := $(PYTHON) scripts/stage.py
SEED    ?= 1
JOBS    ?= 4

RTL_LIST := rtl/files.f
RTL      := $(shell grep -v '^\#' $(RTL_LIST))
SIM_LIB  := $(wildcard sim/prims/*.sv) $(wildcard sim/models/*.sv)
LPF      := constraints/altimeter.lpf
TOP      := altimeter_top
UNITS    := unit-prims unit-rx unit-hist unit-backend unit-filter unit-track unit-science unit-hk unit-flash

export PYTHONPATH := $(CURDIR)/model
export TMPDIR     := /tmp

# Verilator's C++ compiles go through ccache when it is installed. The many
# bench and mutant builds share the runtime and most model files, so a clean
# CI run compiles each of those once.
export OBJCACHE       := $(shell command -v ccache)
export CCACHE_DIR     := $(CURDIR)/build/ccache
export CCACHE_BASEDIR := $(CURDIR)

.PHONY: ci cdc unit-full tb-all long-stall tag-stop science-rate science-rate-long icarus gate $(UNITS) flow-tests lint planted constraints model-tests unit-tests tb synth pack pnr seeds bitstream model acceptance coverage release clean

# ============================================================================
# CI set
# ============================================================================
# The CI set is CPU-bound, so make starts the longest recipes first: the
# top-level cases, the planted faults, the Icarus benches, synthesis and the
# serial primitive benches. The short checks then fill the idle cores.
ci: tb planted unit-hist unit-science synth unit-prims unit-backend unit-flash unit-hk \
    unit-rx unit-filter unit-track lint flow-tests constraints model-tests pack cdc

lint:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -Irtl/common \
	  -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
	  --top-module $(TOP) scripts/lint.vlt $(SIM_LIB) $(RTL) 2>&1 | tee build/lint/lint.log
	$(PYTHON) scripts/check_lint.py build/lint/lint.log

constraints:
	$(PYTHON) scripts/check_constraints.py $(LPF)
	$(PYTHON) tests/constraints/test_check_constraints.py
	bash tests/pins/run.sh

model-tests:
	$(PYTHON) -m pytest -q tests/model

flow-tests:
	$(PYTHON) -m pytest -q tests/flow
	bash tests/floorplan/run.sh

unit-tests: $(UNITS)

unit-prims:
	bash tests/prims/run.sh

unit-rx:
	bash tests/rx/run.sh --quick

unit-hist:
	bash tests/hist/run.sh --quick

unit-backend:
	bash tests/backend/run.sh

unit-filter:
	$(PYTHON) scripts/gen_threshold.py --check
	bash tests/filter/gen_check.sh
	bash tests/filter/run.sh

unit-track:
	bash tests/track/run.sh

unit-science:
	bash tests/science/run.sh

unit-hk:
	bash tests/hk/run.sh

unit-flash:
	bash tests/flash/run.sh

tb:
	bash tests/tb/run.sh

# The longest cases take up to 15 minutes alone, so a loaded machine gets
# more time before a case counts as hung
tb-all:
	TB_TIMEOUT=$${TB_TIMEOUT:-2400} bash tests/tb/run.sh --all

long-stall:
	bash tests/backend/long_stall.sh

tag-stop:
	bash tests/backend/tag_stop.sh

RATE_SCENE ?= empty

science-rate:
	RATE_SCENE=$(RATE_SCENE) bash tests/science/rate.sh

science-rate-long:
	RATE_SCENE=$(RATE_SCENE) RATE_SUMS=20 bash tests/science/rate.sh

icarus:
	bash tests/icarus/run.sh

unit-full:
	bash tests/prims/run.sh
	bash tests/rx/run.sh
	bash tests/hist/run.sh
	bash tests/backend/run.sh --full
	bash tests/filter/run.sh --full
	bash tests/track/run.sh --full
	bash tests/science/run.sh
	bash tests/hk/run.sh
	bash tests/flash/run.sh

PLANTED_JOBS ?= 8

planted:
	$(PYTHON) scripts/check_flow.py
	$(PYTHON) tests/planted/test_check_flow.py
	$(PYTHON) tests/planted/test_plant_bugs.py
	$(PYTHON) scripts/plant_bugs.py run --jobs $(PLANTED_JOBS)

# ============================================================================
# Implementation
# ============================================================================
build/synth/$(TOP).json: $(RTL) rtl/prims/ecp5_blackbox.sv scripts/synth.tcl
	$(STAGE) synth --inputs $(RTL) rtl/prims/ecp5_blackbox.sv scripts/synth.tcl $(RTL_LIST) \
	  --outputs build/synth/$(TOP).json -- \
	  bash -c 'mkdir -p build/synth && yosys -l build/synth/yosys.log -c scripts/synth.tcl > /dev/null'

synth: build/synth/$(TOP).json
	$(PYTHON) scripts/report_util.py build/synth/stat.txt

cdc: synth
	bash tests/cdc/run.sh
	$(PYTHON) scripts/check_cdc.py --netlist build/synth/$(TOP).json

pack: synth
	$(STAGE) pack --inputs build/synth/$(TOP).json $(LPF) --outputs build/pack/pack.log -- \
	  bash -c 'mkdir -p build/pack && nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --json build/synth/$(TOP).json --lpf $(LPF) --pack-only -l build/pack/pack.log > /dev/null 2>&1 \
	    || { tail -30 build/pack/pack.log; rm -f build/pack/pack.log; exit 1; }'
	@grep -E "Info: Device utilisation" -A 40 build/pack/pack.log | head -40

PNR_MODE ?= signoff

pnr: synth
	$(STAGE) pnr-$(SEED)-$(PNR_MODE) --inputs build/synth/$(TOP).json $(LPF) scripts/pnr.sh scripts/floorplan.py scripts/units.py scripts/report_timing.py \
	  --outputs build/pnr/seed$(SEED)/$(TOP).config -- bash scripts/pnr.sh $(SEED) $(PNR_MODE)

# Sign-off needs the committed seed 1 and at least one of seeds 2 to 4
seeds: synth
	for seed in 1 2 3 4; do $(MAKE) --no-print-directory pnr SEED=$$seed > build/seed$$seed.out 2>&1 & done; wait
	for seed in 1 2 3 4; do echo "== seed $$seed"; tail -n 2 build/seed$$seed.out; done
	$(PYTHON) scripts/check_seeds.py build/pnr
	$(PYTHON) scripts/check_cdc.py --netlist build/synth/$(TOP).json --report build/pnr/seed1/report.json
	$(PYTHON) scripts/report_arrivals.py build/pnr/seed*/report.json --cell 'u_filter\.status_word' --top 2

bitstream: pnr
	ecppack --compress --bootaddr 0x400000 build/pnr/seed$(SEED)/$(TOP).config build/pnr/seed$(SEED)/$(TOP).bit
	$(PYTHON) scripts/check_image_fit.py build/pnr/seed$(SEED)/$(TOP).bit --bootaddr 0x400000 --makefile Makefile

# ============================================================================
# Models and acceptance, outside CI
# ============================================================================
model:
	bash formal/run.sh

ACCEPTANCE_JOBS  ?= $(shell nproc)
ACCEPTANCE_SEEDS ?= 1,101,102,103,104

acceptance:
	$(PYTHON) -m altmodel.acceptance --out build/acceptance --seeds $(ACCEPTANCE_SEEDS) --jobs $(ACCEPTANCE_JOBS)

gate: synth
	bash tests/gate/run.sh

COV_BUILD ?= build/coverage
COV_CASES ?=

coverage:
	rm -rf $(COV_BUILD)/tb/coverage
	TB_BUILD=$(COV_BUILD)/tb TB_CASES=$(COV_BUILD)/cases TB_JOBS=$(JOBS) \
	  bash tests/tb/run.sh --coverage $(COV_CASES); cases=$$?; \
	$(PYTHON) scripts/report_coverage.py --target 90 --waivers scripts/coverage_waivers.txt $(COV_BUILD)/tb/coverage && exit $$cases

release:
	bash scripts/release.sh

clean:
	rm -rf build/*
