# Protocol models (Rumur)

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

# The message model runs as two slices of one context and one slice of two contexts
MURPHI_RUNS := messages_2x1 messages_1x2 pipeline

.PHONY: model
model: $(MURPHI_RUNS:%=$(MURPHI_BUILD)/%.pass)

$(MURPHI_BUILD)/messages_%.m: $(MURPHI_DIR)/messages.m
	@mkdir -p $(@D)
	sed -e 's/^  SLICES: 2;/  SLICES: $(word 1,$(subst x, ,$*));/' \
	    -e 's/^  CONTEXTS: 2;/  CONTEXTS: $(word 2,$(subst x, ,$*));/' $< > $@
	grep -q '^  SLICES: $(word 1,$(subst x, ,$*));' $@
	grep -q '^  CONTEXTS: $(word 2,$(subst x, ,$*));' $@

$(MURPHI_BUILD)/pipeline.m: $(MURPHI_DIR)/pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# A run that times out exits 124, which fails the target like an error found
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.verifier
	rm -f $@
	timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q '0 error(s) found\|No error found' $(MURPHI_BUILD)/$*.log || { tail -n 40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep 'states,' $(MURPHI_BUILD)/$*.log
	touch $@
