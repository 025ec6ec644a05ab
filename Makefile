SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

BUILD_DIR ?= build/rwe
B := $(BUILD_DIR)

# release 1.1 is release 1.0's locked sources with the ECO's patch, applied
# to a copy that names its own files in its design.json
ECO_PATCH := eco/release-1.1.patch
ECO_SOURCES := $(dir $(B))release-1.1
DESIGN_JSON := $(ECO_SOURCES)/design.json

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES := $(addprefix $(ECO_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

SDC_FUNC := flow/constraints/rwe_func.sdc
SDC_SHIFT := flow/constraints/rwe_shift.sdc
SCRIPTS := flow/scripts
CHECKS := flow/checks

export FLOW_HOME PLATFORM_DIR LIB_DIR LEF_DIR THREADS BUILD_DIR DESIGN_JSON DESIGN_TOP DESIGN_FILES SDC_FUNC SDC_SHIFT
export $(filter SYNTH_% FLOOR_% MACRO_% PIN_% PDN_% SCAN_% PLACE_% REPAIR_% ROUTE_% IR_%,$(.VARIABLES))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := env TMPDIR=/tmp TERM=$${TERM:-dumb} yosys -c

# A stage's signature holds the hash of its inputs' content and of its settings.
# It is rewritten only when that hash changes, so a touched file rebuilds nothing.
define sign
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; \
	  printf '%s\n' $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),'$(v)=$($(v))'); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# A stage runs with its log and its time and peak memory under logs/.
define run
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(1): $(2)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(B)/logs/$(1).time $(2) >$(B)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(B)/logs/$(1).log; exit 1; }
	@cat $(B)/logs/$(1).time
endef

# A rule without a signature names each source file by its stamp, which is
# rewritten only when the file's content changes, so that such a rule too is
# redone on content alone: $(call stamp,FILES) gives the stamps of FILES.
STAMPS := $(B)/stamp
stamp = $(addprefix $(STAMPS)/,$(1))

$(STAMPS)/%: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -c1-64 >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON := $(SCRIPTS)/load.tcl
COMMON_VARS := PLATFORM_DIR LIB_DIR LEF_DIR THREADS DESIGN_TOP

.PHONY: all synth floorplan macros pins pdn scan place ci-flow checks clean FORCE
all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
macros: $(B)/3_macros.odb
pins: $(B)/4_pins.odb
pdn: $(B)/5_pdn.odb
scan: $(B)/6_scan.odb
place: $(B)/7_place.odb $(B)/place.png

# patched sources, rewritten only where their content changes
.PHONY: sources
sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: FORCE
	@python3 eco/apply.py $(ECO_PATCH) $(ECO_SOURCES)
	@sha256sum $(ECO_PATCH) >$@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DESIGN_JSON) $(DESIGN_FILES): $(ECO_SOURCES)/applied ;

# synthesis
$(B)/sig/synth: $(DESIGN_FILES) $(SCRIPTS)/synth.tcl FORCE
	$(call sign,SYNTH_% $(COMMON_VARS) DESIGN_FILES)

$(B)/1_synth.v: $(B)/sig/synth
	$(call run,synth,$(YOSYS) $(SCRIPTS)/synth.tcl)

# floorplan
$(B)/sig/floorplan: $(B)/1_synth.v $(COMMON) $(SCRIPTS)/floorplan.tcl FORCE
	$(call sign,FLOOR_% $(COMMON_VARS))

$(B)/2_floorplan.odb: $(B)/sig/floorplan
	$(call run,floorplan,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

# macro placement
$(B)/sig/macros: $(B)/2_floorplan.odb $(COMMON) $(SCRIPTS)/macros.tcl FORCE
	$(call sign,MACRO_% FLOOR_% $(COMMON_VARS))

$(B)/3_macros.odb: $(B)/sig/macros
	$(call run,macros,$(OPENROAD) $(SCRIPTS)/macros.tcl)

# pin placement
$(B)/sig/pins: $(B)/3_macros.odb $(COMMON) $(SCRIPTS)/pins.tcl FORCE
	$(call sign,PIN_% FLOOR_% $(COMMON_VARS))

$(B)/4_pins.odb: $(B)/sig/pins
	$(call run,pins,$(OPENROAD) $(SCRIPTS)/pins.tcl)

# power grid
$(B)/sig/pdn: $(B)/4_pins.odb $(COMMON) $(SCRIPTS)/pdn.tcl FORCE
	$(call sign,PDN_% FLOOR_% $(COMMON_VARS))

$(B)/5_pdn.odb: $(B)/sig/pdn
	$(call run,pdn,$(OPENROAD) $(SCRIPTS)/pdn.tcl)

# scan flops
$(B)/sig/scan: $(B)/5_pdn.odb $(COMMON) $(SCRIPTS)/scan.tcl FORCE
	$(call sign,SCAN_% $(COMMON_VARS))

$(B)/6_scan.odb: $(B)/sig/scan
	$(call run,scan,$(OPENROAD) $(SCRIPTS)/scan.tcl)

# placement
$(B)/sig/place: $(B)/6_scan.odb $(COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/stitch.tcl $(SCRIPTS)/reports.tcl $(SDC_FUNC) FORCE
	$(call sign,PLACE_% REPAIR_% ROUTE_% SCAN_% FLOOR_% $(COMMON_VARS))

$(B)/7_place.odb: $(B)/sig/place
	$(call run,place,$(OPENROAD) $(SCRIPTS)/place.tcl)

$(B)/place.png: $(B)/reports/7_place.json $(call stamp,$(SCRIPTS)/picture.py)
	$(call run,picture,klayout -zz -rd layout=$< -rd png=$@ -r $(SCRIPTS)/picture.py)

# static drop estimate of any stage, e.g. make ir IR_STAGE=9_groute
IR_STAGE ?= 7_place
.PHONY: ir
ir: $(B)/reports/ir_$(IR_STAGE).txt
	@cat $<

$(B)/reports/ir_%.txt: $(B)/%.odb $(call stamp,$(COMMON) $(SCRIPTS)/ir.tcl $(IR_POWER_FIXTURE))
	$(call run,ir_$*,env IR_STAGE=$* $(OPENROAD) $(SCRIPTS)/ir.tcl)

# checks on the placed design
$(B)/reports/%.json: $(B)/%.odb $(call stamp,$(SCRIPTS)/dump.tcl)
	$(call run,dump_$*,env DUMP_STAGE=$* $(OPENROAD) $(SCRIPTS)/dump.tcl)

$(B)/logs/constraints_%.log: $(B)/7_place.odb $(call stamp,$(SCRIPTS)/constraints.tcl $(SDC_FUNC) $(SDC_SHIFT))
	$(call run,constraints_$*,env CHECK_MODE=$* $(OPENROAD) $(SCRIPTS)/constraints.tcl)

checks: $(B)/reports/6_scan.json $(B)/reports/7_place.json $(B)/logs/constraints_func.log $(B)/logs/constraints_shift.log
	python3 $(CHECKS)/floorplan.py flow/settings.mk $(B)/reports/6_scan.json $(B)/reports/7_place.json
	python3 $(CHECKS)/constraints.py $(B)/logs/constraints_func.log $(B)/logs/constraints_shift.log

ci-flow: place checks

clean:
	rm -rf $(B)

# clock tree, routing, finish, views and their checks
include flow/backend.mk

# hand-off views and their checks
include flow/views.mk

# own simulation checks
include flow/checks.mk

# bench runs beyond the sign-off twelve, on release 1.1's copy, and the model's tests
BENCH_EXTRA_RTL := $(ECO_SOURCES)/rtl
BENCH_EXTRA_TB := $(ECO_SOURCES)/tb
BENCH_EXTRA_DIR := $(dir $(B))bench-extra
BENCH_EXTRA_JOBS := $(THREADS)
include tests/bench.mk
bench-extra: sources

.PHONY: model-test
model-test:
	python3 model/test_model.py

# continuous integration
SIGNOFF := signoff run signoff/rwe.toml
.PHONY: ci ci-parts ci-function ci-early ci-reset ci-bench model

# The parts run side by side in CI_JOBS make jobs of CI_THREADS threads. The
# early sign-off ends last and gets CI_EARLY_JOBS, so with the two other jobs at
# most 8 threads are in use. A ci in a tree built on another thread count reruns
# the flow, because THREADS is part of every stage's signature.
CI_JOBS := 3
CI_THREADS := 2
CI_EARLY_JOBS := 4
ci:
	$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --keep-going THREADS=$(CI_THREADS) ci-parts

# ci-early goes before ci-flow, so that it takes a job as soon as placement ends
ci-parts: ci-function ci-early ci-flow ci-reset ci-bench

ci-function: sources
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci-function

ci-early: $(B)/7_place.odb
	$(SIGNOFF) --early $(B)/7_place.odb -j $(CI_EARLY_JOBS) --out build/signoff/ci-early

ci-bench: sources
	$(MAKE) --no-print-directory bench-extra model-test

# reset-sim reads the synthesized netlist without depending on it, so here it
# waits for synthesis
ci-reset: $(B)/1_synth.v
	$(MAKE) --no-print-directory reset-sim

# protocol and lane models, outside CI
include model/model.mk
