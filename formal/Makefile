# ============================================================================
# Makefile  model checking of the Murphi models
# ============================================================================
HERE      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_DIR ?= $(HERE)
OUT       ?= $(abspath $(HERE)/../build/formal)

RUMUR     ?= rumur
CC        := cc
CFLAGS    := -O2 -mcx16 -pthread
THREADS   ?= 3
LIMIT     ?= 300

MODELS    := $(sort $(basename $(notdir $(wildcard $(MODEL_DIR)/*.m))))

.PHONY: all tools fault clean

all: tools $(addprefix run-,$(MODELS))
	@echo "formal: $(words $(MODELS)) models passed"

tools:
	@command -v $(RUMUR) > /dev/null || { echo "formal: FAIL, $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "formal: FAIL, $(CC) not found"; exit 1; }
	@test -n "$(MODELS)" || { echo "formal: FAIL, no model in $(MODEL_DIR)"; exit 1; }
	@mkdir -p $(OUT)

# ----------------------------------------------------------------------------
# Generate, compile and run one model
# ----------------------------------------------------------------------------
$(OUT)/%.c: $(MODEL_DIR)/%.m | tools
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier must print its clean status and a parsed summary line, any
# other ending (error trace, deadlock, time-out, crash) fails the target.
run-%: $(OUT)/% | tools
	@log=$(OUT)/$*.log; \
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $$log 2>&1; status=$$?; \
	finish=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no result within $(LIMIT) s, see $$log"; exit 1; \
	fi; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log | tail -1); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $$log || [ -z "$$summary" ]; then \
	  echo "$*: FAIL, exit $$status, see $$log"; \
	  grep -m 3 -iE 'error|deadlock|failed|invariant' $$log; \
	  exit 1; \
	fi; \
	echo "$*: pass, $$(echo $$summary), wall $$((finish - start)) s"

.PRECIOUS: $(OUT)/%.c $(OUT)/%

# ----------------------------------------------------------------------------
# Planted fault: one switch of a model set to a bad value
# ----------------------------------------------------------------------------
# make fault MODEL=unionfind SWITCH=RECORD_TAKE_A VALUE=false
# The target passes only when the verifier stops with an error trace.
FAULT_NAME = $(MODEL)_$(SWITCH)_$(VALUE)

fault: | tools
	@test -n "$(MODEL)" -a -n "$(SWITCH)" -a -n "$(VALUE)" || { echo "fault: FAIL, set MODEL, SWITCH and VALUE"; exit 1; }
	@test "$$(grep -cE '^  $(SWITCH) *:' $(MODEL_DIR)/$(MODEL).m)" = 1 || { echo "fault: FAIL, no switch $(SWITCH) in $(MODEL).m"; exit 1; }
	sed -E 's/^(  $(SWITCH) *: *)[^;]*;/\1$(VALUE);/' $(MODEL_DIR)/$(MODEL).m > $(OUT)/$(FAULT_NAME).m
	$(RUMUR) --quiet --threads $(THREADS) --output $(OUT)/$(FAULT_NAME).c $(OUT)/$(FAULT_NAME).m
	$(CC) $(CFLAGS) -o $(OUT)/$(FAULT_NAME) $(OUT)/$(FAULT_NAME).c
	@log=$(OUT)/$(FAULT_NAME).log; \
	start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$(FAULT_NAME) > $$log 2>&1; status=$$?; \
	finish=$$(date +%s); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log | tail -1); \
	if [ $$status -eq 124 ] || grep -q 'No error found\.' $$log || [ -z "$$summary" ]; then \
	  echo "$(FAULT_NAME): FAIL, not caught, exit $$status, see $$log"; exit 1; \
	fi; \
	echo "$(FAULT_NAME): caught, $$(grep -m 1 -E 'failed|[Dd]eadlock' $$log | sed -E 's/^[[:space:]]+//')"; \
	echo "$(FAULT_NAME): $$(echo $$summary), wall $$((finish - start)) s"

clean:
	rm -f $(addprefix $(OUT)/,$(MODELS)) $(addprefix $(OUT)/,$(addsuffix .c,$(MODELS))) \
	      $(addprefix $(OUT)/,$(addsuffix .log,$(MODELS)))
	rm -f $(OUT)/*_*_*
