# ============================================================================
# backend.mk
# Clock tree, routing, finish and hand-off views of ape
# ============================================================================

VIEW_CORNERS := SS FF TT
VIEWS        := $(BUILD)/views

.PHONY: cts groute droute closure route final views views-base views-eco

cts:    $(BUILD)/cts/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
droute: $(BUILD)/droute/$(DESIGN).odb
closure: $(BUILD)/closure/$(DESIGN).odb
route:  closure
final:  $(BUILD)/final/$(DESIGN).gds
views:  views-base views-eco
views-base: $(VIEWS)/$(DESIGN).lef

# ============================================================================
# Input stamps
# ============================================================================

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(call settings_files,cts) $(STAGE_COMMON) \
                         flow/cts.tcl FORCE
	$(stamp)

$(BUILD)/groute/inputs.sha: $(BUILD)/cts/$(DESIGN).odb $(call settings_files,groute) $(STAGE_COMMON) \
                            flow/groute.tcl FORCE
	$(stamp)

$(BUILD)/droute/inputs.sha: $(BUILD)/groute/$(DESIGN).odb $(call settings_files,droute) $(STAGE_COMMON) \
                            flow/droute.tcl FORCE
	$(stamp)

$(BUILD)/closure/inputs.sha: $(BUILD)/droute/$(DESIGN).odb $(call settings_files,closure) $(STAGE_COMMON) \
                             flow/closure.tcl flow/eco.tcl FORCE
	$(stamp)

$(BUILD)/final/inputs.sha: $(BUILD)/closure/$(DESIGN).odb $(call settings_files,finish) $(STAGE_COMMON) \
                           flow/finish.tcl flow/eco.tcl FORCE
	$(stamp)

$(VIEWS)/inputs.sha: $(BUILD)/final/$(DESIGN).gds $(call settings_files,views) $(STAGE_COMMON) \
                     flow/views.tcl FORCE
	$(stamp)

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call settings_env,cts) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	$(call settings_env,groute) $(OPENROAD) -log $(@D)/groute.log flow/groute.tcl

$(BUILD)/droute/$(DESIGN).odb: $(BUILD)/droute/inputs.sha
	$(call settings_env,droute) $(OPENROAD) -log $(@D)/droute.log flow/droute.tcl

$(BUILD)/closure/$(DESIGN).odb: $(BUILD)/closure/inputs.sha
	$(call settings_env,closure) CLOSURE_PASS=1 $(OPENROAD) -log $(@D)/closure_pass1.log flow/closure.tcl
	$(call settings_env,closure) CLOSURE_PASS=2 $(OPENROAD) -log $(@D)/closure_pass2.log flow/closure.tcl

# The final database, DEF, netlist and GDS come from one session, which
# opens the picture in an offscreen view.
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	$(call settings_env,finish) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# Timing views are written one corner a session, since a session that holds
# several gives the fast view the slow corner's clock-to-output.
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(call settings_env,views) $(OPENROAD) -log $(@D)/views_$$corner.log flow/views.tcl || exit 1; \
	done
