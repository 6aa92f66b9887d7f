# ------------------------------------------------------------
# handoff.mk
# Hand-off views of both steppings
# ------------------------------------------------------------

.PHONY: handoff

HANDOFF := $(BUILD)/handoff

# Arguments: stepping, level, build folder of the layout, GDS
define handoff_level

$(HANDOFF)/$(1)/$(2)/$(2).stamp: $(3)/route.odb $(4) flow/lib/write_sdc.tcl constraints/$(2).sdc
	@echo "hand-off views of $(2), stepping $(1)"
	@rm -rf $(HANDOFF)/$(1)/$(2)
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@cp $(3)/route.odb $(HANDOFF)/$(1)/$(2)/$(2).odb
	@cp $(3)/route.def $(HANDOFF)/$(1)/$(2)/$(2).def
	@cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	@cp $(4) $(HANDOFF)/$(1)/$(2)/$(2).gds
	@$(foreach corner,SS TT FF,cp $(3)/route.spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef &&) true
	@$(call level_env,$(2)) FLOW_BUILD=$(3) FLOW_HANDOFF=$(HANDOFF)/$(1)/$(2) \
	    $(call LAYOUT,flow/lib/write_sdc.tcl,$(HANDOFF)/$(1)/$(2)/write_sdc.log) || \
	    { echo "no SDC for $(2): $(HANDOFF)/$(1)/$(2)/write_sdc.log"; exit 1; }
	@$(if $(filter fpi_slice,$(2)),cp $(3)/fpi_slice.lef $(foreach corner,SS TT FF,$(3)/fpi_slice_$(corner).lib) \
	    $(HANDOFF)/$(1)/$(2)/,true)
	@touch $$@

endef

$(eval $(call handoff_level,a,fpi_slice,$(BUILD)/fpi_slice,$(BUILD)/fpi_slice/fpi_slice.gds))
$(eval $(call handoff_level,a,fpi_top,$(BUILD)/fpi_top,$(BUILD)/fpi_top/fpi_top.gds))
$(eval $(call handoff_level,b,fpi_slice,$(BUILD)/fpi_slice_b,$(BUILD)/fpi_slice_b/fpi_slice.gds))
$(eval $(call handoff_level,b,fpi_top,$(BUILD)/fpi_top,$(BUILD)/fpi_top_b/fpi_top.gds))

# The slice's views are built with its layout
$(HANDOFF)/a/fpi_slice/fpi_slice.stamp: $(SLICE_VIEWS)
$(HANDOFF)/b/fpi_slice/fpi_slice.stamp: $(B_SLICE_VIEWS)

handoff: $(foreach stepping,a b,$(foreach level,fpi_slice fpi_top,$(HANDOFF)/$(stepping)/$(level)/$(level).stamp))
	@find $(HANDOFF) -type f ! -name '*.stamp' ! -name '*.log' | sort
