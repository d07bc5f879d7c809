# hand-off views on laypnr in ORFS's environment, with the abstract and the gate netlist from one
# session, and each corner's timing model and extracted wires from a session with that corner alone
HANDOFF_LOGS := $(ORFS_WORK)/logs/asap7/tso/base

define handoff_session
	$(call orfs_run,$(1),$(2),$(3)) || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define handoff_views
$(HANDOFF)/$(1)/tso.lef $(HANDOFF)/$(1)/tso.v &: $(STAMPS)/handoff_$(1).sha
	mkdir -p $$(@D)
	$(call handoff_session,flow/handoff/abstract.tcl,handoff_$(1)_abstract,CORNERS=slow \
	  HANDOFF_DB=$(abspath $($(1)_RESULTS)/6_final.odb) HANDOFF_LEF=$(abspath $(HANDOFF)/$(1)/tso.lef) \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/tso.v))
	$(HANDOFF_CHECK) lef $(HANDOFF)/$(1)/tso.lef
	$(HANDOFF_CHECK) netlist $(HANDOFF)/$(1)/tso.v
endef

# $(1) revision, $(2) ORFS corner, $(3) its name in the views, $(4) the slow model, which a fast one
# must undercut
define handoff_corner
$(HANDOFF)/$(1)/tso_$(3).lib $(HANDOFF)/$(1)/tso_$(3).spef &: $(STAMPS)/handoff_$(1).sha \
  $(HANDOFF)/$(1)/tso_views.sdc $(HANDOFF)/$(1)/tso.v $(4)
	$(call handoff_session,flow/handoff/views.tcl,handoff_$(1)_$(3),CORNERS=$(2) \
	  HANDOFF_DB=$(abspath $($(1)_RESULTS)/6_final.odb) HANDOFF_SDC=$(abspath $(HANDOFF)/$(1)/tso_views.sdc) \
	  HANDOFF_LIBRARY=tso_$(3) HANDOFF_LIB=$(abspath $(HANDOFF)/$(1)/tso_$(3).lib) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/tso_$(3).spef))
	$(HANDOFF_CHECK) lib $(HANDOFF)/$(1)/tso_$(3).lib --library tso_$(3) --no-arcs '$(HANDOFF_NO_ARCS)' \
	  $(if $(4),--slower $(4))
	$(HANDOFF_CHECK) spef $(HANDOFF)/$(1)/tso_$(3).spef --netlist $(HANDOFF)/$(1)/tso.v
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))) \
  $(eval $(call handoff_corner,$(revision),slow,SS)) \
  $(eval $(call handoff_corner,$(revision),fast,FF,$(HANDOFF)/$(revision)/tso_SS.lib)))
