# MODEL CHECKING

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# RUNS
# Each run is a model, a depth and constant settings (NAME=VALUE).
MODEL_RUNS := link_d4 link_d5 link_edge_d4 link_edge_d5 \
  allocator_d4 allocator_d5 allocator_starvation_d4 allocator_starvation_d5 \
  allocator_class_pointers_d4 allocator_class_pointers_d5

link_d4_MODEL := link
link_d4_DEPTH := 4
link_d5_MODEL := link
link_d5_DEPTH := 5
link_edge_d4_MODEL := link
link_edge_d4_DEPTH := 4
link_edge_d4_SET := EDGE_LINK=true
link_edge_d5_MODEL := link
link_edge_d5_DEPTH := 5
link_edge_d5_SET := EDGE_LINK=true
allocator_d4_MODEL := allocator
allocator_d4_DEPTH := 4
allocator_d4_SET := CHECK_STARVATION=false
allocator_d5_MODEL := allocator
allocator_d5_DEPTH := 5
allocator_d5_SET := CHECK_STARVATION=false UPSTREAM_RESETS=false
# The plan's single output pointer must still starve a VC, which shows that the check can fail.
MODEL_RUNS_FAILING := allocator_starvation_d4 allocator_starvation_d5

allocator_starvation_d4_MODEL := allocator
allocator_starvation_d4_DEPTH := 4
allocator_starvation_d5_MODEL := allocator
allocator_starvation_d5_DEPTH := 5
allocator_class_pointers_d4_MODEL := allocator
allocator_class_pointers_d4_DEPTH := 4
allocator_class_pointers_d4_SET := CLASS_POINTERS=true FREE_UPSTREAM=true WATCH_FIRST=true
allocator_class_pointers_d5_MODEL := allocator
allocator_class_pointers_d5_DEPTH := 5
allocator_class_pointers_d5_SET := CLASS_POINTERS=true FREE_UPSTREAM=true WATCH_FIRST=true

model_constant = -e 's/^  $(word 1,$(subst =, ,$(1))) : [^;]*;/  $(word 1,$(subst =, ,$(1))) : $(word 2,$(subst =, ,$(1)));/'

# A run that finds an error, times out or does not report its result counts as failed.
$(MODEL_BUILD)/%.result: $(MODEL_DIR)/model.mk $(MODEL_DIR)/link.m $(MODEL_DIR)/allocator.m
	@mkdir -p $(MODEL_BUILD)
	sed $(call model_constant,BUFFER_DEPTH=$($*_DEPTH)) $(foreach s,$($*_SET),$(call model_constant,$(s))) \
	  $(MODEL_DIR)/$($*_MODEL).m > $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$*.log | tail -n 1 | cut -d' ' -f1); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  verdict=PASS; detail=""; \
	elif [ $$rc -eq 124 ]; then \
	  verdict=FAIL; detail="time-out after $(MODEL_TIMEOUT) s"; \
	else \
	  verdict=FAIL; \
	  detail=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  [ -n "$$detail" ] || detail="verifier exit $$rc without a trace"; \
	fi; \
	echo "$* $$verdict $${states:-?} states $$seconds s $$detail" > $@

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  if echo " $(MODEL_RUNS_FAILING) " | grep -q " $$run "; then \
	    grep -q ' FAIL .*starved' $(MODEL_BUILD)/$$run.result || { echo "$$run: expected a starvation trace"; status=1; }; \
	  else \
	    grep -q ' PASS ' $(MODEL_BUILD)/$$run.result || status=1; \
	  fi; \
	done; \
	exit $$status
