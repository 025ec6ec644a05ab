# Extra bench runs beyond the twelve sign-off runs of design.json.
#
# The bench cannot override parameters, so this target builds it on a copy of
# the RTL in which rwe.sv's default TAGS is BENCH_EXTRA_TAGS (64), and runs the
# cases that need TAGS below 128 by their own +test names, with +tags=64 so that
# the bench knows the design's TAGS:
#   second_response  case A: a second response on a tag just answered
#   early_response   case B: a response before its request's transfer
#   count_latency    case C: UNEXPECTED_TAGS 3 edges after each transfer
#   walker_limit     case F: WALKER_LIMIT at its reset value, 2 x TAGS
# BENCH_EXTRA_RUNS_128 names runs for a second build at TAGS = 128 (none by
# default: the long cases D and E fit the twelve runs, in modes and tags).
#
# A run passes when its last line (Verilator's own closing lines, which start
# with "- ", aside) is BENCH PASS and no line holds BENCH FAIL. The target fails
# if the build fails or any run fails.
#
# Included from the Makefile; run from the repository root: make bench-extra
# BENCH_EXTRA_RTL=/work/dev11/rtl points it at another RTL folder.

BENCH_EXTRA_RTL ?= rtl
BENCH_EXTRA_TB ?= tb
BENCH_EXTRA_SIM ?= sim
BENCH_EXTRA_DIR ?= build/bench-extra
BENCH_EXTRA_JOBS ?= 6
BENCH_EXTRA_TAGS ?= 64
BENCH_EXTRA_RUNS ?= second_response early_response count_latency walker_limit
BENCH_EXTRA_RUNS_128 ?=
BENCH_EXTRA_GATE ?= flow/checks/sim/clock_gate.v

BENCH_EXTRA_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
BENCH_EXTRA_TB_FILES := $(shell python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["bench"]["files"]))')
BENCH_EXTRA_TB_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_EXTRA_SOURCES := $(addprefix $(BENCH_EXTRA_RTL)/,$(BENCH_EXTRA_RTL_FILES)) \
  $(addprefix $(BENCH_EXTRA_TB)/,$(BENCH_EXTRA_TB_FILES)) $(wildcard $(BENCH_EXTRA_SIM)/*.v) $(BENCH_EXTRA_GATE)

# build_bench_extra,FOLDER,TAGS: the bench on a copy of the RTL with that default TAGS
define bench_extra_build
	@rm -rf $(1)/rtl $(1)/obj && mkdir -p $(1)/rtl
	@cp $(addprefix $(BENCH_EXTRA_RTL)/,$(BENCH_EXTRA_RTL_FILES)) $(1)/rtl/
	@sed -i -E 's/^(\s*parameter\s+int\s+TAGS\s*=\s*)[0-9]+/\1$(2)/' $(1)/rtl/rwe.sv
	@grep -Eq '^\s*parameter\s+int\s+TAGS\s*=\s*$(2)\b' $(1)/rtl/rwe.sv \
	  || { echo "bench-extra: could not set TAGS = $(2) in $(1)/rtl/rwe.sv"; exit 1; }
	@echo "bench-extra: building the bench on $(BENCH_EXTRA_RTL) with TAGS = $(2)"
	@verilator --binary --timing -j $(BENCH_EXTRA_JOBS) --top-module $(BENCH_EXTRA_TB_TOP) -Wno-fatal \
	  --timescale 1ns/1ps $(addprefix $(1)/rtl/,$(BENCH_EXTRA_RTL_FILES)) $(wildcard $(BENCH_EXTRA_SIM)/*.v) \
	  $(BENCH_EXTRA_GATE) $(addprefix $(BENCH_EXTRA_TB)/,$(BENCH_EXTRA_TB_FILES)) \
	  --Mdir $(1)/obj -o Vbench >$(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "bench-extra: build failed"; exit 1; }
	@touch $(1)/Vbench.stamp
endef

# run_bench_extra,FOLDER,TAGS,RUNS: each run from the repository root; a run
# that fails is reported and the target fails after all runs
define bench_extra_run
	@mkdir -p $(1)/logs
	@failed=""; for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(1)/obj/Vbench +test=$$run +tags=$(2) +period_ns=1.0 >$(1)/logs/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(1)/logs/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/logs/$$run.log; then \
	    printf 'bench-extra: %-16s TAGS = %s  pass  %6.2f s\n' $$run $(2) $$seconds; \
	  else \
	    printf 'bench-extra: %-16s TAGS = %s  FAIL  %6.2f s  (%s)\n' $$run $(2) $$seconds $(1)/logs/$$run.log; \
	    grep -m 3 'BENCH FAIL' $(1)/logs/$$run.log; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-extra: failed:$$failed"; exit 1; fi
endef

.PHONY: bench-extra bench-extra-build
bench-extra: bench-extra-build
	$(call bench_extra_run,$(BENCH_EXTRA_DIR)/tags$(BENCH_EXTRA_TAGS),$(BENCH_EXTRA_TAGS),$(BENCH_EXTRA_RUNS))
ifneq ($(strip $(BENCH_EXTRA_RUNS_128)),)
	$(call bench_extra_run,$(BENCH_EXTRA_DIR)/tags128,128,$(BENCH_EXTRA_RUNS_128))
endif

bench-extra-build: $(BENCH_EXTRA_DIR)/tags$(BENCH_EXTRA_TAGS)/Vbench.stamp \
  $(if $(strip $(BENCH_EXTRA_RUNS_128)),$(BENCH_EXTRA_DIR)/tags128/Vbench.stamp)

$(BENCH_EXTRA_DIR)/tags$(BENCH_EXTRA_TAGS)/Vbench.stamp: $(BENCH_EXTRA_SOURCES) tests/bench.mk
	$(call bench_extra_build,$(BENCH_EXTRA_DIR)/tags$(BENCH_EXTRA_TAGS),$(BENCH_EXTRA_TAGS))

$(BENCH_EXTRA_DIR)/tags128/Vbench.stamp: $(BENCH_EXTRA_SOURCES) tests/bench.mk
	$(call bench_extra_build,$(BENCH_EXTRA_DIR)/tags128,128)
