# ------------------------------------------------------------
# stepping_b.mk
# B stepping: patched RTL, slice ECO and the frozen top
# ------------------------------------------------------------

.PHONY: stepping-b rtl-b synth-fpi_slice_b eco-fpi_slice_b gds-fpi_slice_b \
        abstract-fpi_slice_b gds-fpi_top_b

B_TREE  := $(BUILD)/stepping_b
B_SLICE := $(BUILD)/fpi_slice_b
B_TOP   := $(BUILD)/fpi_top_b

ECO_TCL := $(addprefix flow/lib/,setup.tcl read_design.tcl report.tcl run_eco.tcl save.tcl extract.tcl) \
           flow/fpi_slice/eco.tcl

# ------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------

# The patch applies to a copy of the frozen tree, which stays as it is
B_SLICE_RTL := $(patsubst rtl/%,$(B_TREE)/rtl/%,$(SLICE_RTL))
B_TOP_RTL   := $(patsubst rtl/%,$(B_TREE)/rtl/%,$(TOP_RTL))

$(B_TREE)/rtl.stamp: FORCE $(wildcard rtl/*.sv) eco/stepping_b.patch
	$(call stamp,$(wildcard rtl/*.sv) eco/stepping_b.patch)

$(B_TREE)/patched: $(B_TREE)/rtl.stamp
	@rm -rf $(B_TREE)/rtl
	@mkdir -p $(B_TREE)
	@cp -r rtl $(B_TREE)/rtl
	@patch -s -p1 -d $(B_TREE) < eco/stepping_b.patch
	@touch $@

# Design descriptions for sign-off: A's, with the patched file and the bench
# told the stepping
$(B_TREE)/fpi_slice.json: designs/fpi_slice.json scripts/stepping_design.py $(B_TREE)/patched
	@python3 scripts/stepping_design.py $< --patched rtl/fpi_victim_select.sv \
	    --tree $(B_TREE) --define STEPPING_B -o $@

$(B_TREE)/fpi_top.json: design.json scripts/stepping_design.py $(B_TREE)/patched
	@python3 scripts/stepping_design.py $< --patched rtl/fpi_victim_select.sv \
	    --tree $(B_TREE) --define STEPPING_B -o $@

rtl-b: $(B_TREE)/patched $(B_TREE)/fpi_slice.json $(B_TREE)/fpi_top.json

# ------------------------------------------------------------
# Slice
# ------------------------------------------------------------

b_slice_env = FLOW_LEVEL=fpi_slice \
              FLOW_BUILD=$(B_SLICE) \
              FLOW_SDC=constraints/fpi_slice.sdc \
              FLOW_LEF="$(fpi_slice_LEF)" \
              FLOW_LIBERTY="$(fpi_slice_LIBERTY)" \
              FLOW_RTL="$(B_SLICE_RTL)" \
              FLOW_BLACKBOXES= \
              FLOW_DONT_USE="$(DONT_USE)" \
              FLOW_PLATFORM=$(PLATFORM)

$(B_SLICE)/synth.stamp: FORCE $(B_TREE)/patched $(fpi_slice_LIBERTY) constraints/fpi_slice.sdc tools/synth.tcl
	$(call stamp,$(B_SLICE_RTL) $(fpi_slice_LIBERTY) constraints/fpi_slice.sdc tools/synth.tcl,$(DONT_USE))

$(B_SLICE)/synth.v: $(B_SLICE)/synth.stamp
	@echo "synthesis of fpi_slice, B stepping"
	@mkdir -p $(B_SLICE)
	@$(b_slice_env) $(call SYNTHESIZE,fpi_slice,$@,$(B_SLICE)/synth.log)

# The cones of the victim select's registers and way nets, from the patched
# synthesis, are built into the routed A slice
$(B_SLICE)/patch.tcl: $(B_SLICE)/synth.v scripts/eco_cone.py
	@python3 scripts/eco_cone.py $< --registers '*u_victim_select.*' \
	    --nets '*u_bank.victim_way*' --prefix eco_b_ -o $@

$(B_SLICE)/route.stamp: FORCE $(BUILD)/fpi_slice/route.odb $(B_SLICE)/patch.tcl
	$(call stamp,$(BUILD)/fpi_slice/route.odb $(B_SLICE)/patch.tcl constraints/fpi_slice.sdc $(ECO_TCL) $(HOOKS) tools/hooks/eco_repair.tcl flow/fpi_slice/setup.tcl)

$(B_SLICE)/route.odb: $(B_SLICE)/route.stamp
	@echo "ECO of fpi_slice, B stepping"
	@cp $(BUILD)/fpi_slice/route.odb $(B_SLICE)/base.odb
	@$(b_slice_env) $(call corner_env,fpi_slice) FLOW_ECO_PATCH=$(B_SLICE)/patch.tcl \
	    $(call LAYOUT,flow/lib/run_eco.tcl,$(B_SLICE)/route.log) || \
	    { rm -f $@; echo "ECO of fpi_slice failed: $(B_SLICE)/route.log"; exit 1; }

$(B_SLICE)/fpi_slice.gds: $(B_SLICE)/route.odb scripts/def2gds.py $(fpi_slice_GDS)
	@echo "GDS of fpi_slice, B stepping"
	@$(PYTHON_EXE) scripts/def2gds.py --def $(B_SLICE)/route.def \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(fpi_slice_LEF) --gds $(fpi_slice_GDS) \
	    --black-box fakeram_256x64 --out $@ > $(B_SLICE)/gds.log 2>&1 || \
	    { cat $(B_SLICE)/gds.log; exit 1; }

B_SLICE_VIEWS := $(B_SLICE)/fpi_slice.lef $(foreach corner,SS TT FF,$(B_SLICE)/fpi_slice_$(corner).lib)

$(B_SLICE)/views.stamp: FORCE $(B_SLICE)/route.odb $(TT_LIBS) $(FF_LIBS)
	$(call stamp,$(B_SLICE)/route.odb flow/lib/run_abstract.tcl flow/lib/setup.tcl flow/lib/extract.tcl constraints/fpi_slice.sdc $(HOOKS),route)

$(B_SLICE_VIEWS) &: $(B_SLICE)/views.stamp
	@echo "abstract and views of fpi_slice, B stepping"
	@$(foreach corner,SS TT FF, \
	  $(b_slice_env) FLOW_LIBERTY="$(call corner_libs,$(corner))" FLOW_CORNER=$(corner) \
	  FLOW_VIEW_STAGE=route SDC_NO_DRIVERS=1 \
	  $(call LAYOUT,flow/lib/run_abstract.tcl,$(B_SLICE)/abstract_$(corner).log) &&) true

synth-fpi_slice_b: $(B_SLICE)/synth.v
eco-fpi_slice_b: $(B_SLICE)/route.odb
gds-fpi_slice_b: $(B_SLICE)/fpi_slice.gds
abstract-fpi_slice_b: $(B_SLICE_VIEWS)

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------

# The top's layout is A's, with the B slice's layout merged in
$(B_TOP)/fpi_top.gds: $(BUILD)/fpi_top/route.odb $(B_SLICE)/fpi_slice.gds scripts/def2gds.py
	@echo "GDS of fpi_top, B stepping"
	@mkdir -p $(B_TOP)
	@$(PYTHON_EXE) scripts/def2gds.py --def $(BUILD)/fpi_top/route.def \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(fpi_top_LEF) \
	    --gds $(KIT_GDS) $(B_SLICE)/fpi_slice.gds \
	    --black-box fakeram_256x64 --out $@ > $(B_TOP)/gds.log 2>&1 || \
	    { cat $(B_TOP)/gds.log; exit 1; }

gds-fpi_top_b: $(B_TOP)/fpi_top.gds

stepping-b: rtl-b gds-fpi_slice_b abstract-fpi_slice_b gds-fpi_top_b
