MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_CONFIGS := protocol protocol_short_drain protocol_stray_by_bitmap \
                 lane_tags2 lane_tags3 lane_limit5 lane_limit7 lane_hit_waits

# source, constant settings, and the verdict: pass, or a regular expression
# that the error report must match
protocol_source := protocol
protocol_expect := pass

protocol_short_drain_source := protocol
protocol_short_drain_settings := SHORT_DRAIN=1
protocol_short_drain_expect := Assertion failed: .*response from before the reset taken as data

protocol_stray_by_bitmap_source := protocol
protocol_stray_by_bitmap_settings := STRAY_BY_BITMAP=1
protocol_stray_by_bitmap_expect := Assertion failed: .*stray response taken as data

lane_tags2_source := lane
lane_tags2_expect := pass

# cut down to finish within MODEL_TIMEOUT
lane_tags3_source := lane
lane_tags3_settings := TAGS=3 WALKER_LIMIT=6 PATH_SLOTS=1 ABNORMAL=0 OUTPUT_STALLS=0 CHECK_LIVENESS=0
lane_tags3_expect := pass

lane_limit5_source := lane
lane_limit5_settings := WALKER_LIMIT=5 CHECK_LIVENESS=0
lane_limit5_expect := pass

lane_limit7_source := lane
lane_limit7_settings := WALKER_LIMIT=7 CHECK_LIVENESS=0
lane_limit7_expect := ^[[:space:]]+deadlock$$

lane_hit_waits_source := lane
lane_hit_waits_settings := HIT_WAITS=1 CHECK_LIVENESS=0
lane_hit_waits_expect := ^[[:space:]]+deadlock$$

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

.PHONY: model
model: $(MODEL_CONFIGS:%=$(MODEL_BUILD)/%.verdict)

# each verifier already runs MODEL_THREADS threads
.NOTPARALLEL: model
.SECONDARY: $(foreach suffix,m c verifier,$(MODEL_CONFIGS:%=$(MODEL_BUILD)/%.$(suffix)))

$(foreach config,$(MODEL_CONFIGS),$(eval $(MODEL_BUILD)/$(config).m: model/$($(config)_source).m model/model.mk))

$(MODEL_BUILD)/%.m:
	@mkdir -p $(MODEL_BUILD)
	$(if $($*_settings),sed $(foreach setting,$($*_settings),-e 's/^  $(call model_name,$(setting)): [0-9]*;/  $(call model_name,$(setting)): $(call model_value,$(setting));/'),cat) $(firstword $^) > $@.tmp
	@for setting in $($*_settings); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@.tmp || { echo "$*: no constant for $$setting"; rm -f $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.verdict: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no verdict within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ '$($*_expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "$*: FAIL, expected no error ($$explored), see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: pass, $$explored" | tee $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qE '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	    echo "$*: FAIL, expected an error matching '$($*_expect)', see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: failed as expected, $$explored" | tee $@; \
	fi
