# the clock-raise ECO on laypnr: each round is a stage with a content stamp that starts from the
# one before, and every round's netlist goes through eqcheck before the next round starts

ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_LOGS := $(ORFS_WORK)/logs/asap7/tso/eco
ECO_COMMON := eco/load.tcl eco/reroute.tcl eco/save.tcl
ECO_ROUND_INPUTS := $(ECO_COMMON) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) flow/reports/timing.tcl flow/reports/export.tcl \
  scripts/check_eco.py tools/eqcheck_netlist.tcl tools/eqcheck.yaml

# laypnr's hold repair also pads every end that meets hold narrowly, unless -hold_missed_only keeps
# it to the ends that miss: a trial on the base at a 4 ps margin added 1,193 buffers and resized 292
# cells without it, and added 2 buffers with it
ECO_HOLD_ARGS := -hold_missed_only

# the base's final database comes with its DEF
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def

# one round: $(1) its number, $(2) the database it starts from, $(3) the constraints it repairs
# against. Its record is the repair's log lines, the timing of both modes on extracted wires, the
# own ECO check against the base and eqcheck's verdict
define eco_round
	mkdir -p $(ECO_REPORTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/round_$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) ECO_SCRIPTS=$(CURDIR)/eco \
	  ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_IN=$(2) ECO_OUT=$(ECO_RESULTS)/eco_$(1).odb ECO_SDC=$(CURDIR)/$(3) > /dev/null
	grep "^eco:" $(ECO_LOGS)/eco_$(1).log | tee $(ECO_REPORTS)/round_$(1).txt
	for mode in func shift; do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/reports/timing.tcl RUN_LOG_NAME_STEM=eco_$(1)_timing_$$mode \
	    REPORT_DB=eco_$(1).odb REPORT_ROUTED=1 REPORT_SDC=$(CURDIR)/flow/constraints/tso_eco_$$mode.sdc \
	    REPORT_OUT=$(ECO_REPORTS)/round_$(1)_$$mode.txt > /dev/null || exit 1; \
	  sed -n 2,6p $(ECO_REPORTS)/round_$(1)_$$mode.txt | tee -a $(ECO_REPORTS)/round_$(1).txt; \
	done
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/reports/export.tcl RUN_LOG_NAME_STEM=eco_$(1)_export \
	  REPORT_DB=eco_$(1).odb REPORT_OUT=$(ECO_REPORTS)/round_$(1) > /dev/null
	python3 scripts/check_eco.py --base $(FINAL_DEF) --eco $(ECO_REPORTS)/round_$(1).def --lef $(MEMORY_LEFS) \
	  | tee -a $(ECO_REPORTS)/round_$(1).txt
	$(call equivalence,$(ECO_EQ_DIR)/equivalence_$(1),../eco/eco_$(1).odb)
	tail -5 $(ECO_EQ_DIR)/equivalence_$(1)/run.log >> $(ECO_REPORTS)/round_$(1).txt
endef

# round 1: setup and hold at both corners in functional mode
$(eval $(call stamp,eco_1,$(RESULTS)/6_final.odb eco/round_1.tcl $(ECO_ROUND_INPUTS),$(LAYOUT_STAMP_TEXT) ECO_HOLD_ARGS=$(ECO_HOLD_ARGS)))
$(ECO_RESULTS)/eco_1.odb: $(STAMPS)/eco_1.sha
	$(call eco_round,1,$(RESULTS)/6_final.odb,$(ECO_FUNC_SDC))

# round 2: hold at both corners in shift mode
$(eval $(call stamp,eco_2,$(ECO_RESULTS)/eco_1.odb eco/round_2.tcl $(ECO_ROUND_INPUTS),$(LAYOUT_STAMP_TEXT) ECO_HOLD_ARGS=$(ECO_HOLD_ARGS)))
$(ECO_RESULTS)/eco_2.odb: $(STAMPS)/eco_2.sha
	$(call eco_round,2,$(ECO_RESULTS)/eco_1.odb,$(ECO_SHIFT_SDC))

# the last round as the variant's filled layout, then its final database, DEF, netlist and GDS as
# the base's are made
$(eval $(call stamp,eco_finish,$(ECO_RESULTS)/eco_2.odb eco/finish.tcl flow/reports/final.tcl $(ECO_FUNC_SDC),$(LAYOUT_STAMP_TEXT)))
$(ECO_FINAL_DEF): $(STAMPS)/eco_finish.sha
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish \
	  ECO_IN=$(ECO_RESULTS)/eco_2.odb ECO_SDC=$(CURDIR)/$(ECO_FUNC_SDC) > /dev/null
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/reports/final.tcl RUN_LOG_NAME_STEM=6_final > /dev/null
$(ECO_RESULTS)/6_final.gds: $(ECO_FINAL_DEF)
	$(ORFS_ECO) do-gds
