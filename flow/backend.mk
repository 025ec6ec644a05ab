include flow/backend_settings.mk

export $(filter STA_% CTS_% GRT_% DRT_% ECO_% FINISH_%,$(.VARIABLES))

BACKEND := $(COMMON) $(SCRIPTS)/corners.tcl
BACKEND_VARS := STA_% SYNTH_MACROS FLOOR_PAD_SITES ROUTE_% $(COMMON_VARS)
BACKEND_SETTINGS := flow/settings.mk flow/backend_settings.mk
VIEWS := $(B)/views
# build folder of the ECO's second pass (see below)
E2 := $(B)/eco2
FIRST_CORNER := $(firstword $(STA_CORNERS))
PYTHON_OPENROAD := openroad -python -no_init -no_splash -exit -threads $(THREADS)

.PHONY: cts groute route eco finish cts-checks groute-checks backend-checks backend-checks-bad eco-checks route-picture

cts: $(B)/8_cts.odb
groute: $(B)/9_groute.odb
route: $(B)/9_route.odb
eco: $(B)/11_eco.odb $(B)/reports/eco_after.txt $(E2)/reports/eco_after.txt
finish: $(B)/final.odb

# clock tree, in two sessions: the tree builder (tree.tcl), then the
# balancing and repair (cts.tcl)
$(B)/sig/tree: $(B)/7_place.odb $(BACKEND) $(SCRIPTS)/tree.tcl $(SCRIPTS)/gated_leaves.tcl FORCE
	$(call sign,$(BACKEND_VARS) CTS_% REPAIR_% MACRO_HALO_UM)

$(B)/8_tree.odb: $(B)/sig/tree
	$(call run,tree,$(OPENROAD) $(SCRIPTS)/tree.tcl)

$(B)/sig/cts: $(B)/8_tree.odb $(BACKEND) $(SCRIPTS)/cts.tcl $(SCRIPTS)/reports.tcl $(SDC_FUNC) FORCE
	$(call sign,$(BACKEND_VARS) CTS_% REPAIR_% MACRO_HALO_UM)

$(B)/8_cts.odb: $(B)/sig/cts
	$(call run,cts,$(OPENROAD) $(SCRIPTS)/cts.tcl)

# global route and its repair
$(B)/sig/groute: $(B)/8_cts.odb $(BACKEND) $(SCRIPTS)/route.tcl $(SCRIPTS)/trunk_guides.tcl $(SCRIPTS)/reports.tcl $(SDC_FUNC) FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS CTS_SETUP_MARGIN_PS CTS_HOLD_MARGIN_PS REPAIR_% GRT_%)

$(B)/9_groute.odb: $(B)/sig/groute
	$(call run,groute,env ROUTE_STEP=global $(OPENROAD) $(SCRIPTS)/route.tcl)

# detailed route
$(B)/sig/route: $(B)/9_groute.odb $(BACKEND) $(SCRIPTS)/route.tcl FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS GRT_% DRT_%)

$(B)/9_route.odb: $(B)/sig/route
	$(call run,route,env ROUTE_STEP=detail openroad -no_init -no_splash -exit -threads $(DRT_THREADS) $(SCRIPTS)/route.tcl)

# engineering change on the routed database, timed on extracted wires
$(B)/9_route.spef: $(B)/9_route.odb $(call stamp,$(COMMON) $(SCRIPTS)/eco_extract.tcl)
	$(call run,eco_extract,$(OPENROAD) $(SCRIPTS)/eco_extract.tcl)

$(B)/sig/eco: $(B)/9_route.odb $(B)/9_route.spef $(BACKEND) $(SCRIPTS)/eco.tcl $(SCRIPTS)/trunk_guides.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/clock_skew.tcl $(SDC_FUNC) FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS GRT_% DRT_% ECO_%)

$(B)/10_eco_place.odb: $(B)/sig/eco
	$(call run,eco,$(OPENROAD) $(SCRIPTS)/eco.tcl)

$(B)/sig/eco_route: $(B)/10_eco_place.odb $(COMMON) $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_route.sh FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS DRT_% ECO_ROUTE_TRIES ECO_ROUTE_ROUNDS ECO_ROUTE_WIDE_ROUNDS ECO_ROUTE_WINDOW_UM)

$(B)/10_eco.odb: $(B)/sig/eco_route
	$(call run,eco_route,bash $(SCRIPTS)/eco_route.sh)

$(B)/reports/eco_after.txt: $(B)/10_eco.odb $(call stamp,$(BACKEND) $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/clock_slew.tcl $(SDC_FUNC))
	$(call run,eco_report,$(OPENROAD) $(SCRIPTS)/eco_report.tcl)

# second pass of the ECO, on the first pass's routed database
# The first pass times the nets that it makes without wires: on run r11 its
# hold repair read the macro clock through the new repeater about 12 ps
# early and left FF hold at -5.3 ps on lane 0's path buffer. The second pass
# runs the same scripts in $(E2), whose 9_route.odb is the first pass's
# 10_eco.odb and whose route_drc.rpt is the first pass's last routing report,
# so that every repair is timed on extracted wires; its 10_eco.odb becomes
# 11_eco.odb. Its logs are eco2_* under $(B)/logs and its reports lie under
# $(E2)/reports.
$(E2)/9_route.odb: $(B)/10_eco.odb
	@mkdir -p $(E2)/reports $(E2)/logs
	cp "$$(ls $(B)/reports/eco_drc_round*.rpt | sort -V | tail -n 1)" $(E2)/reports/route_drc.rpt
	cp $< $@.new && mv $@.new $@

$(E2)/9_route.spef: $(E2)/9_route.odb $(call stamp,$(COMMON) $(SCRIPTS)/eco_extract.tcl)
	$(call run,eco2_extract,env BUILD_DIR=$(E2) $(OPENROAD) $(SCRIPTS)/eco_extract.tcl)

$(E2)/sig/eco: $(E2)/9_route.odb $(E2)/9_route.spef $(BACKEND) $(SCRIPTS)/eco.tcl $(SCRIPTS)/trunk_guides.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/clock_skew.tcl $(SDC_FUNC) FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS GRT_% DRT_% ECO_%)

$(E2)/10_eco_place.odb: $(E2)/sig/eco
	$(call run,eco2,env BUILD_DIR=$(E2) $(OPENROAD) $(SCRIPTS)/eco.tcl)

$(E2)/sig/eco_route: $(E2)/10_eco_place.odb $(COMMON) $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_route.sh FORCE
	$(call sign,$(BACKEND_VARS) CTS_TRUNK_LAYERS DRT_% ECO_ROUTE_TRIES ECO_ROUTE_ROUNDS ECO_ROUTE_WIDE_ROUNDS ECO_ROUTE_WINDOW_UM)

$(E2)/10_eco.odb: $(E2)/sig/eco_route
	$(call run,eco2_route,env BUILD_DIR=$(E2) bash $(SCRIPTS)/eco_route.sh)

$(E2)/reports/eco_after.txt: $(E2)/10_eco.odb $(call stamp,$(BACKEND) $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/clock_slew.tcl $(SDC_FUNC))
	$(call run,eco2_report,env BUILD_DIR=$(E2) $(OPENROAD) $(SCRIPTS)/eco_report.tcl)

$(B)/11_eco.odb: $(E2)/10_eco.odb
	cp $< $@.new && mv $@.new $@

# fill, database, GDS and picture
$(B)/sig/finish: $(B)/11_eco.odb $(COMMON) $(SCRIPTS)/finish.tcl $(SCRIPTS)/stream.py FORCE
	$(call sign,FINISH_% SYNTH_MACROS $(COMMON_VARS))

$(B)/final.odb $(B)/final.def $(B)/final.gds $(B)/final.png &: $(B)/sig/finish
	$(call run,finish,$(OPENROAD) $(SCRIPTS)/finish.tcl)

define corner_rules
$(B)/reports/final_latencies_$(1).txt: $(VIEWS)/$(DESIGN_TOP)_$(1).spef $(call stamp,$(SCRIPTS)/timing.tcl)
	$$(call run,timing_final_$(1),env TIMING_STAGE=final TIMING_CORNER=$(1) $(OPENROAD) $(SCRIPTS)/timing.tcl)

$(B)/reports/8_cts_latencies_$(1).txt: $(B)/8_cts.odb $(call stamp,$(BACKEND) $(SCRIPTS)/timing.tcl $(SDC_FUNC))
	$$(call run,timing_cts_$(1),env TIMING_STAGE=8_cts TIMING_CORNER=$(1) $(OPENROAD) $(SCRIPTS)/timing.tcl)
endef
$(foreach corner,$(STA_CORNERS),$(eval $(call corner_rules,$(corner))))

# rule figures, SLVT share and clock skew
$(B)/reports/%_rules.json: $(B)/%.odb $(call stamp,$(SCRIPTS)/dump_rules.py)
	$(call run,rules_$*,env DUMP_STAGE=$* $(PYTHON_OPENROAD) $(SCRIPTS)/dump_rules.py)

# picture of the routed block (macros, cells, wires on M6 and M7, the clock
# trunk in red), from the rule checks' layout facts; doc/route.png is a copy
route-picture: $(B)/route.png
$(B)/route.png: $(B)/reports/final_rules.json $(call stamp,$(SCRIPTS)/route_picture.py)
	$(call run,route_picture,klayout -zz -rd layout=$< -rd png=$@ -r $(SCRIPTS)/route_picture.py)

# trunk share estimated from the global route
groute-checks: $(B)/reports/9_groute_rules.json
	python3 $(CHECKS)/rules.py --estimate $< $(BACKEND_SETTINGS)

# every check runs and reports, and the target fails at the end if any failed
backend-checks: $(B)/reports/final_rules.json $(foreach corner,$(STA_CORNERS),$(B)/reports/final_latencies_$(corner).txt)
	@status=0; \
	python3 $(CHECKS)/rules.py $(B)/reports/final_rules.json $(BACKEND_SETTINGS) || status=1; \
	python3 $(CHECKS)/slvt.py $(B)/reports/final_rules.json $(BACKEND_SETTINGS) || status=1; \
	python3 $(CHECKS)/skew.py $(BACKEND_SETTINGS) -- $(foreach corner,$(STA_CORNERS),$(B)/reports/final_latencies_$(corner).txt) || status=1; \
	exit $$status

cts-checks: $(B)/reports/8_cts_rules.json $(foreach corner,$(STA_CORNERS),$(B)/reports/8_cts_latencies_$(corner).txt)
	@status=0; \
	python3 $(CHECKS)/slvt.py $(B)/reports/8_cts_rules.json $(BACKEND_SETTINGS) || status=1; \
	python3 $(CHECKS)/skew.py $(BACKEND_SETTINGS) -- $(foreach corner,$(STA_CORNERS),$(B)/reports/8_cts_latencies_$(corner).txt) || status=1; \
	exit $$status

# the ECO stage routed its nets without violation and was timed at every
# corner (it fails when the stage fell back to the routed database)
eco-checks: $(B)/reports/eco_after.txt $(E2)/reports/eco_after.txt
	@status=0; \
	echo "first pass:"; python3 $(CHECKS)/eco.py $(BACKEND_SETTINGS) -- $(B)/reports || status=1; \
	echo "second pass:"; python3 $(CHECKS)/eco.py $(BACKEND_SETTINGS) -- $(E2)/reports || status=1; \
	exit $$status

# every check must fail on a copy of its input with one fault put in
backend-checks-bad: $(B)/reports/final_rules.json $(foreach corner,$(STA_CORNERS),$(B)/reports/final_latencies_$(corner).txt) \
  $(B)/reports/eco_after.txt
	@mkdir -p $(B)/bad
	python3 $(CHECKS)/tamper.py $(B)/bad $(B)/reports/final_rules.json $(B)/reports/final_latencies_$(FIRST_CORNER).txt
	@for fault in trunk padding track slvt; do \
	  if python3 $(CHECKS)/$$( [ $$fault = slvt ] && echo slvt || echo rules ).py $(B)/bad/$$fault.json $(BACKEND_SETTINGS); \
	  then echo "the check passed a layout with a $$fault fault"; exit 1; fi; done
	@if python3 $(CHECKS)/skew.py $(BACKEND_SETTINGS) -- $(B)/bad/skew.txt; \
	then echo "the check passed a skewed tree"; exit 1; fi
	@if python3 $(CHECKS)/skew.py $(BACKEND_SETTINGS) -- $(B)/bad/macro_window.txt; \
	then echo "the check passed a macro clocked after the register mean"; exit 1; fi
	python3 tests/cases/eco_faults.py $(B)/reports $(B)/bad
	@for fault in fallback violations corner clock; do \
	  if python3 $(CHECKS)/eco.py $(BACKEND_SETTINGS) -- $(B)/bad/eco_$$fault >$(B)/bad/eco_$$fault.log 2>&1; \
	  then echo "the ECO check passed reports with the fault $$fault"; exit 1; fi; done
	@echo "every check failed on its faulty input"

# sign-off
# The own checks run beside the command, each whatever the others give. A
# miss of either kind must stand in signoff/pending, an own check's under its
# target's name.
OWN_CHECKS := checks backend-checks backend-checks-bad eco-checks sim-checks sim-checks-bad views-checks views-checks-bad
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)

.PHONY: signoff own-checks
own-checks: views
	@mkdir -p $(B)/logs $(B)/reports
	@rm -f $(B)/reports/own_checks.txt
	@for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target >$(B)/logs/own_$$target.log 2>&1; \
	  then echo "$$target pass"; else echo "$$target fail"; fi | tee -a $(B)/reports/own_checks.txt; done

signoff: $(B)/final.odb $(B)/reports/eco_after.txt $(E2)/reports/eco_after.txt
	@$(MAKE) --no-print-directory own-checks >$(B)/logs/own_all.log 2>&1 & own=$$!; \
	$(SIGNOFF) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$own; \
	if [ ! -s $(B)/reports/own_checks.txt ]; then \
	  echo "the own checks wrote no report; see $(B)/logs/own_all.log"; exit 1; fi; \
	cat $(B)/reports/own_checks.txt; \
	for target in $$(awk '$$2 == "fail" {print $$1}' $(B)/reports/own_checks.txt); do \
	  if grep -q "^$$target[[:space:]]" signoff/pending 2>/dev/null; \
	  then echo "own check $$target failed, listed in signoff/pending"; \
	  else echo "own check $$target failed and is not in signoff/pending"; status=1; fi; done; \
	exit $$status
