# Murphi models of the slice ordering and replay rules

MODEL_BUILD := build/model
MODEL_NAMES := slice_dram slice_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Each seeded fault undoes one rule: the write-back guard ignores a buffer
# that is claimed but not yet loaded, and the decision ignores misses decided
# in the two cycles ahead.
MODEL_FAULT_slice_dram := s/    if write_buffer_holds(l) then/    if write_buffer_holds(l) \& write_buffer.state != CLAIMED then/
MODEL_FAULT_slice_pipeline := s/(s = 2 | s = 3) & pipe\[s\].kind = MISS_MARK/false/

.PHONY: model model-fault model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler found (cc)" >&2; exit 1; }

$(MODEL_BUILD)/%: model/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 1 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$name did not finish in $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name failed, trace in $(MODEL_BUILD)/$$name.log" >&2; exit 1; fi; \
	done

# The seeded copies must fail, which shows that each model can see a broken rule.
model-fault: | model-tools
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  copy=$(MODEL_BUILD)/$${name}_fault; \
	  case $$name in \
	    slice_dram) sed '$(MODEL_FAULT_slice_dram)' model/$$name.m > $$copy.m ;; \
	    slice_pipeline) sed '$(MODEL_FAULT_slice_pipeline)' model/$$name.m > $$copy.m ;; \
	  esac; \
	  if cmp -s model/$$name.m $$copy.m; then echo "model: fault not seeded in $$name" >&2; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --output $$copy.c $$copy.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$copy > $$copy.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "error(s) found" $$copy.log; then \
	    echo "model: seeded fault in $$name was not found" >&2; exit 1; fi; \
	  echo "model: seeded fault in $$name found:" $$(grep -A2 "error trace for" $$copy.log | tail -n 1); \
	done
