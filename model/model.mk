# ------------------------------------------------------------
# model.mk
# Murphi checks of the message protocol and bank pipeline
# ------------------------------------------------------------

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODELS        := protocol pipeline
STEPPING      ?= a

RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-faults model-tools model-ref

# The Murphi compiler comes from the Debian package of that name
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# ------------------------------------------------------------
# Model checks
# ------------------------------------------------------------

# A verdict counts only when the verifier exits 0 and prints its pass line
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) model-ref

$(MODEL_BUILD)/%.pass: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@grep "rules fired" $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

# ------------------------------------------------------------
# Reference model
# ------------------------------------------------------------

# Both steppings' victim select is compared on every run. STEPPING picks
# the stepping of the table checks.
model-ref:
	python3 $(MODEL_SOURCE)/fpi_ref.py --stepping $(STEPPING)

# ------------------------------------------------------------
# Fault runs
# ------------------------------------------------------------

# Each run switches on one wrong rule in a copy and passes only when
# the verifier fails on the property that the fault breaks. The two
# deadlock faults run at a smaller size, because a liveness failure is
# reported only after the whole state space has been explored.
MODEL_FAULTS := protocol-1 protocol-2 protocol-3 protocol-4 protocol-5 \
                protocol-6 pipeline-1 pipeline-2 pipeline-3 pipeline-4 \
                pipeline-5 pipeline-6

protocol-1_EXPECT := probe missed an earlier insert
protocol-2_EXPECT := probe missed an earlier insert
protocol-3_EXPECT := probe found an ID not inserted for its fingerprint
protocol-4_EXPECT := invariant "no eviction record" failed
protocol-5_EXPECT := liveness property "every run can finish" violated
protocol-6_EXPECT := invariant "every entry held exactly once" failed
pipeline-1_EXPECT := read missed an earlier write to its row
pipeline-2_EXPECT := record compare differs from pipeline order
pipeline-3_EXPECT := invariant "write-back buffer holds at most two entries" failed
pipeline-4_EXPECT := record compare differs from pipeline order
pipeline-5_EXPECT := liveness property "every run can finish" violated
pipeline-6_EXPECT := invariant "no entry lost or duplicated" failed

protocol-5_SIZE   := s/^  LOOKUPS     : 5;/  LOOKUPS     : 3;/
pipeline-5_SIZE   := s/^  MESSAGES   : 5;/  MESSAGES   : 2;/

REF_FAULTS   := 1 2 3

ref-1_EDIT   := s/if chain == self.record_chain and way == self.record_way:/if False:/
ref-1_EXPECT := FAIL return to the recorded way
ref-2_EDIT   := s/if chain == self.record_chain and way == self.record_way:/if way == self.record_way:/
ref-2_EXPECT := FAIL first visits
ref-3_EDIT   := s/if chain == self.record_chain or way == self.record_way:/if chain == self.record_chain:/
ref-3_EXPECT := FAIL two chains alternating

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault-%.caught) \
              $(REF_FAULTS:%=$(MODEL_BUILD)/ref-fault-%.caught)

$(MODEL_BUILD)/fault-%.caught: MODEL_NAME = $(word 1,$(subst -, ,$*))
$(MODEL_BUILD)/fault-%.caught: FAULT_NUMBER = $(word 2,$(subst -, ,$*))
$(MODEL_BUILD)/fault-%.caught: $(MODEL_SOURCE)/protocol.m $(MODEL_SOURCE)/pipeline.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rm -f $@
	sed -e 's/^\(  FAULT *: \)0;/\1$(FAULT_NUMBER);/' $(if $($*_SIZE),-e '$($*_SIZE)') \
	  $(MODEL_SOURCE)/$(MODEL_NAME).m > $(MODEL_BUILD)/fault-$*.m
	grep -q '^  FAULT *: $(FAULT_NUMBER);' $(MODEL_BUILD)/fault-$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/fault-$*.c $(MODEL_BUILD)/fault-$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault-$* $(MODEL_BUILD)/fault-$*.c -lpthread
	if $(MODEL_BUILD)/fault-$* > $(MODEL_BUILD)/fault-$*.log 2>&1; then \
	  echo "fault $* was not caught"; exit 1; \
	fi
	grep -q "error(s) found" $(MODEL_BUILD)/fault-$*.log
	grep -q -F '$($*_EXPECT)' $(MODEL_BUILD)/fault-$*.log
	@echo 'fault $*: caught, $($*_EXPECT)'
	touch $@

# Each wrong B victim select is edited into a copy of the reference model,
# whose self-check must then fail with the line given
$(MODEL_BUILD)/ref-fault-%.caught: $(MODEL_SOURCE)/fpi_ref.py
	@mkdir -p $(MODEL_BUILD)
	rm -f $@
	sed -e '$(ref-$*_EDIT)' $< > $(MODEL_BUILD)/ref-fault-$*.py
	! cmp -s $< $(MODEL_BUILD)/ref-fault-$*.py
	if python3 $(MODEL_BUILD)/ref-fault-$*.py --stepping b > $(MODEL_BUILD)/ref-fault-$*.log 2>&1; then \
	  echo "fault ref-$* was not caught"; exit 1; \
	fi
	grep -q -F '$(ref-$*_EXPECT)' $(MODEL_BUILD)/ref-fault-$*.log
	@echo 'fault ref-$*: caught, $(ref-$*_EXPECT)'
	touch $@
