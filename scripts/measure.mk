# ------------------------------------------------------------
# measure.mk
# Flat timing, clock tree and layout target checks
# ------------------------------------------------------------

.PHONY: flat-timing check-clock-tree check-targets measure-self-test measure-inputs

MEASURE_DIR     := $(BUILD)/measure
MEASURE_CORNERS := SS TT FF
MEASURE_MODES   := func shift
MEASURE_THREADS ?= 2
MEASURE_STAGE   ?= route
MEASURE_SESSIONS = $(words $(foreach corner,$(MEASURE_CORNERS),$(addprefix $(corner)_,$(MEASURE_MODES))))

# ------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------

# A routed level brings its netlist and the parasitics that sign-off
# extracted at each corner, from its whole run or else from its routed-checks
# run. An earlier stage (place or cts) has neither, so both are written from
# its DEF with parasitics estimated from placement, and a placed level is
# timed with ideal clocks. The drop comes only from a whole sign-off run.
SLICE_DEF ?= $(BUILD)/fpi_slice/$(MEASURE_STAGE).def
TOP_DEF   ?= $(BUILD)/fpi_top/$(MEASURE_STAGE).def

SLICE_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/fpi_slice/report.json
TOP_SIGNOFF_REPORT   ?= $(SIGNOFF_OUT)/fpi_top/report.json

signoff_parasitics = $(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics) \
                                 $(SIGNOFF_OUT)/$(1)-routed/parasitics)

ifeq ($(MEASURE_STAGE),route)
SLICE_NETLIST        ?= $(BUILD)/fpi_slice/final.v
TOP_NETLIST          ?= $(BUILD)/fpi_top/final.v
SLICE_SPEF_DIR       ?= $(call signoff_parasitics,fpi_slice)
TOP_SPEF_DIR         ?= $(call signoff_parasitics,fpi_top)
MEASURE_PARASITICS   := extracted
MEASURE_TIMING_CLOCK := propagated
MEASURE_VIEWS        :=
measure_spef          = $(1)/$(2).spef
else
SLICE_NETLIST        ?= $(MEASURE_DIR)/$(MEASURE_STAGE)/fpi_slice/netlist.v
TOP_NETLIST          ?= $(MEASURE_DIR)/$(MEASURE_STAGE)/fpi_top/netlist.v
SLICE_SPEF_DIR       ?= $(MEASURE_DIR)/$(MEASURE_STAGE)/fpi_slice
TOP_SPEF_DIR         ?= $(MEASURE_DIR)/$(MEASURE_STAGE)/fpi_top
MEASURE_PARASITICS   := estimated
MEASURE_TIMING_CLOCK := $(if $(filter place,$(MEASURE_STAGE)),ideal,propagated)
MEASURE_VIEWS        := $(foreach level,fpi_slice fpi_top,$(addprefix \
                          $(MEASURE_DIR)/$(MEASURE_STAGE)/$(level)/,netlist.v estimated.spef))
measure_spef          = $(1)/estimated.spef
endif

MEASURE_SELF_TEST ?= 0

# Port budgets count from the register nearest the mean clock arrival of the
# level's own registers. Read in a flat session, the top's SDC would take
# that mean over the slices' registers too, which is not the contract that
# the hand-off gives. The routed top's sessions therefore read the
# constraints as the routed top resolves them, written as for hand-off.
ifeq ($(MEASURE_STAGE),route)
MEASURE_SDC_DIR := $(MEASURE_DIR)/sdc
measure_sdc      = $(MEASURE_SDC_DIR)/fpi_top_$(1).sdc
MEASURE_SDCS    := $(call measure_sdc,func) $(call measure_sdc,shift)
else
measure_sdc      = constraints/fpi_top.sdc
MEASURE_SDCS    :=
endif

flat-timing check-clock-tree measure-self-test $(MEASURE_VIEWS): LAYOUT_THREADS = $(MEASURE_THREADS)

# ------------------------------------------------------------
# Netlist and estimated parasitics of a placed level
# ------------------------------------------------------------

$(MEASURE_DIR)/$(MEASURE_STAGE)/%/netlist.v $(MEASURE_DIR)/$(MEASURE_STAGE)/%/estimated.spef: \
    $(BUILD)/%/$(MEASURE_STAGE).def scripts/flat_timing_views.tcl
	@echo "netlist and estimated parasitics of $*"
	@mkdir -p $(@D)
	@MEASURE_OUT=$(@D) MEASURE_DEF=$< MEASURE_LEF="$($*_LEF)" MEASURE_LIBERTY="$($*_LIBERTY)" \
	  MEASURE_PLATFORM=$(PLATFORM) $(call LAYOUT,scripts/flat_timing_views.tcl,$(@D)/views.log)

# ------------------------------------------------------------
# Constraints of the routed top, one file a mode
# ------------------------------------------------------------

ifeq ($(MEASURE_STAGE),route)
$(call measure_sdc,func): $(BUILD)/fpi_top/route.odb flow/lib/write_sdc.tcl constraints/fpi_top.sdc
	@echo "constraints of the routed top, as for hand-off"
	@mkdir -p $(@D)
	@$(call level_env,fpi_top) FLOW_BUILD=$(BUILD)/fpi_top FLOW_HANDOFF=$(@D) \
	    $(call LAYOUT,flow/lib/write_sdc.tcl,$(@D)/write_sdc.log) || \
	    { echo "no SDC for fpi_top: $(@D)/write_sdc.log"; exit 1; }

$(call measure_sdc,shift): $(call measure_sdc,func)
	@test -r $@ || { echo "no shift SDC for fpi_top: $(@D)/write_sdc.log"; exit 1; }
endif

# ------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------

# Arguments: script, corner, mode, clocks, run name. One corner is loaded a
# session, so that no view takes another corner's delays.
measure_session = \
  rm -f $(MEASURE_DIR)/$(5).rpt; \
  MEASURE_CORNER=$(2) MEASURE_MODE=$(3) MEASURE_CLOCKS=$(4) \
  MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_SELF_TEST=$(MEASURE_SELF_TEST) \
  MEASURE_LEF="$(KIT_LEF)" MEASURE_LIBERTY="$($(2)_LIBS)" MEASURE_SDC=$(call measure_sdc,$(3)) \
  MEASURE_TOP_NETLIST=$(TOP_NETLIST) MEASURE_BLOCK_NETLIST=$(SLICE_NETLIST) \
  MEASURE_TOP_SPEF=$(call measure_spef,$(TOP_SPEF_DIR),$(2)) \
  MEASURE_BLOCK_SPEF=$(call measure_spef,$(SLICE_SPEF_DIR),$(2)) \
  MEASURE_REPORT=$(MEASURE_DIR)/$(5).rpt \
  $(call LAYOUT,scripts/$(1).tcl,$(MEASURE_DIR)/$(5).log); \
  status=$$?; \
  echo "=== $(5): exit $$status"; \
  cat $(MEASURE_DIR)/$(5).rpt 2> /dev/null || echo "no report; see $(MEASURE_DIR)/$(5).log"

measure_files = $(TOP_NETLIST) $(SLICE_NETLIST) \
                $(foreach corner,$(MEASURE_CORNERS),$(call measure_spef,$(TOP_SPEF_DIR),$(corner)) \
                  $(call measure_spef,$(SLICE_SPEF_DIR),$(corner))) \
                $(KIT_LEF) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)

measure-inputs: $(MEASURE_VIEWS) $(MEASURE_SDCS) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(MEASURE_DIR)
	@missing=0; \
	for file in $(sort $(measure_files)); do \
	  test -r $$file || { echo "missing input: $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0

flat-timing: measure-inputs
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES), \
	  $(call measure_session,flat_timing,$(corner),$(mode),$(MEASURE_TIMING_CLOCK),flat_timing_$(corner)_$(mode)); \
	  test $$status -eq 0 || failed=$$((failed + 1));)) \
	echo "flat-timing: $$failed of $(MEASURE_SESSIONS) sessions missed or failed"; \
	test $$failed -eq 0

# The tree is measured as built, so its clocks are propagated at every stage
check-clock-tree: measure-inputs
	@failed=0; \
	$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_session,check_clock_tree,$(corner),func,propagated,check_clock_tree_$(corner)); \
	  test $$status -eq 0 || failed=$$((failed + 1));) \
	echo "check-clock-tree: $$failed of $(words $(MEASURE_CORNERS)) corners missed or failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Utilization, SLVT share and IR split
# ------------------------------------------------------------

check_targets = python3 scripts/check_targets.py \
                  --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) \
                  --slice-report $(SLICE_SIGNOFF_REPORT) --top-report $(TOP_SIGNOFF_REPORT) \
                  $(fpi_top_LEF)

check-targets:
	@missing=0; \
	for file in $(SLICE_DEF) $(TOP_DEF) $(SLICE_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT) $(fpi_top_LEF); do \
	  test -r $$file || { echo "missing input: $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0
	$(check_targets) $(if $(filter 1,$(MEASURE_SELF_TEST)),--self-test)

# ------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------

# Each check runs once on a perturbed input and must report a miss. A pass, a
# design that cannot be read or a script error (exit 1 without the summary
# line) fails the self-test.
measure-self-test: MEASURE_SELF_TEST = 1
measure-self-test: measure-inputs
	@failed=0; \
	$(check_targets) --self-test > $(MEASURE_DIR)/check_targets_self_test.rpt; \
	status=$$?; \
	cat $(MEASURE_DIR)/check_targets_self_test.rpt; \
	test $$status -eq 1 && grep -q " missed: " $(MEASURE_DIR)/check_targets_self_test.rpt || \
	  { echo "self-test: check_targets did not miss"; failed=1; }; \
	$(call measure_session,flat_timing,SS,func,$(MEASURE_TIMING_CLOCK),flat_timing_self_test); \
	test $$status -eq 1 && grep -q " missed: " $(MEASURE_DIR)/flat_timing_self_test.rpt || \
	  { echo "self-test: flat_timing did not miss"; failed=1; }; \
	$(call measure_session,check_clock_tree,SS,func,$(MEASURE_TIMING_CLOCK),check_clock_tree_self_test); \
	test $$status -eq 1 && grep -q " missed: " $(MEASURE_DIR)/check_clock_tree_self_test.rpt || \
	  { echo "self-test: check_clock_tree did not miss"; failed=1; }; \
	test $$failed -eq 0 && echo "measure-self-test: every check missed its perturbed input"; \
	test $$failed -eq 0
