# Murphi models

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := ownership encoder_pipeline

# The pipeline model ends when its codeword is done, so only a state with no
# rule enabled at all counts as a deadlock there.
MODEL_RUMUR_ownership :=
MODEL_RUMUR_encoder_pipeline := --deadlock-detection stuck

.PHONY: model model-clean
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_OUT)/%.c) $(MODEL_NAMES:%=$(MODEL_OUT)/%.verifier)

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass)
	@cat $^

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Fail on an error trace, a time-out, a crash or a log without its verdict
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@echo "model: checking $* (time-out $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$*.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_OUT)/$*.log"; \
	  grep -A3 'error trace for' $(MODEL_OUT)/$*.log | head -4; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$explored, $$seconds s wall" | tee $@

model-clean:
	rm -rf $(MODEL_OUT)
