BUILD := ../build/model
THREADS ?= 1
LIMIT := 300
MODELS := rob_messages rob_pipeline

.PHONY: all clean $(MODELS)
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS)

# RUN
# A verifier that finds an error, stops early or runs past the limit fails the target.
$(MODELS): %: $(BUILD)/%
	@echo "$@: checking, limit $(LIMIT) s"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*/$@: /'; \
	if [ $$status -eq 124 ]; then echo "$@: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: error: /'; \
	  echo "$@: FAILED, trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: passed"

# BUILD
# Deadlock is checked by each model's liveness property. Rumur's own check would take a quiet idle state for one.
$(BUILD)/%.c: %.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
