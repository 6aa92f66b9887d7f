# ------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the index
# ------------------------------------------------------------

SHELL         := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include model/model.mk
include tools/equiv.mk
include tools/sim.mk
include tb/gates.mk
include scripts/measure.mk

LEVELS      := fpi_slice fpi_top
SIGNOFF     := signoff
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_J   ?= 8
STEPPING    ?= a

# SIGNOFF_RECORD=1 adds each whole run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
signoff_record  = $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

.PHONY: all ci function function-fpi_slice function-fpi_top mutants coverage \
        early early-fpi_slice early-fpi_top check-floorplan vectors \
        routed routed-fpi_slice routed-fpi_top signoff signoff-fpi_slice signoff-fpi_top \
        check-route check-route-b check-route-selftest

# ------------------------------------------------------------
# Everything that is built from the committed files
# ------------------------------------------------------------

all: gds abstract images function early check-floorplan

# ------------------------------------------------------------
# Test vectors
# ------------------------------------------------------------

# The committed vectors must equal what the reference model writes
vectors:
	@mkdir -p $(BUILD)/vectors
	@python3 model/gen_cases.py $(BUILD)/vectors
	@diff -r -q $(BUILD)/vectors tests/cases

# ------------------------------------------------------------
# Function: lock, design and bench
# ------------------------------------------------------------

function: function-fpi_top function-fpi_slice

function-fpi_top:
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only lock,design,bench --out $(SIGNOFF_OUT)/fpi_top-function

function-fpi_slice:
	$(SIGNOFF) run signoff/fpi_slice.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only lock,design,bench --out $(SIGNOFF_OUT)/fpi_slice-function

mutants:
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only mutants --out $(SIGNOFF_OUT)/fpi_top-mutants

# The slice is tested where it stands, so the top's runs cover both levels
coverage:
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only coverage --out $(SIGNOFF_OUT)/fpi_top-coverage

# ------------------------------------------------------------
# Constraints and taps on the placed levels
# ------------------------------------------------------------

early: early-fpi_slice early-fpi_top

early-fpi_slice: $(BUILD)/fpi_slice/place.odb
	$(SIGNOFF) run signoff/fpi_slice.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --early $(BUILD)/fpi_slice/place.def --out $(SIGNOFF_OUT)/fpi_slice-early

early-fpi_top: $(BUILD)/fpi_top/place.odb
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --early $(BUILD)/fpi_top/place.def --out $(SIGNOFF_OUT)/fpi_top-early

# ------------------------------------------------------------
# Routed levels
# ------------------------------------------------------------

# The layout and timing checks that need no simulation or decks: an illegal
# macro, an open supply, an unrouted net, an unconstrained end or negative
# slack fails here unless signoff/pending lists it
ROUTED_CHECKS := placement,macros,grid,routing,sdc,constrained,exceptions,slack

# The top's layout and timing checks read 4.6 million placed instances, most
# of them fillers, and take over an hour, so CI leaves the routed top to
# check-route (router violations and the routing stage's extracted slack) and
# check-floorplan, and make signoff runs its whole sign-off
ROUTED_CHECKS_TOP ?= $(ROUTED_CHECKS)

routed: routed-fpi_slice routed-fpi_top

routed-fpi_slice: $(BUILD)/fpi_slice/fpi_slice.gds
	$(SIGNOFF) run signoff/fpi_slice.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/fpi_slice-routed

routed-fpi_top: $(BUILD)/fpi_top/fpi_top.gds
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    --only $(ROUTED_CHECKS_TOP) --out $(SIGNOFF_OUT)/fpi_top-routed

# Router violations and the flow's own setup and hold reading on extracted
# wires, each a miss unless signoff/pending lists it as LEVEL_route_KIND
check-route: $(BUILD)/fpi_slice/route.odb $(BUILD)/fpi_top/route.odb
	python3 scripts/check_route.py fpi_slice $(BUILD)/fpi_slice/route_summary.rpt signoff/pending
	python3 scripts/check_route.py fpi_top $(BUILD)/fpi_top/route_summary.rpt signoff/pending

# The B slice's ECO stage, read the same way
check-route-b: $(BUILD)/fpi_slice_b/route.odb
	python3 scripts/check_route.py fpi_slice_b $(BUILD)/fpi_slice_b/route_summary.rpt signoff/pending

# Every figure made to miss, with nothing listed: only a failure passes
check-route-selftest: $(BUILD)/fpi_slice/route.odb
	@if python3 scripts/check_route.py fpi_slice $(BUILD)/fpi_slice/route_summary.rpt \
	     signoff/pending --self-test; then \
	  echo "check-route selftest: FAIL, the made-up misses passed"; exit 1; \
	else \
	  echo "check-route selftest: pass, the made-up misses failed"; \
	fi

# ------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------

# Every check at each level, the slice first since the top's run reads its
# verdict, then the project's own measurements
signoff: signoff-fpi_slice signoff-fpi_top check-route check-floorplan check-targets check-clock-tree \
         flat-timing scan-shift-fpi_slice scan-shift-fpi_top four-state equiv signoff-b

signoff-fpi_slice: $(BUILD)/fpi_slice/fpi_slice.gds
	$(SIGNOFF) run signoff/fpi_slice.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    $(signoff_record) --out $(SIGNOFF_OUT)/fpi_slice

signoff-fpi_top: $(BUILD)/fpi_top/fpi_top.gds signoff-fpi_slice
	$(SIGNOFF) run signoff/fpi_top.toml -D stepping=$(STEPPING) -j $(SIGNOFF_J) \
	    $(signoff_record) --out $(SIGNOFF_OUT)/fpi_top

# Under make -j, the whole runs still go one at a time, and the measurements
# that read the top's extraction and report wait for its run. The
# simulations and proofs run beside them. The proofs call make again, whose
# content stamps would race the first make's, so they wait until the levels
# are built and the slice's run is over.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SLICE_SPEF_DIR := $(SIGNOFF_OUT)/fpi_slice/parasitics
TOP_SPEF_DIR   := $(SIGNOFF_OUT)/fpi_top/parasitics
measure-inputs check-targets: | signoff-fpi_top
signoff-fpi_slice_b: | signoff-fpi_top
scan-shift-fpi_slice: | $(BUILD)/fpi_slice/route.odb
scan-shift-fpi_top: | $(BUILD)/fpi_slice/route.odb $(BUILD)/fpi_top/route.odb
scan-shift-fpi_top_b: | $(BUILD)/fpi_top/route.odb
equiv-fpi_slice equiv-fpi_top: | signoff-fpi_slice
endif

# The B stepping: the ECO slice against the frozen A slice, and A's top with
# the B slice inside
signoff-b: signoff-fpi_slice_b signoff-fpi_top_b equiv-fpi_slice_b equiv-eco-fpi_slice_b scan-shift-fpi_slice_b \
           scan-shift-fpi_top_b check-route-b

signoff-fpi_slice_b: rtl-b $(BUILD)/fpi_slice_b/fpi_slice.gds abstract-fpi_slice_b
	$(SIGNOFF) run signoff/fpi_slice_b.toml -j $(SIGNOFF_J) $(signoff_record) \
	    --out $(SIGNOFF_OUT)/fpi_slice_b

signoff-fpi_top_b: rtl-b $(BUILD)/fpi_top_b/fpi_top.gds signoff-fpi_slice_b
	$(SIGNOFF) run signoff/fpi_top_b.toml -j $(SIGNOFF_J) $(signoff_record) \
	    --out $(SIGNOFF_OUT)/fpi_top_b

# The bench on the B stepping, as CI runs it
function-b: rtl-b
	$(SIGNOFF) run signoff/fpi_top_b.toml -j $(SIGNOFF_J) \
	    --only lock,design,bench --out $(SIGNOFF_OUT)/fpi_top_b-function

# ------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------

check-floorplan: $(BUILD)/fpi_slice/route.odb $(BUILD)/fpi_top/route.odb
	python3 scripts/check_floorplan.py fpi_slice $(BUILD)/fpi_slice/route.def $(fpi_slice_LEF)
	python3 scripts/check_floorplan.py fpi_top $(BUILD)/fpi_top/route.def $(fpi_top_LEF)

# The positions of the top's link stages and its longest link, as section 8.2
# of the specification derives them (design review DR-27). The routed top
# misses them and they are listed, so this stays outside CI and make signoff.
check-units: $(BUILD)/fpi_top/route.odb
	python3 scripts/check_floorplan.py --units fpi_top $(BUILD)/fpi_top/route.def $(fpi_top_LEF)

# The link stages moved and the bound cut: only a miss passes
check-units-selftest: $(BUILD)/fpi_top/route.odb
	@python3 scripts/check_floorplan.py --self-test fpi_top $(BUILD)/fpi_top/route.def $(fpi_top_LEF); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-units selftest: pass, the moved stages missed"; \
	else echo "check-units selftest: FAIL, exit $$status"; exit 1; fi

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

# The top's scan shift simulation (13 minutes) runs under make signoff only
CI_STEPS := tools-check function-fpi_top function-fpi_slice coverage mutants vectors \
            route gds early-fpi_slice early-fpi_top routed-fpi_slice \
            check-route-selftest check-route check-floorplan equiv-selftest equiv \
            scan-shift-selftest scan-shift-fpi_slice four-state-selftest four-state \
            function-b eco-fpi_slice_b check-route-b equiv-fpi_slice_b scan-shift-fpi_slice_b

# Each step runs, a failing one too; the summary line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
