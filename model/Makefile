# protocol and pipeline models, checked with rumur (Debian package rumur)

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 1200
MODELS = relink_protocol relink_sweep pipeline

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

all: $(MODELS:%=$(BUILD)/%.ok)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --value-type int16_t --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection off --value-type int16_t --output $@ $<

# The sweep that stops on a clean map is checked with two members, because with
# three its states are beyond the limit.
$(BUILD)/relink_sweep.m: relink_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  SWEEP_STOP : 0;/  SWEEP_STOP : 1;/' -e 's/^  MEMBERS : 3;/  MEMBERS : 2;/' $< > $@
	grep -q '^  SWEEP_STOP : 1;' $@ && grep -q '^  MEMBERS : 2;' $@ || { rm -f $@; exit 1; }

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past LIMIT seconds fails like one that finds an error. The relink
# protocol model took 562 s on one thread (16 million states), and more than 300 s on two
# threads of a shared machine.
$(BUILD)/%.ok: $(BUILD)/%
	rm -f $@
	/usr/bin/time -f "$* %e s, %M KB" -o $(BUILD)/$*.time timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -60 $(BUILD)/$*.log; cat $(BUILD)/$*.time; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired" $(BUILD)/$*.log
	cat $(BUILD)/$*.time
	touch $@

clean:
	rm -rf $(BUILD)
