VIEWS_RAW := $(B)/views_raw
VIEWS_TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
STA := sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views views-checks views-checks-bad

views: $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_chains.txt \
  $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEWS)/$(DESIGN_TOP)_shift.sdc \
  $(foreach corner,$(STA_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib $(VIEWS)/$(DESIGN_TOP)_$(corner).spef)

# GDS
$(VIEWS)/$(DESIGN_TOP).gds: $(B)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlist and scan chains
$(VIEWS)/$(DESIGN_TOP).lef: $(B)/final.odb $(call stamp,$(SCRIPTS)/abstract.py)
	$(call run,views_abstract,$(PYTHON_OPENROAD) $(SCRIPTS)/abstract.py)

$(VIEWS)/$(DESIGN_TOP).v: $(B)/final.odb $(call stamp,$(COMMON) $(SCRIPTS)/views_netlist.tcl)
	$(call run,views_netlist,$(OPENROAD) $(SCRIPTS)/views_netlist.tcl)

$(VIEWS)/$(DESIGN_TOP)_chains.txt: $(B)/final.odb $(B)/reports/scan_chains.txt $(call stamp,$(SCRIPTS)/chains.py)
	$(call run,views_chains,$(PYTHON_OPENROAD) $(SCRIPTS)/chains.py)

# SDC of each mode, timed at the first corner
define views_mode
$(VIEWS)/$(DESIGN_TOP)_$(1).sdc: $(B)/final.odb $(VIEWS)/$(DESIGN_TOP)_$(FIRST_CORNER).spef $(call stamp,$(BACKEND) $(SCRIPTS)/views_sdc.tcl $(2))
	$$(call run,views_sdc_$(1),env VIEWS_MODE=$(1) VIEWS_SDC=$(2) $(OPENROAD) $(SCRIPTS)/views_sdc.tcl)
endef
$(eval $(call views_mode,func,$(SDC_FUNC)))
$(eval $(call views_mode,shift,$(SDC_SHIFT)))

# SPEF, block timing and Liberty, one session a corner
# A Liberty view reaches the views folder only once its comparison with the
# block's own timing has passed.
define views_corner
$(VIEWS)/$(DESIGN_TOP)_$(1).spef $(VIEWS_RAW)/$(DESIGN_TOP)_$(1).lib $(VIEWS_RAW)/ports_$(1).txt &: $(B)/final.odb $(call stamp,$(BACKEND) $(SCRIPTS)/views.tcl $(SCRIPTS)/port_timing.tcl $(SDC_FUNC))
	$$(call run,views_$(1),env VIEWS_CORNER=$(1) $(OPENROAD) $(SCRIPTS)/views.tcl)

$(VIEWS_RAW)/view_$(1).lib: $(VIEWS_RAW)/$(DESIGN_TOP)_$(1).lib $(VIEWS_RAW)/ports_$(1).txt $(VIEWS)/$(DESIGN_TOP)_func.sdc $(call stamp,$(SCRIPTS)/liberty.py)
	$$(call run,liberty_$(1),python3 $(SCRIPTS)/liberty.py write $$(wordlist 1,3,$$^) $$@ $(1))

$(VIEWS_RAW)/top_%_$(1).txt: $(VIEWS_RAW)/%_$(1).lib $(VIEWS_RAW)/ports_$(1).txt $(VIEWS)/$(DESIGN_TOP).v $(call stamp,$(SCRIPTS)/views_top.tcl $(SCRIPTS)/port_timing.tcl)
	$$(call run,views_top_$$*_$(1),env VIEWS_LIB=$$< VIEWS_PORTS=$$(word 2,$$^) VIEWS_NETLIST=$$(word 3,$$^) VIEWS_TOP_PORTS=$$@ $(STA) $(SCRIPTS)/views_top.tcl)

$(B)/reports/views_liberty_$(1).txt: $(VIEWS_RAW)/ports_$(1).txt $(VIEWS_RAW)/top_view_$(1).txt $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEWS_RAW)/top_$(DESIGN_TOP)_$(1).txt $(call stamp,$(SCRIPTS)/liberty.py)
	$$(call run,views_compare_$(1),python3 $(SCRIPTS)/liberty.py compare $$(wordlist 1,3,$$^) $$@ $(1) $$(word 4,$$^))

$(VIEWS)/$(DESIGN_TOP)_$(1).lib: $(VIEWS_RAW)/view_$(1).lib $(B)/reports/views_liberty_$(1).txt
	cp $$< $$@
endef
$(foreach corner,$(STA_CORNERS),$(eval $(call views_corner,$(corner))))

# own check of the abstract
views-checks: $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(B)/final.def
	python3 $(CHECKS)/lef.py $^ $(VIEWS_TECH_LEF) flow/settings.mk

# The check must fail on each faulty abstract, each for its own rule, and the
# comparison on a view with a hold arc cut short or an early arc made late.
LEF_FAULTS := obstruction_on_track:reserved_tracks pin_on_track:reserved_tracks missing_port:ports \
  repeated_port:ports wrong_side:pin_sides swapped_pins:pin_order supply_layer:supply_pins bare_layer:obstructions
LIBERTY_FAULTS := short_hold late_early

views-checks-bad: $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(B)/final.def $(VIEWS)/$(DESIGN_TOP)_$(FIRST_CORNER).lib \
  $(VIEWS_RAW)/ports_$(FIRST_CORNER).txt $(VIEWS)/$(DESIGN_TOP)_func.sdc
	@mkdir -p $(B)/bad
	python3 tests/cases/views_faults.py $(B)/bad $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP)_$(FIRST_CORNER).lib
	@for fault in $(LEF_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault#*:}; rule=$${rule//_/ }; \
	  if python3 $(CHECKS)/lef.py $(B)/bad/lef_$$name.lef $(VIEWS)/$(DESIGN_TOP).v $(B)/final.def $(VIEWS_TECH_LEF) flow/settings.mk \
	    >$(B)/bad/lef_$$name.log 2>&1; then echo "the LEF check passed an abstract with the fault $$name"; exit 1; fi; \
	  if ! grep -q "^FAIL  $$rule:" $(B)/bad/lef_$$name.log; then \
	    echo "the LEF check did not fail the rule '$$rule' on the fault $$name"; cat $(B)/bad/lef_$$name.log; exit 1; fi; \
	  echo "fault $$name: $$(grep -c '^FAIL' $(B)/bad/lef_$$name.log) rules failed, '$$rule' among them"; done
	@for fault in $(LIBERTY_FAULTS); do \
	  env VIEWS_LIB=$(B)/bad/liberty_$$fault.lib VIEWS_PORTS=$(VIEWS_RAW)/ports_$(FIRST_CORNER).txt \
	    VIEWS_NETLIST=$(VIEWS)/$(DESIGN_TOP).v VIEWS_TOP_PORTS=$(B)/bad/top_$$fault.txt \
	    $(STA) $(SCRIPTS)/views_top.tcl >$(B)/bad/top_$$fault.log 2>&1 || { cat $(B)/bad/top_$$fault.log; exit 1; }; \
	  if python3 $(SCRIPTS)/liberty.py compare $(VIEWS_RAW)/ports_$(FIRST_CORNER).txt $(B)/bad/top_$$fault.txt \
	    $(VIEWS)/$(DESIGN_TOP)_func.sdc $(B)/bad/liberty_$$fault.txt $(FIRST_CORNER) >/dev/null; \
	  then echo "the Liberty comparison passed a view with the fault $$fault"; exit 1; fi; \
	  echo "fault $$fault: $$(sed -n '/^hold time that the view hides:/{n;p}' $(B)/bad/liberty_$$fault.txt)"; done
	@echo "the checks failed on every faulty input"
