RUMUR = rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300
BUILD = $(abspath $(CURDIR)/../build/model)

CHECKS = messages messages-runs pipeline pipeline-burst pipeline-deep
MUTANTS = messages-credit messages-free messages-order pipeline-r1 pipeline-history pipeline-r2 \
          pipeline-r3 pipeline-f1 pipeline-f1-stored pipeline-refresh pipeline-lookup pipeline-hold \
          pipeline-bank pipeline-credit

# each verifier runs its own threads
.NOTPARALLEL:
.PHONY: all check mutants clean install-rumur $(CHECKS) $(MUTANTS)

all: check mutants

check: $(CHECKS)

mutants: $(MUTANTS)

messages messages-%: MODEL = rrob_messages.m
pipeline pipeline-%: MODEL = rrob_pipeline.m

# configurations
messages-runs: SET = SLOTS_PER_CHUNK=1
pipeline-burst: SET = CHUNKS=4
# five requests on one queue reach a refresh asked for during a refresh, and one-beat requests
# keep the run inside the time-out
DEEP = QUEUES=1 ENTRIES=5 CHUNKS=5 MAX_BEATS=1
pipeline-deep: SET = $(DEEP)

# mutants and the check that must catch each one
messages-credit: SET = MUTATION=1
messages-credit: EXPECT = accepted ar finds no free entry
messages-free: SET = MUTATION=2
messages-free: EXPECT = chunk freed before all its beats were read
messages-order: SET = MUTATION=3
messages-order: EXPECT = r beat out of order or with wrong data
pipeline-r1: SET = MUTATION=3
pipeline-r1: EXPECT = head beat not granted in the cycle after its return
pipeline-history: SET = MUTATION=5
pipeline-history: EXPECT = released beat carries the data of another beat
pipeline-r2: SET = MUTATION=1
pipeline-r2: EXPECT = beat released out of order
pipeline-r3: SET = MUTATION=2
pipeline-r3: EXPECT = chunk freed while a return to it is owed
# the interface lets a stray at the reservation edge be stored, so the hang shows only with
# the stricter drop check off
pipeline-f1: SET = MUTATION=4 DROP_CHECK=false
pipeline-f1: EXPECT = deadlock
pipeline-f1-stored: SET = MUTATION=4
pipeline-f1-stored: EXPECT = stray return sampled at the reservation edge is stored
pipeline-refresh: SET = MUTATION=7 $(DEEP)
pipeline-refresh: EXPECT = entry freed twice
pipeline-lookup: SET = MUTATION=9 $(DEEP)
pipeline-lookup: EXPECT = chunk freed while a return to it is owed
pipeline-hold: SET = MUTATION=10 $(DEEP)
pipeline-hold: EXPECT = returned beat waits a cycle after a grant of its queue
pipeline-bank: SET = MUTATION=8
pipeline-bank: EXPECT = sram read meets a write to its bank
pipeline-credit: SET = MUTATION=6
pipeline-credit: EXPECT = accepted ar finds no free entry

install-rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# every setting must change a constant of the model, so that a renamed constant cannot quietly
# turn a mutant back into the original
define generate
@mkdir -p $(BUILD)
cp $(MODEL) $(BUILD)/$@.m
@for setting in $(SET); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  grep -q "^  $$name: " $(BUILD)/$@.m && ! grep -q "^  $$name: $$value;" $(BUILD)/$@.m || \
    { echo "$@: cannot set $$setting"; exit 1; }; \
  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$@.m; \
done
$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(1) --output $(BUILD)/$@.c $(BUILD)/$@.m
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
