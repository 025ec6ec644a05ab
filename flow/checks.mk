# simulation checks
# inputs are not prerequisites, so that a check never starts the flow that
# writes them. A missing netlist or report fails the check instead.
SIM_CHECKS := $(B)/checks
SIM_NETLIST := $(B)/views/$(DESIGN_TOP).v
SIM_TOP_RTL := $(filter %/$(DESIGN_TOP).sv,$(DESIGN_FILES))
SIM_FEEDTHROUGH_RTL := $(filter %/rwe_feedthrough.sv,$(DESIGN_FILES))

.PHONY: sim-checks sim-checks-bad scan-sim reset-sim feedthrough-sim loop-latency

sim-checks: scan-sim reset-sim feedthrough-sim loop-latency

scan-sim:
	python3 $(CHECKS)/scan_sim.py $(SIM_NETLIST) $(B)/reports/scan_chains.txt $(SIM_CHECKS)/scan

reset-sim: sources
	python3 $(CHECKS)/reset_sim.py $(SIM_CHECKS)/reset --rtl $(DESIGN_FILES) --netlist $(B)/1_synth.v

feedthrough-sim: sources
	python3 $(CHECKS)/feedthrough_sim.py $(SIM_CHECKS)/feedthrough --netlist $(SIM_NETLIST) --rtl $(DESIGN_FILES)

loop-latency: sources
	python3 $(CHECKS)/loop_latency.py --folder $(SIM_CHECKS)/loop

# every check must fail on its faulty input
sim-checks-bad: sources
	python3 $(CHECKS)/sim_faults.py $(B)/bad $(SIM_NETLIST) $(SIM_TOP_RTL) $(SIM_FEEDTHROUGH_RTL)
	@if python3 $(CHECKS)/scan_sim.py $(B)/bad/scan_netlist.v $(B)/reports/scan_chains.txt $(SIM_CHECKS)/bad/scan; \
	then echo "scan-sim passed a netlist with a cut chain and an inverted chain"; exit 1; fi
	@if python3 $(CHECKS)/reset_sim.py $(SIM_CHECKS)/bad/reset \
	  --rtl $(patsubst $(SIM_TOP_RTL),$(B)/bad/$(notdir $(SIM_TOP_RTL)),$(DESIGN_FILES)); \
	then echo "reset-sim passed an output forced to X"; exit 1; fi
	@if python3 $(CHECKS)/feedthrough_sim.py $(SIM_CHECKS)/bad/feedthrough --netlist $(SIM_NETLIST) \
	  --rtl $(patsubst $(SIM_FEEDTHROUGH_RTL),$(B)/bad/$(notdir $(SIM_FEEDTHROUGH_RTL)),$(DESIGN_FILES)); \
	then echo "feedthrough-sim passed a three-stage feedthrough"; exit 1; fi
	@if python3 $(CHECKS)/loop_latency.py --log tests/cases/loop_latency_8.log; \
	then echo "loop-latency passed a loop latency of 8 cycles"; exit 1; fi
	@echo "every check failed on its faulty input"
