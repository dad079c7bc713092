RUMUR = rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300
BUILD = $(abspath $(CURDIR)/../build/model)

CHECKS = messages messages-runs pipeline
MUTANTS = messages-credit messages-free messages-order pipeline-r1 pipeline-r2 pipeline-r3 \
          pipeline-history pipeline-stale pipeline-r2-empty pipeline-credit

# each verifier runs its own threads
.NOTPARALLEL:
.PHONY: all check mutants clean install-rumur $(CHECKS) $(MUTANTS)

all: check mutants

check: $(CHECKS)

mutants: $(MUTANTS)

messages messages-%: MODEL = rrob_messages.m
pipeline pipeline-%: MODEL = rrob_pipeline.m

# configurations
messages-runs: EDIT = -e 's/^  SLOTS_PER_CHUNK: 2;/  SLOTS_PER_CHUNK: 1;/'

# mutants and the check that must catch each one
messages-credit: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 1;/'
messages-credit: EXPECT = accepted ar finds no free entry
messages-free: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 2;/'
messages-free: EXPECT = chunk freed before all its beats were read
messages-order: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 3;/'
messages-order: EXPECT = r beat out of order or with wrong data
pipeline-r1: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 3;/'
pipeline-r1: EXPECT = head beat not granted three cycles after its return
pipeline-r2: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 1;/'
pipeline-r2: EXPECT = deadlock
pipeline-r3: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 2;/'
pipeline-r3: EXPECT = chunk freed while a return to it is owed
pipeline-history: EDIT = -e 's/^  HISTORY: 3;/  HISTORY: 2;/'
pipeline-history: EXPECT = head beat not granted three cycles after its return
pipeline-stale: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 5;/'
pipeline-stale: EXPECT = released beat carries stale or unwritten data
pipeline-r2-empty: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 4;/'
pipeline-r2-empty: EXPECT = beat released out of order
pipeline-credit: EDIT = -e 's/^  MUTATION: 0;/  MUTATION: 6;/'
pipeline-credit: EXPECT = accepted ar finds no free entry

install-rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# a variant must differ from its model, so that a constant renamed in the model cannot
# quietly turn a mutant back into the original
define generate
@mkdir -p $(BUILD)
sed -e '' $(EDIT) $(MODEL) > $(BUILD)/$@.m
@test -z "$(EDIT)" || ! cmp -s $(MODEL) $(BUILD)/$@.m || { echo "$@: edit did not apply"; exit 1; }
$(RUMUR) --quiet --threads $(1) --output $(BUILD)/$@.c $(BUILD)/$@.m
$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
endef

$(CHECKS): | install-rumur
	$(call generate,$(THREADS))
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || \
	  { tail -n 30 $(BUILD)/$@.log; echo "$@: FAIL, log in $(BUILD)/$@.log"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log && ! grep -q 'not hit' $(BUILD)/$@.log || \
	  { echo "$@: FAIL, log in $(BUILD)/$@.log"; exit 1; }
	@echo "$@: pass, $$(grep -E 'states, [0-9]+ rules fired in' $(BUILD)/$@.log | sed 's/^[[:space:]]*//')"

# mutants use one thread, so that the counterexample is the shortest and the same every run
$(MUTANTS): | install-rumur
	$(call generate,1)
	@if timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then \
	  echo "$@: FAIL, no counterexample"; exit 1; fi
	@grep -q '$(EXPECT)' $(BUILD)/$@.log || \
	  { tail -n 30 $(BUILD)/$@.log; echo "$@: FAIL, not caught by: $(EXPECT)"; exit 1; }
	@echo "$@: caught ($(EXPECT)) after $$(grep -c '^Rule' $(BUILD)/$@.log) steps, trace in $(BUILD)/$@.log"

clean:
	rm -rf $(BUILD)
