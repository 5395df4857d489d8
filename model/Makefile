# protocol and pipeline models, checked with rumur (Debian package rumur)

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 1200
MODELS = relink_protocol relink_sweep relink_sweep3 pipeline

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

all: $(MODELS:%=$(BUILD)/%.ok)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --value-type int16_t --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection off --value-type int16_t --output $@ $<

# The sweep that stops on a clean map is checked in two smaller copies of the relink
# protocol model, because with three members its states are beyond the limit. The second
# has three buckets, the fewest at which the clean count can fill while a sweep of a marked
# word is in flight, and one planned move. Each edit must change its line, or the copy is
# not made.
SWEEP_EDITS = -e 's/^  SWEEP_STOP : 0;/  SWEEP_STOP : 1;/' -e 's/^  MEMBERS : 3;/  MEMBERS : 2;/'
SWEEP3_EDITS = $(SWEEP_EDITS) -e 's/^  BUCKETS : 2;/  BUCKETS : 3;/' \
  -e 's/^startstate "two moves" begin reset(2, 0); end;/startstate "one move" begin reset(1, 0); end;/' \
  -e '/^startstate "two falls"/d' -e '/^startstate "a move and a fall"/d'

$(BUILD)/relink_sweep.m: relink_protocol.m
	mkdir -p $(BUILD)
	sed $(SWEEP_EDITS) $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = 4 || { rm -f $@; exit 1; }

$(BUILD)/relink_sweep3.m: relink_protocol.m
	mkdir -p $(BUILD)
	sed $(SWEEP3_EDITS) $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" = 10 || { rm -f $@; exit 1; }

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past LIMIT seconds fails like one that finds an error. The relink
# protocol model took 562 to 618 s on one thread of a shared machine (16 million states),
# and more than 300 s on two threads.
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
