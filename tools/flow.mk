# tool commands for the project's Makefile: gatesyn synthesizes, laypnr places (as ORFS's OpenROAD),
# eqcheck proves the netlist against the RTL

LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYPNR_VERSION := $(shell laypnr -version 2>/dev/null)

# cells the flow may not use: the platform's congestion list, DFFHQx4, which has no scan twin, and
# flops and clock gates other than LVT; SDFH and ICG stay free for the scan swap and the gates
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# synthesis at the slow corner, into an empty folder, from a copy of the RTL that stays beside the
# netlist, so that the equivalence check reads the same text
define synthesize
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	TMPDIR=/tmp gatesyn tools/synth.tcl $(1) $(SEND_SLOTS) $(IMPL_SDC) $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011" $(1)/synth.log
endef
SYNTH_STAMP_TEXT = $(GATESYN_VERSION) SEND_SLOTS=$(SEND_SLOTS) NUM_CORES=$(NUM_CORES)

# one ORFS step or more on laypnr, from the synthesized netlist
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/tso.v) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
# the thread count stays out of the layout stamps: runs with four and eight threads gave equal
# databases at every stage
LAYOUT_STAMP_TEXT = $(LAYPNR_VERSION) DONT_USE=$(FLOW_DONT_USE)

# a script of our own in ORFS's environment, with the log in the report folder
define orfs_run
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
endef

# pictures come from OpenROAD, which reads the DEF that laypnr writes
define draw
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(OPENROAD) -exit -no_splash flow/reports/picture.tcl > $(dir $(1))picture.log 2>&1 \
	  || { tail -5 $(dir $(1))picture.log; exit 1; }
endef

# equivalence of a flow database with the RTL, in the real folder (eqcheck refuses paths through a
# link) with its inputs one folder below; the scan outputs come off both sides and scan_en is held
# at 0. Two clocks need control_rule off, so glitches and crossings are not checked here. Reads past
# the end of an array (six slots, three-entry buffers) are x in the reference, hence golden_x
# dont_care, and the clock gates stand for enables, as the hints ask
EQ_LIBS = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,LVT RVT SLVT,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)))
EQ_MEMORY_LIBS = $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
EQ_BUDGET_S ?= 900

define equivalence
	rm -rf $(1) && mkdir -p $(1)/in/lib
	for lib in $(EQ_LIBS) $(EQ_MEMORY_LIBS); do zcat -f $$lib > $(1)/in/lib/$$(basename $${lib%.gz}); done
	gatesyn ref --top tso -G SEND_SLOTS=$(SEND_SLOTS) $(addprefix --lib ,$(EQ_MEMORY_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_DIR)/rtl/*.sv > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(call orfs_run,tools/eqcheck_netlist.tcl,eqcheck_netlist,REPORT_DB=$(2) REPORT_OUT=$(1)/in/net.v)
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	sed -e "s|@LIBERTY@|$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)|" \
	  -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(NUM_CORES)|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef

# a flow database under one SDC: the findings of flow/reports/checks.tcl, and any name in the SDC
# that matches nothing, which the timer only warns of (STA-0349 and its kind)
define flow_checks
	mkdir -p $(CHECKS)
	$(call orfs_run,flow/reports/checks.tcl,checks_$(3),REPORT_DB=$(1) REPORT_SDC=$(CURDIR)/$(2) \
	  REPORT_OUT=$(abspath $(CHECKS))/$(3).txt ASYNC_INPUTS=rst_n) || { cat $(CHECKS)/$(3).txt; exit 1; }
	! grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(ORFS_WORK)/logs/asap7/tso/base/checks_$(3).log
	head -1 $(CHECKS)/$(3).txt
endef

# a flow database as DEF and Verilog
define export_db
	$(call orfs_run,flow/reports/export.tcl,export_$(notdir $(2)),REPORT_DB=$(1) REPORT_OUT=$(abspath $(2)))
endef
