# Murphi protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300
BUILD ?= ../../build/model

# Configurations: name, model, constant settings
CONFIG_session := session
CONFIG_pipeline_data := pipeline CHECK_ORDER=0 CHECK_DEADLOCK=0 CHECK_WAIT=0
CONFIG_pipeline_order := pipeline SLOTS=1 CHECK_DATA=0

# Counterexamples: each must fail with its message
CEX_forward_none := pipeline CHECK_ORDER=0 CHECK_DEADLOCK=0 CHECK_WAIT=0 WRITTEN_FORWARD=0
CEX_forward_history := pipeline CHECK_ORDER=0 CHECK_DEADLOCK=0 CHECK_WAIT=0 WRITTEN_FORWARD=2
CEX_writeback_one := pipeline CHECK_ORDER=0 CHECK_DEADLOCK=0 CHECK_WAIT=0 WB_DEPTH=1
CEX_cut_forward := pipeline CHECK_DATA=0 CHECK_DEADLOCK=0 CHECK_WAIT=0 CUT_FORWARD=0
CEX_ingress_hold := pipeline CHECK_DATA=0 CHECK_DEADLOCK=0 CHECK_WAIT=0 INGRESS_HOLD=0
CEX_install_wait := pipeline CHECK_DATA=0 CHECK_ORDER=0 CHECK_DEADLOCK=0 INGRESS_HOLD=0
CEX_session_hold := session INGRESS_HOLD=0
CEX_discard_wait := session DISCARD_WAIT=0

MESSAGE_forward_none := segment tracked from a stale state
MESSAGE_forward_history := segment tracked from a stale state
MESSAGE_writeback_one := write-back buffer overflow
MESSAGE_cut_forward := segment behind a cut segment was not dropped
MESSAGE_ingress_hold := segment accepted after a verdict passed without it
MESSAGE_install_wait := install waits without bound behind segments of its slot
MESSAGE_session_hold := segment accepted after a verdict passed without it
MESSAGE_discard_wait := engine result for a buffer that does not expect it

CONFIGS := session pipeline_data pipeline_order
COUNTEREXAMPLES := forward_none forward_history writeback_one cut_forward ingress_hold install_wait session_hold discard_wait

.PHONY: model counterexamples clean

model: $(addprefix run-,$(CONFIGS))

counterexamples: $(addprefix cex-,$(COUNTEREXAMPLES))

# Write a configured copy of a model, build its verifier
define verifier
	@mkdir -p $(BUILD)
	@echo "model: building $(1)"
	cp $(word 1,$(2)).m $(BUILD)/$(1).m
	for setting in $(wordlist 2,99,$(2)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "model: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --counterexample-trace full --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

run-%: session.m pipeline.m
	$(call verifier,$*,$(CONFIG_$*))
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ]; then echo "model: $* FAILED after $$seconds s (status $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed in $$seconds s"

cex-%: session.m pipeline.m
	$(call verifier,cex_$*,$(CEX_$*))
	@echo "model: expecting a counterexample from $*"
	@timeout $(TIMEOUT) $(BUILD)/cex_$* > $(BUILD)/cex_$*.log 2>&1; \
	if grep -q "$(MESSAGE_$*)" $(BUILD)/cex_$*.log; then \
	  echo "model: $* gives the expected counterexample, see $(BUILD)/cex_$*.log"; \
	else \
	  echo "model: $* did not give \"$(MESSAGE_$*)\""; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
