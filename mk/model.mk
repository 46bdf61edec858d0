# SLOT PROTOCOL MODELS
MODEL_DIR     := build/model
MODEL_SOURCES := model/slot_messages.m model/slot_pipeline.m
MODEL_LIMIT   := 300
MODEL_THREADS := 4

# Run names (model.lanesN.mutM)
MODEL_RUNS := slot_messages.lanes4.mut0 slot_messages.lanes3.mut0 \
              slot_pipeline.lanes4.mut0 slot_pipeline.lanes3.mut0

# Mutants end with their expected error at both lane counts, with two exceptions. The
# pending clear moved into the write cycle is still safe in the pipeline model, and groups
# that run on across a line end can differ from the rule only at three lanes.
MODEL_MUTANTS := slot_pipeline.lanes4.mut1 slot_pipeline.lanes3.mut1 \
                 slot_pipeline.lanes4.mut2 slot_pipeline.lanes3.mut2 \
                 slot_pipeline.lanes4.mut3 slot_pipeline.lanes3.mut3 \
                 slot_pipeline.lanes3.mut4 \
                 slot_pipeline.lanes4.mut5 slot_pipeline.lanes3.mut5 \
                 slot_pipeline.lanes4.mut6 slot_pipeline.lanes3.mut6 \
                 slot_messages.lanes4.mut1 slot_messages.lanes3.mut1 \
                 slot_messages.lanes4.mut2 slot_messages.lanes3.mut2 \
                 slot_messages.lanes4.mut3 slot_messages.lanes3.mut3

model_expect.slot_pipeline.mut1 := No error found
model_expect.slot_pipeline.mut2 := read and write of one word in one cycle
model_expect.slot_pipeline.mut3 := read returns a stale or half-loaded tile
model_expect.slot_pipeline.mut4 := read returns a stale or half-loaded tile
model_expect.slot_pipeline.mut5 := deadlock
model_expect.slot_pipeline.mut6 := slot written by a load that does not own it
model_expect.slot_messages.mut1 := pending clear before the last quad write
model_expect.slot_messages.mut2 := read of a slot that holds no tile
model_expect.slot_messages.mut3 := read of a slot that is pending for its line

model_name  = $(word 1,$(subst ., ,$*))
model_lanes = $(patsubst lanes%,%,$(word 2,$(subst ., ,$*)))
model_mut   = $(patsubst mut%,%,$(word 3,$(subst ., ,$*)))
model_expected = $(model_expect.$(model_name).mut$(model_mut))

# One thread for a mutant that must fail, to get the shortest trace
model_threads = $(if $(filter 0,$(model_mut))$(findstring No error found,$(model_expected)),$(MODEL_THREADS),1)

.PHONY: model model-mutants

# One run at a time even under make -j, because each takes the whole thread share.
.NOTPARALLEL: model model-mutants
.PRECIOUS: $(MODEL_DIR)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_DIR)/%.mutant)

# VERIFIERS
# Lane count and mutation are model constants, rewritten in a copy of the source.
$(MODEL_DIR)/%.verifier: $(MODEL_SOURCES) mk/model.mk
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  LANES    : 4;/  LANES    : $(model_lanes);/' \
	    -e 's/^  MUTATION : 0;/  MUTATION : $(model_mut);/' \
	    model/$(model_name).m > $(MODEL_DIR)/$*.m
	grep -q '^  LANES    : $(model_lanes);' $(MODEL_DIR)/$*.m
	grep -q '^  MUTATION : $(model_mut);' $(MODEL_DIR)/$*.m
	rumur --quiet --threads $(model_threads) \
	    --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

# CHECKS
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.out 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -40 $(MODEL_DIR)/$*.out; echo "$*: exit status $$status"; exit 1; fi
	grep -q 'No error found' $(MODEL_DIR)/$*.out
	grep 'rules fired in' $(MODEL_DIR)/$*.out | sed 's/^[[:space:]]*/$*: /'
	mv $(MODEL_DIR)/$*.out $@

$(MODEL_DIR)/%.mutant: $(MODEL_DIR)/%.verifier
	rm -f $@
	test -n '$(model_expected)'
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.out 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ '$(model_expected)' = 'No error found' ]; then test $$status -eq 0; else test $$status -eq 1; fi
	grep -q -F '$(model_expected)' $(MODEL_DIR)/$*.out
	grep 'rules fired in' $(MODEL_DIR)/$*.out | sed 's/^[[:space:]]*/$*: $(model_expected): /'
	mv $(MODEL_DIR)/$*.out $@
