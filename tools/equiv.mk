# ------------------------------------------------------------
# equiv.mk
# Equivalence of each level's netlists with the RTL
# ------------------------------------------------------------

.PHONY: equiv equiv-selftest equiv-fpi_slice equiv-fpi_top \
        equiv-synth-fpi_slice equiv-final-fpi_slice equiv-synth-fpi_top equiv-final-fpi_top

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_THREADS ?= 2

# Wall budgets in seconds, after which the checker stops and the run fails
EQUIV_WALL_fpi_slice ?= 900
EQUIV_WALL_fpi_top   ?= 1800

# The later netlist is the routed one. With EQUIV_STAGE=place it is written
# from the placed database instead, which already holds the scan chains.
EQUIV_STAGE ?= route

equiv_final = $(if $(filter place,$(EQUIV_STAGE)),$(EQUIV_DIR)/$(1)/place.v,$(BUILD)/$(1)/final.v)

EQUIV_FINAL_fpi_slice ?= $(call equiv_final,fpi_slice)
EQUIV_FINAL_fpi_top   ?= $(call equiv_final,fpi_top)

# A black box is compared at its pins, so its timing view stays out
equiv_env = EQUIV_DIR=$(EQUIV_DIR) \
            EQUIV_RTL="$($(1)_RTL)" \
            EQUIV_LIBERTY="$(filter-out $(foreach box,$($(1)_BLACKBOX),%/$(box)_SS.lib),$($(1)_LIBERTY))" \
            EQUIV_BLACKBOXES="$($(1)_BLACKBOX)" \
            EQUIV_STAGES=$(BUILD)/$(1)/synth_hints \
            EQUIV_THREADS=$(EQUIV_THREADS) \
            EQUIV_WALL=$(EQUIV_WALL_$(1))

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------

define equiv_level

$(EQUIV_DIR)/$(1)/place.v: $(BUILD)/$(1)/place.odb tools/equiv/write_netlist.tcl
	@mkdir -p $$(@D)
	@EQUIV_DB=$$< EQUIV_NETLIST=$$@ laypnr -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	    -log $(EQUIV_DIR)/$(1)/place_netlist.log tools/equiv/write_netlist.tcl > /dev/null 2>&1 || \
	    { rm -f $$@; echo "no netlist from $$<"; exit 1; }

equiv-synth-$(1): $(BUILD)/$(1)/synth.v
	@$(call equiv_env,$(1)) tools/equiv/prove.sh $(1) synth $$<

equiv-final-$(1): $(BUILD)/$(1)/synth.v $(EQUIV_FINAL_$(1))
	@$(call equiv_env,$(1)) tools/equiv/prove.sh $(1) final $(EQUIV_FINAL_$(1)) --scan

# Both netlists are tried, the second also when the first fails
equiv-$(1):
	@failed=0; \
	for netlist in synth final; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-$$$$netlist-$(1) || failed=1; \
	done; \
	test $$$$failed -eq 0

endef

$(eval $(call equiv_level,fpi_slice))
$(eval $(call equiv_level,fpi_top))

equiv: equiv-fpi_slice equiv-fpi_top

# The B stepping. The patched RTL's synthesis against the patched RTL; the
# ECO netlist against the synthesis is sign-off's own equivalence check.
b_equiv_env = EQUIV_DIR=$(BUILD)/equiv_b \
              EQUIV_RTL="$(B_SLICE_RTL)" \
              EQUIV_LIBERTY="$(fpi_slice_LIBERTY)" \
              EQUIV_BLACKBOXES= \
              EQUIV_STAGES=$(BUILD)/fpi_slice_b/synth_hints \
              EQUIV_THREADS=$(EQUIV_THREADS) \
              EQUIV_WALL=$(EQUIV_WALL_fpi_slice)

equiv-fpi_slice_b: $(BUILD)/fpi_slice_b/synth.v
	@$(b_equiv_env) tools/equiv/prove.sh fpi_slice synth $<

# The ECO netlist straight against the patched RTL. The checker finds no
# partner for A's clock gates in the patched synthesis's hints, nor in A's,
# and ends with no answer, so this stays outside CI and is listed.
equiv-eco-fpi_slice_b: $(BUILD)/fpi_slice_b/route.odb
	@$(b_equiv_env) tools/equiv/prove.sh fpi_slice final $(BUILD)/fpi_slice_b/final.v --scan

# ------------------------------------------------------------
# Self-test
# ------------------------------------------------------------

# One AND gate of the synthesized slice becomes an OR gate. Only the verdict
# "not equivalent" passes. A proof, no answer or a fault of the run fails.
equiv-selftest: $(BUILD)/fpi_slice/synth.v
	@status=0; \
	$(call equiv_env,fpi_slice) tools/equiv/prove.sh fpi_slice selftest $< \
	    --swap-cell AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence selftest: pass, the altered netlist was found different"; \
	else \
	  echo "equivalence selftest: FAIL, exit $$status where 1 was expected"; \
	  exit 1; \
	fi
