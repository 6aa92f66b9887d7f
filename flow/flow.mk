# ------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets per level
# ------------------------------------------------------------

include tools/tools.mk

BUILD      ?= build
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
LIB_RUN    := $(BUILD)/lib

# The scan models read the kit's Liberty from the flow's platform
export FLOW_HOME

FLOORPLAN_TCL := $(addprefix flow/lib/,setup.tcl read_design.tcl floorplan_helpers.tcl \
                   run_floorplan.tcl power_grid.tcl scan.tcl save.tcl)
PLACE_TCL     := $(addprefix flow/lib/,setup.tcl read_design.tcl scan.tcl report.tcl \
                   run_place.tcl save.tcl)
CTS_TCL       := $(addprefix flow/lib/,setup.tcl read_design.tcl report.tcl run_cts.tcl save.tcl)
ROUTE_TCL     := $(addprefix flow/lib/,setup.tcl read_design.tcl report.tcl trim_hold.tcl run_route.tcl save.tcl \
                   extract.tcl close_timing.tcl edge_vias.tcl) scripts/edge_via_nets.py
# The ECO's own hook stays out of the stamps of the A stages
HOOKS         := $(filter-out tools/hooks/eco_repair.tcl,$(wildcard tools/hooks/*.tcl))

.PHONY: FORCE libs synth floorplan place abstract images \
        synth-fpi_slice floorplan-fpi_slice place-fpi_slice abstract-fpi_slice images-fpi_slice \
        synth-fpi_top floorplan-fpi_top place-fpi_top images-fpi_top \
        cts route cts-fpi_slice route-fpi_slice cts-fpi_top route-fpi_top \
        gds gds-fpi_slice gds-fpi_top

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

WRAPPER_RTL := rtl/fpi_sram_256x64.sv rtl/fpi_clock_gate.sv rtl/fpi_sync.sv rtl/fpi_reset_sync.sv

SLICE_RTL := rtl/fpi_pkg.sv $(WRAPPER_RTL) \
             rtl/fpi_victim_select.sv rtl/fpi_bank.sv \
             rtl/fpi_slice_ingress.sv rtl/fpi_slice_egress.sv rtl/fpi_slice.sv

TOP_RTL := rtl/fpi_pkg.sv rtl/fpi_front_pkg.sv $(WRAPPER_RTL) \
           rtl/fpi_victim_select.sv rtl/fpi_bank.sv \
           rtl/fpi_slice_ingress.sv rtl/fpi_slice_egress.sv rtl/fpi_slice.sv \
           rtl/fpi_chunker.sv rtl/fpi_fingerprinter.sv rtl/fpi_resolver.sv \
           rtl/fpi_crossbar.sv rtl/fpi_apb_regs.sv rtl/fpi_top.sv

# ------------------------------------------------------------
# Kit views
# ------------------------------------------------------------

# Three thresholds a corner; the SRAM view, typical only and in ns, comes last
VT_TAGS   := RVT LVT SLVT
LIB_KINDS := AO_%_@_nldm_211120 INVBUF_%_@_nldm_220122 OA_%_@_nldm_211120 \
             SIMPLE_%_@_nldm_211120 SEQ_%_@_nldm_220123
corner_libs = $(foreach vt,$(VT_TAGS),$(foreach kind,$(LIB_KINDS), \
                $(LIB_RUN)/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(kind))).lib)) \
              $(LIB_RUN)/fakeram_256x64.lib
SS_LIBS   := $(call corner_libs,SS)
TT_LIBS   := $(call corner_libs,TT)
FF_LIBS   := $(call corner_libs,FF)

$(LIB_RUN)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	@zcat $< > $@

$(LIB_RUN)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@cp $< $@

libs: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)

KIT_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM)/lef/fakeram_256x64.lef

# Scan twins, negative edges, latches, asynchronous resets, and the
# platform's fractional drives
DONT_USE := SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stage is redone when the content of its inputs or settings changes, not
# their dates: the stamp is rewritten only when its hash differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------
# Level settings
# ------------------------------------------------------------

fpi_slice_RTL       := $(SLICE_RTL)
fpi_slice_BLACKBOX  :=
fpi_slice_LEF       := $(KIT_LEF)
fpi_slice_LIBERTY   := $(SS_LIBS)

KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

fpi_slice_GDS       := $(KIT_GDS)
fpi_top_GDS         := $(KIT_GDS) $(BUILD)/fpi_slice/fpi_slice.gds

fpi_top_RTL         := $(TOP_RTL)
fpi_top_BLACKBOX    := fpi_slice
fpi_top_LEF         := $(KIT_LEF) $(BUILD)/fpi_slice/fpi_slice.lef
fpi_top_LIBERTY     := $(SS_LIBS) $(BUILD)/fpi_slice/fpi_slice_SS.lib

# From the clock tree on, repair reads the slow and the fast corner
fpi_slice_LIBERTY_FF := $(FF_LIBS)
fpi_top_LIBERTY_FF   := $(FF_LIBS) $(BUILD)/fpi_slice/fpi_slice_FF.lib

level_env = FLOW_LEVEL=$(1) \
            FLOW_BUILD=$(BUILD)/$(1) \
            FLOW_SDC=constraints/$(1).sdc \
            FLOW_LEF="$($(1)_LEF)" \
            FLOW_LIBERTY="$($(1)_LIBERTY)" \
            FLOW_RTL="$($(1)_RTL)" \
            FLOW_BLACKBOXES="$($(1)_BLACKBOX)" \
            FLOW_DONT_USE="$(DONT_USE)" \
            FLOW_PLATFORM=$(PLATFORM)

corner_env = FLOW_CORNERS="SS FF" \
             FLOW_LIBERTY_SS="$($(1)_LIBERTY)" \
             FLOW_LIBERTY_FF="$($(1)_LIBERTY_FF)"

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

define level_stages

$(BUILD)/$(1)/synth.stamp: FORCE $($(1)_RTL) $($(1)_LIBERTY) constraints/$(1).sdc tools/synth.tcl
	$$(call stamp,$($(1)_RTL) $($(1)_LIBERTY) constraints/$(1).sdc tools/synth.tcl,$(DONT_USE) $($(1)_BLACKBOX))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis of $(1)"
	@$(level_env) $$(call SYNTHESIZE,$(1),$$@,$(BUILD)/$(1)/synth.log)

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $($(1)_LEF) $($(1)_LIBERTY)
	$$(call stamp,$(BUILD)/$(1)/synth.v $($(1)_LEF) $($(1)_LIBERTY) constraints/$(1).sdc $(FLOORPLAN_TCL) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	@echo "floorplan of $(1)"
	@$(level_env) $$(call LAYOUT,flow/lib/run_floorplan.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/floorplan.odb constraints/$(1).sdc $(PLACE_TCL) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	@echo "placement of $(1)"
	@$(level_env) $$(call LAYOUT,flow/lib/run_place.tcl,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/place.odb $($(1)_LIBERTY_FF)
	$$(call stamp,$(BUILD)/$(1)/place.odb $($(1)_LIBERTY_FF) constraints/$(1).sdc $(CTS_TCL) $(HOOKS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	@echo "clock tree of $(1)"
	@$(level_env) $(call corner_env,$(1)) $$(call LAYOUT,flow/lib/run_cts.tcl,$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/cts.odb
	$$(call stamp,$(BUILD)/$(1)/cts.odb constraints/$(1).sdc $(ROUTE_TCL) $(HOOKS) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	@echo "routing of $(1)"
	@$(level_env) $(call corner_env,$(1)) $$(call LAYOUT,flow/lib/run_route.tcl,$(BUILD)/$(1)/route.log) || \
	    { rm -f $$@; echo "routing of $(1) failed: $(BUILD)/$(1)/route.log"; exit 1; }

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/route.odb scripts/def2gds.py $($(1)_GDS)
	@echo "GDS of $(1)"
	@$(PYTHON_EXE) scripts/def2gds.py --def $(BUILD)/$(1)/route.def \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $($(1)_LEF) --gds $($(1)_GDS) \
	    --black-box fakeram_256x64 --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || \
	    { cat $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/route.odb flow/lib/image.tcl scripts/shrink_image.py
	@echo "pictures of $(1)"
	@$(level_env) FLOW_IMAGE_STAGE=route QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4 \
	    flow/lib/image.tcl > $(BUILD)/$(1)/image.log 2>&1
	@command -v /usr/bin/python3 > /dev/null && /usr/bin/python3 -c "import PIL" 2> /dev/null || \
	    { apt-get update -qq && apt-get install -y -qq python3-pil; }
	@/usr/bin/python3 scripts/shrink_image.py $(BUILD)/$(1)/layout_full.png $$@ 640

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
gds-$(1): $(BUILD)/$(1)/$(1).gds
images-$(1): $(BUILD)/$(1)/layout.png

endef

$(eval $(call level_stages,fpi_slice))
$(eval $(call level_stages,fpi_top))

# ------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The views come from the routed slice; an earlier
# stage may stand in while working (SLICE_VIEW_STAGE=cts).
SLICE_VIEW_STAGE ?= route
SLICE_VIEWS := $(BUILD)/fpi_slice/fpi_slice.lef \
               $(foreach corner,SS TT FF,$(BUILD)/fpi_slice/fpi_slice_$(corner).lib)

$(BUILD)/fpi_slice/views.stamp: FORCE $(BUILD)/fpi_slice/$(SLICE_VIEW_STAGE).odb $(TT_LIBS) $(FF_LIBS)
	$(call stamp,$(BUILD)/fpi_slice/$(SLICE_VIEW_STAGE).odb flow/lib/run_abstract.tcl flow/lib/setup.tcl flow/lib/extract.tcl constraints/fpi_slice.sdc $(HOOKS),$(SLICE_VIEW_STAGE))

$(SLICE_VIEWS) &: $(BUILD)/fpi_slice/views.stamp
	@echo "abstract and views of fpi_slice from $(SLICE_VIEW_STAGE)"
	@$(foreach corner,SS TT FF, \
	  $(call level_env,fpi_slice) FLOW_LIBERTY="$(call corner_libs,$(corner))" FLOW_CORNER=$(corner) \
	  FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) SDC_NO_DRIVERS=1 \
	  $(call LAYOUT,flow/lib/run_abstract.tcl,$(BUILD)/fpi_slice/abstract_$(corner).log) &&) true

abstract-fpi_slice: $(SLICE_VIEWS)

# ------------------------------------------------------------
# All levels
# ------------------------------------------------------------

synth: synth-fpi_slice synth-fpi_top
floorplan: floorplan-fpi_slice floorplan-fpi_top
place: place-fpi_slice place-fpi_top
cts: cts-fpi_slice cts-fpi_top
route: route-fpi_slice route-fpi_top
gds: gds-fpi_slice gds-fpi_top
abstract: abstract-fpi_slice
images: images-fpi_slice images-fpi_top

FORCE:
include flow/stepping_b.mk
include flow/handoff.mk
