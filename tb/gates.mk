# ------------------------------------------------------------
# gates.mk
# Scan shift and four-state simulation targets
# ------------------------------------------------------------

BUILD      ?= build
GATES_WORK := $(BUILD)/gates
GATES_JOBS ?= 3

.PHONY: scan-place-netlists scan-shift-fpi_slice scan-shift-fpi_slice_b scan-shift-fpi_top scan-shift-fpi_top_b \
        scan-shift-selftest \
        four-state four-state-selftest four-state-netlist

# ------------------------------------------------------------
# Netlists of the placed databases
# ------------------------------------------------------------

# The flow writes the routed netlist (final.v). These serve a check of the
# chains before routing, and are written again on every call from the
# database that is there, without running the flow.
scan-place-netlists: LAYOUT_THREADS = 2
scan-place-netlists:
	@mkdir -p $(GATES_WORK)
	@for level in fpi_slice fpi_top; do \
	  test -f $(BUILD)/$$level/place.odb || { echo "missing $(BUILD)/$$level/place.odb"; exit 1; }; \
	  NETLIST_DATABASE=$(BUILD)/$$level/place.odb NETLIST_OUTPUT=$(GATES_WORK)/$${level}_place.v \
	    $(call LAYOUT,tb/scan/write_netlist.tcl,$(GATES_WORK)/$${level}_place_netlist.log) || exit 1; \
	  echo "wrote $(GATES_WORK)/$${level}_place.v"; \
	done

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

# A missing netlist fails the check; nothing is built in its place
scan-shift-fpi_slice: NETLIST ?= $(BUILD)/fpi_slice/final.v
scan-shift-fpi_slice:
	@mkdir -p $(GATES_WORK)
	python3 tb/scan/scan_shift.py fpi_slice $(NETLIST) --work $(GATES_WORK) --jobs $(GATES_JOBS)

# The B slice after the ECO, whose new registers joined the chains
scan-shift-fpi_slice_b: $(BUILD)/fpi_slice_b/route.odb
	@mkdir -p $(GATES_WORK)/stepping_b
	python3 tb/scan/scan_shift.py fpi_slice $(BUILD)/fpi_slice_b/final.v \
	  --work $(GATES_WORK)/stepping_b --jobs $(GATES_JOBS)

scan-shift-fpi_top: NETLIST       ?= $(BUILD)/fpi_top/final.v
scan-shift-fpi_top: BLOCK_NETLIST ?= $(BUILD)/fpi_slice/final.v
scan-shift-fpi_top:
	@mkdir -p $(GATES_WORK)
	python3 tb/scan/scan_shift.py fpi_top $(NETLIST) --block-netlist $(BLOCK_NETLIST) \
	  --work $(GATES_WORK) --jobs $(GATES_JOBS)

# The B top: A's routed top with the B slice inside, so that every chain
# through a slice is traced and shifted with the ECO's registers
scan-shift-fpi_top_b: $(BUILD)/fpi_slice_b/route.odb
	@mkdir -p $(GATES_WORK)/stepping_b_top
	python3 tb/scan/scan_shift.py fpi_top $(BUILD)/fpi_top/final.v \
	  --block-netlist $(BUILD)/fpi_slice_b/final.v \
	  --work $(GATES_WORK)/stepping_b_top --jobs $(GATES_JOBS)

# Breaks copies of the slice netlist and passes only when the check fails
# on each of them
scan-shift-selftest: NETLIST ?= $(BUILD)/fpi_slice/final.v
scan-shift-selftest:
	@mkdir -p $(GATES_WORK)/selftest
	python3 tb/scan/scan_shift.py fpi_slice $(NETLIST) --self-test \
	  --work $(GATES_WORK)/selftest --jobs $(GATES_JOBS)

# ------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------

FOUR_STATE_RTL := tb/fourstate/fpi_top_rtl.f

# Arguments: file list, log, defines, name
define four_state_run
	@mkdir -p $(GATES_WORK)
	@if $(call SIMULATE_FOUR_STATE,$(1),fpi_fourstate_tb,$(2),$(3)) \
	    && grep -q '^FOUR STATE PASS' $(2); then \
	  grep '^fourstate:' $(2); echo "FOUR STATE PASS $(4)"; \
	else \
	  grep '^fourstate:' $(2) | head -20; tail -3 $(2); echo "FOUR STATE FAIL $(4), log $(2)"; exit 1; \
	fi
endef

four-state:
	$(call four_state_run,$(FOUR_STATE_RTL),$(GATES_WORK)/four_state_rtl.log,,rtl)

# Without rst_n the clk-domain outputs must stay unknown, and the check
# must say so
four-state-selftest:
	@mkdir -p $(GATES_WORK)
	@if $(call SIMULATE_FOUR_STATE,$(FOUR_STATE_RTL),fpi_fourstate_tb,$(GATES_WORK)/four_state_selftest.log,FOUR_STATE_SKIP_RST_N); then \
	  echo "FOUR STATE SELFTEST FAIL: the check passed without rst_n"; exit 1; \
	elif grep -q '^FOUR STATE FAIL' $(GATES_WORK)/four_state_selftest.log; then \
	  grep '^fourstate:' $(GATES_WORK)/four_state_selftest.log | head -5; \
	  echo "FOUR STATE SELFTEST PASS: the check failed without rst_n"; \
	else \
	  tail -5 $(GATES_WORK)/four_state_selftest.log; \
	  echo "FOUR STATE SELFTEST FAIL: the run ended without a verdict"; exit 1; \
	fi

# The synthesized top with the synthesized slice, on cell models written
# from the kit's Liberty. Routed netlists need models of more clock gates.
four-state-netlist: NETLIST       ?= $(BUILD)/fpi_top/synth.v
four-state-netlist: BLOCK_NETLIST ?= $(BUILD)/fpi_slice/synth.v
four-state-netlist:
	@mkdir -p $(GATES_WORK)
	@for file in $(NETLIST) $(BLOCK_NETLIST); do \
	  test -f $$file || { echo "FOUR STATE FAIL netlist: missing $$file"; exit 1; }; \
	done
	@python3 tb/scan/cell_models.py $(GATES_WORK)/four_state_cells.v
	@printf '%s\n' $(GATES_WORK)/four_state_cells.v tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv $(NETLIST) $(BLOCK_NETLIST) \
	  tb/fourstate/fpi_fourstate_tb.sv > $(GATES_WORK)/four_state_netlist.f
	$(call four_state_run,$(GATES_WORK)/four_state_netlist.f,$(GATES_WORK)/four_state_netlist.log,,netlist)
