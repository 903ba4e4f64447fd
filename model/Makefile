BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CC := cc
CFLAGS := -O2 -mcx16

MODELS := messages pipeline

# Switch and the failure that it must produce
PIPELINE_SWITCHES := \
  BUG_NO_READ_BYPASS:GET.hit.returns.a.stale.value \
  BUG_NO_ARMED_PUT:commit.installs.a.stale.value \
  BUG_EARLY_DECISION:commit.installs.a.stale.value \
  BUG_DISARM_AT_COMMIT_WRITE:commit.installs.a.stale.value \
  BUG_CLEAR_KEEPS_ARM:commit.installs.a.stale.value \
  BUG_NO_CLEAR_SUPPRESS:PUT.clears.the.entry.of.another.key
MESSAGES_SWITCHES := \
  SERVER_REORDERS:out.of.order \
  OTHER_OP_WRITES:stale.value \
  CPU_FETCHES_BEFORE_ARM:commit.installs.a.stale.value \
  BUG_NO_READ_BYPASS:GET.hit.returns.a.stale.value \
  BUG_NO_ARMED_PUT:commit.installs.a.stale.value \
  BUG_CLEAR_KEEPS_ARM:commit.installs.a.stale.value \
  BUG_NO_CLEAR_SUPPRESS:PUT.clears.the.entry.of.another.key

.PHONY: all model switches $(MODELS)

all model: $(MODELS) switches

# A run passes only with no error, every cover hit and within the time limit.
$(MODELS):
	mkdir -p $(BUILD)
	$(RUMUR) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	! grep 'not hit' $(BUILD)/$@.log
	grep -E 'No error found|states,' $(BUILD)/$@.log

# Each switch is turned on in a copy of its model, which must then fail with the expected message.
switches:
	mkdir -p $(BUILD)
	@set -e; for model in $(MODELS); do \
	  if [ $$model = pipeline ]; then list="$(PIPELINE_SWITCHES)"; else list="$(MESSAGES_SWITCHES)"; fi; \
	  for entry in $$list; do \
	    name=$${entry%%:*}; expect=$${entry#*:}; base=$(BUILD)/$${model}_$$name; \
	    sed "s/^\(  $$name: \)false;/\1true;/" $$model.m > $$base.m; \
	    grep -q "^  $$name: true;" $$base.m; \
	    $(RUMUR) --quiet --output $$base.c $$base.m; \
	    $(CC) $(CFLAGS) -o $$base $$base.c -lpthread; \
	    if timeout $(TIME_LIMIT) $$base > $$base.log 2>&1; then echo "$$model $$name: passed, expected a failure"; exit 1; fi; \
	    grep -q -E "$$expect" $$base.log || { echo "$$model $$name: wrong failure"; tail -20 $$base.log; exit 1; }; \
	    echo "$$model $$name: $$(grep -m1 -E 'Assertion failed|Invariant .*failed' $$base.log | sed 's/^[[:space:]]*//')"; \
	  done; \
	done
