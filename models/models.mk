MODEL_BUILD := build/models
MODEL_NAMES := read_protocol line_buffer_pipeline
MODEL_SECONDS := 300

.PHONY: model model-checker

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-checker:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: models/%.m | model-checker
	mkdir -p $(@D)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# an unhit cover also makes the verifier exit non-zero
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || { grep -E -A2 'error trace for|not hit' $@.run; grep -E '^(Startstate|Rule)' $@.run; exit 1; }
	grep -q 'No error found' $@.run
	grep -E 'cover|states,' $@.run
	mv $@.run $@
