# Murphi protocol models, checked with rumur (Debian package rumur)

MODEL_OUT := build/model
MODEL_NAMES := release_protocol bank_pipeline
MODEL_THREADS := 4

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_OUT)/%.c: model/%.m
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error. We also require its closing
# verdict, so that a run killed from outside fails too.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin MODEL_FORCE
	./$< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	grep -q "No error found" $@.part
	mv $@.part $@
	@sed -n '/^State Space Explored/,$$p' $@

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin
.PHONY: model MODEL_FORCE
MODEL_FORCE:
