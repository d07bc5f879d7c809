SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
SEND_SLOTS ?= 6
NUM_CORES ?= 4
export NUM_CORES
# parallel jobs of the bench, its builds and its mutants, which change no result; layouts keep NUM_CORES
TEST_JOBS ?= $(NUM_CORES)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SIGNOFF_CONFIG ?= signoff/tso.toml

# the flow scripts' home on this machine, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FUNC_SDC := flow/constraints/tso_func.sdc
SHIFT_SDC := flow/constraints/tso_shift.sdc
IMPL_SDC := flow/constraints/tso_impl.sdc

SYNTH_DIR := $(BUILD)/synth
ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/tso/base
STAMPS := $(BUILD)/stamps
CHECKS := $(BUILD)/checks

include tools/flow.mk

FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan/*.tcl) flow/scan/swap.tcl flow/dont_use.tcl
REPORT_SCRIPTS := flow/reports/timing.tcl flow/reports/congestion.tcl flow/reports/export.tcl

.PHONY: pictures-routed
.PHONY: all synth floorplan global-place place cts global-route route finish routed-reports reports picture \
  ci-flow ci-checks equivalence early check-floorplan clean-flow FORCE

all: reports picture

# content stamps: a stage is redone when the sha256 of its inputs or its settings change, not
# their dates; $(1) stamp, $(2) input files, $(3) settings
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# synthesis
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(IMPL_SDC),$(SYNTH_STAMP_TEXT)))
$(SYNTH_DIR)/tso.v: $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR))
synth: $(SYNTH_DIR)/tso.v

# the same synthesis with every module kept, for the size of each unit
include tools/unit_size.mk

# the netlist as the layout's first database, with the implementation constraints that placement reads
$(eval $(call stamp,netlist,$(SYNTH_DIR)/tso.v $(IMPL_SDC) flow/config.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha
	$(ORFS) do-yosys do-1_synth

# floorplan: outline, pins, scan swap, macros, taps, supply grid
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) flow/config.mk flow/floorplan.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
floorplan: $(RESULTS)/2_floorplan.odb

# global placement, then the scan chains by location
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb flow/after_global_place.tcl flow/scan/stitch.tcl flow/config.mk flow/place.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
global-place: $(RESULTS)/3_3_place_gp.odb

# repair of slew and load, legal placement, then setup repair against the implementation SDC
$(eval $(call stamp,place,$(RESULTS)/3_3_place_gp.odb flow/config.mk flow/place.mk flow/dont_use.tcl,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/3_6_place_repair_timing.odb: $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
place: $(RESULTS)/3_6_place_repair_timing.odb

# clock tree from the repaired placement, which the tree step reads as 3_place.odb, then the
# repair against the implementation SDC with the tree built
CTS_SCRIPTS := flow/cts/before.tcl flow/cts/after.tcl flow/scan/restitch.tcl scripts/port_registers.tcl
$(eval $(call stamp,cts,$(RESULTS)/3_6_place_repair_timing.odb $(CTS_SCRIPTS) $(IMPL_SDC) flow/config.mk flow/cts.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
cts: $(RESULTS)/4_cts.odb

# global route with its repair, then the detailed route and the filler cells
$(eval $(call stamp,global_route,$(RESULTS)/4_cts.odb flow/route/before_global.tcl flow/config.mk flow/route.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(ORFS) do-5_1_grt
global-route: $(RESULTS)/5_1_grt.odb

$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/route/before_fill.tcl flow/config.mk flow/route.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route: $(RESULTS)/5_route.odb

# the final database, DEF and netlist, then the GDS with the memories' empty cells allowed
$(eval $(call stamp,finish,$(RESULTS)/5_route.odb flow/reports/final.tcl flow/config.mk flow/route.mk,$(LAYOUT_STAMP_TEXT)))
$(RESULTS)/6_final.def: $(STAMPS)/finish.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(call orfs_run,flow/reports/final.tcl,6_final)
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds
finish: $(RESULTS)/6_final.gds

# routed timing at both clocks with the tree built, on extracted wires, or on wires estimated from
# the placement where extraction refuses a layout with shorts
ROUTED := $(abspath $(BUILD))/routed
$(eval $(call stamp,routed_reports,$(RESULTS)/6_final.odb flow/reports/timing.tcl flow/reports/hold_buffers.tcl $(FUNC_SDC) $(IMPL_SDC),$(LAYOUT_STAMP_TEXT)))
$(ROUTED)/timing_impl.txt: $(STAMPS)/routed_reports.sha
	mkdir -p $(ROUTED)
	$(call orfs_run,flow/reports/timing.tcl,routed_timing_func,REPORT_DB=6_final.odb REPORT_ROUTED=1 \
	  REPORT_SDC=$(CURDIR)/$(FUNC_SDC) REPORT_OUT=$(ROUTED)/timing_func.txt)
	$(call orfs_run,flow/reports/timing.tcl,routed_timing_impl,REPORT_DB=6_final.odb REPORT_ROUTED=1 \
	  REPORT_SDC=$(CURDIR)/$(IMPL_SDC) REPORT_OUT=$(ROUTED)/timing_impl.txt)
	$(call orfs_run,flow/reports/hold_buffers.tcl,hold_buffers,REPORT_DB=6_final.odb \
	  REPORT_OUT=$(ROUTED)/hold_buffers.txt)
	head -6 $(ROUTED)/timing_func.txt $(ROUTED)/timing_impl.txt $(ROUTED)/hold_buffers.txt
routed-reports: $(ROUTED)/timing_impl.txt

# the paths that the design review of the record tracker hand-off names, on the routed base at
# both clocks
.PHONY: review-paths
review-paths: $(RESULTS)/6_final.odb
	mkdir -p $(ROUTED)
	$(call orfs_run,flow/reports/review_paths.tcl,review_paths_func,REPORT_DB=6_final.odb \
	  REPORT_SDC=$(CURDIR)/$(FUNC_SDC) REPORT_OUT=$(ROUTED)/review_paths_func.txt)
	$(call orfs_run,flow/reports/review_paths.tcl,review_paths_eco,REPORT_DB=6_final.odb \
	  REPORT_SDC=$(CURDIR)/flow/constraints/tso_eco_func.sdc REPORT_OUT=$(ROUTED)/review_paths_eco.txt)
	cat $(ROUTED)/review_paths_func.txt $(ROUTED)/review_paths_eco.txt

# a picture of the routed block
doc/tso_routed.png: $(RESULTS)/6_final.def flow/reports/picture.tcl
	PICTURE_ROUTED=1 $(call draw,$<,$@)

# the routed cells coloured by unit, and the overflow of the global route, over the macros
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACRO_LEFS := $(addprefix $(LEF_DIR)/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
CELL_LEFS := $(addprefix $(LEF_DIR)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
doc/tso_units.png: $(RESULTS)/6_final.def flow/reports/unit_map.py
	python3 flow/reports/unit_map.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS)
doc/tso_congestion.png: $(RESULTS)/6_final.def flow/reports/congestion_map.py
	python3 flow/reports/congestion_map.py $(ORFS_WORK)/reports/asap7/tso/base/congestion.rpt $< $@ --lef $(MACRO_LEFS)
pictures-routed: doc/tso_routed.png doc/tso_units.png doc/tso_congestion.png

# placed timing at both clocks, congestion, and the DEF for sign-off and pictures
PLACED := $(abspath $(BUILD))/reports
$(eval $(call stamp,reports,$(RESULTS)/3_6_place_repair_timing.odb $(REPORT_SCRIPTS) $(FUNC_SDC) $(IMPL_SDC),$(LAYOUT_STAMP_TEXT)))
$(PLACED)/placed.def: $(STAMPS)/reports.sha
	mkdir -p $(PLACED)
	$(call orfs_run,flow/reports/timing.tcl,timing_func,REPORT_DB=3_6_place_repair_timing.odb \
	  REPORT_SDC=$(CURDIR)/$(FUNC_SDC) REPORT_OUT=$(PLACED)/timing_func.txt)
	$(call orfs_run,flow/reports/timing.tcl,timing_impl,REPORT_DB=3_6_place_repair_timing.odb \
	  REPORT_SDC=$(CURDIR)/$(IMPL_SDC) REPORT_OUT=$(PLACED)/timing_impl.txt)
	$(call orfs_run,flow/reports/congestion.tcl,congestion,REPORT_DB=3_6_place_repair_timing.odb \
	  REPORT_OUT=$(PLACED))
	$(call orfs_run,flow/reports/export.tcl,export_placed,REPORT_DB=3_6_place_repair_timing.odb \
	  REPORT_OUT=$(PLACED)/placed)
	head -4 $(PLACED)/timing_func.txt $(PLACED)/timing_impl.txt
reports: $(PLACED)/placed.def

# a picture of the placed design, drawn by OpenROAD from the DEF
doc/tso_placed.png: $(PLACED)/placed.def flow/reports/picture.tcl
	$(call draw,$<,$@)
picture: doc/tso_placed.png

# CI: the flow through global placement on a clean checkout, with its checks; the checks take that
# placement as it stands (-o), and run side by side, since sign-off's early run takes most of the
# time on one thread
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) -o $< ci-checks scan-enable-paths
	$(MAKE) -o $< -j 3 equivalence early check-floorplan

# constraints, macros and supplies of the global placement under each SDC
ci-checks: $(RESULTS)/3_3_place_gp.odb
	$(call flow_checks,3_3_place_gp.odb,$(IMPL_SDC),impl)
	$(call flow_checks,3_3_place_gp.odb,$(FUNC_SDC),func)
	$(call flow_checks,3_3_place_gp.odb,$(SHIFT_SDC),shift)

# every endpoint that scan_en reaches, in both clock domains, with a setup and a hold check under the
# implementation SDC; SCAN_ENABLE_DB=4_cts.odb SCAN_ENABLE_TREE=1 times the built tree
SCAN_ENABLE_DB ?= 3_3_place_gp.odb
SCAN_ENABLE_TREE ?= 0
SCAN_ENABLE_OUT = $(abspath $(CHECKS))/scan_enable_$(basename $(SCAN_ENABLE_DB)).txt

.PHONY: scan-enable-paths
scan-enable-paths: $(RESULTS)/$(SCAN_ENABLE_DB)
	mkdir -p $(CHECKS)
	$(call orfs_run,flow/reports/scan_enable.tcl,scan_enable,REPORT_DB=$(SCAN_ENABLE_DB) \
	  REPORT_TREE=$(SCAN_ENABLE_TREE) REPORT_SDC=$(CURDIR)/$(IMPL_SDC) REPORT_OUT=$(SCAN_ENABLE_OUT)) \
	  || { cat $(SCAN_ENABLE_OUT); exit 1; }
	cat $(SCAN_ENABLE_OUT)

$(CHECKS)/global_place.def: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CHECKS)
	$(call export_db,3_3_place_gp.odb,$(CHECKS)/global_place)

# sign-off's early checks of constraints and taps on the global placement
early: $(CHECKS)/global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# the floorplan and scan plan, held to the global placement and the flow's settings
check-floorplan: $(CHECKS)/global_place.def
	CHECK_DEF=$< CHECK_CONFIG=flow/config.mk CHECK_GLOBAL=1 $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	  | grep -v "^\[INFO ODB"

# equivalence of the global placement's netlist with the RTL
EQ_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(RESULTS)/3_3_place_gp.odb
	$(call equivalence,$(EQ_DIR),3_3_place_gp.odb)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# the project's own tests, as CI runs them
SIGNOFF_OUT := build/signoff

.PHONY: test model-test bench-signoff xcheck xcheck-netlist scan-shift model signoff-checks

test: model-test model bench-signoff bench-probes bench-rates xcheck ci-flow xcheck-netlist

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# the lock, the design description, the bench, its coverage and its mutants
bench-signoff:
	signoff run signoff/tso.toml --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) --out $(SIGNOFF_OUT)/function

# the bench in a build of its own, for the collision probes of the context pipeline, which reach inside
# the design where sign-off's bench may not, and for the rate runs at other slot counts, which sign-off's
# bench cannot build because it may not override the design's parameters
BENCH_FILES := tb/macros/*.sv $(RTL_FILES) tb/tso_tb_pkg.sv tb/tso_tb_protocol.sv tb/tso_tb.sv
VERILATE_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(TEST_JOBS) --top-module tso_tb
define bench_build
	rm -rf $(1) && mkdir -p $(1)
	$(VERILATE_BENCH) --Mdir $(1) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# ctx_host times host context commands against the write-back queue cycle by cycle, which takes longer than
# sign-off's bench allows a run. ctx_reset, which sign-off's core_reset run also makes, checks a core reset
# here against the write-backs that the probes find queued. tls_follow, a sign-off run, is repeated for the
# deepest fill of the resync write queue, which its resync_fill case makes. resync_gap and tls_pause
# hold TLS sends that pause after their first beat, follow_queued new TLS sends that continue a send
# whose slot has just been released, and resync_host times RS_CMD accesses beside a long TLS send of
# short records, where its probes see them made beside queued entries. tls_host sweeps a host write
# across two sends of another flow, and the probes check that the sweep reaches the tracker's windows.
# tls_between has no probe, and runs here because sign-off's bench takes no more than twelve runs.
# paused_input feeds its long sends with pauses and holds the first beat of the send behind each to
# the limit. In multi_stream and one_multi every send must follow the one before without an idle
# output cycle. first_idle holds every send whose source idles after its first beat to the first-beat bound.
# In resync_wait, TLS sends that wait for their resync set keep one output beat per cycle.
# long_follow puts templates over 64 bytes behind multi-segment sends without an idle output cycle, and
# long_seq does the same for templates whose sequence number lies in their second beat, behind sends of one
# segment and of several. long_seq_tls does so for TLS sends of those templates, new sends and
# retransmissions that hit or miss, and also runs sends that pause after their first beat and first sends
# that wait for their resync set. long_seq_flow puts such TLS sends right behind a send of their own flow
# in another layout, or of another flow of their resync set, retransmissions among them. In wait_idle
# each retransmission waits for its resync set with its source idle after the first beat, and must still
# meet the first-beat bound. tls_multi_rate takes TLS sends of three segments, each behind a
# one-beat send, at one beat per cycle. short_multi and short_pairs put one-beat sends right behind plain
# sends of three to five short segments. resync_pairs puts multi-segment TLS sends behind 64-byte
# templates three to five cycles after a one-segment send of their resync set, and each must keep one
# output beat per cycle. In tls_early_record, 16-beat TLS sends with one record start in their first
# eight payload words must follow each other without an idle output cycle. bank_burst holds every send
# of bursts in one context bank to the first-beat bound, where one-beat sends of one flow come at one a
# cycle while the back end is behind
PROBE_RUNS := one_beat ctx_host ctx_reset tls_follow tls_between tls_host resync_gap tls_pause \
  follow_queued resync_host paused_input multi_stream one_multi first_idle resync_wait long_follow wait_idle \
  tls_multi_rate short_multi short_pairs resync_pairs tls_early_record long_seq long_seq_tls long_seq_flow bank_burst

bench-probes:
	$(call bench_build,build/bench/probes,-DTSO_TB_PROBES)
	status=0; for run in $(PROBE_RUNS); do \
	  build/bench/probes/Vtso_tb +test=$$run +period_ns=0.98 > build/bench/probes/$$run.log; \
	  echo "$$run"; grep "^probe\|^FIGURE\|^BENCH\|waited\|matched" build/bench/probes/$$run.log; \
	  { grep -qx "BENCH PASS" build/bench/probes/$$run.log && ! grep -q "BENCH FAIL" build/bench/probes/$$run.log; } \
	    || status=1; \
	done; exit $$status

# traffic within the specification that the RTL fails, kept out of make test as listed misses:
# tls_plain_rate loses output rate on TLS sends of 2 and 3 beats whose records hold zeros or small
# values. tls_plain_zeros, tls_plain_small and tls_plain_headers take such sends of 2 to 16 beats in
# records of 1,000 to 32,762 bytes, about half of them with a record start, and tls_plain_pairs puts
# one-beat plain sends behind TLS sends of three segments. long_seq_set leaves an idle output cycle
# ahead of a TLS send with a 128-byte template right behind a one-segment TLS send of its flow, and
# long_seq_end puts TLS sends with 128-byte templates right behind one-segment TLS sends of their own
# flow or of another in every layout, each to follow without an idle output cycle
MISS_RUNS := tls_plain_rate tls_plain_zeros tls_plain_small tls_plain_headers tls_plain_pairs long_seq_set \
  long_seq_end

.PHONY: bench-misses
bench-misses:
	$(call bench_build,build/bench/misses,)
	status=0; for run in $(MISS_RUNS); do \
	  build/bench/misses/Vtso_tb +test=$$run +period_ns=0.98 > build/bench/misses/$$run.log; \
	  echo "$$run"; grep "^FIGURE\|^BENCH" build/bench/misses/$$run.log | head -8; \
	  { grep -qx "BENCH PASS" build/bench/misses/$$run.log && ! grep -q "BENCH FAIL" build/bench/misses/$$run.log; } \
	    || status=1; \
	done; exit $$status

# the rate runs at the chosen slot count and at two others, side by side, each with its output kept
# together. Every run is made even after a failure, and any failure fails the target.
RATE_SLOTS := 6 8 12
RATE_RUNS := rates bank_mix

.PHONY: bench-probes bench-rates $(addprefix bench-rates-,$(RATE_SLOTS))
bench-rates:
	$(MAKE) --no-print-directory -k -j $(words $(RATE_SLOTS)) --output-sync=target $(addprefix bench-rates-,$(RATE_SLOTS))

$(addprefix bench-rates-,$(RATE_SLOTS)): bench-rates-%:
	$(call bench_build,build/bench/rates_$*,-DTSO_TB_SEND_SLOTS=$*)
	status=0; for run in $(RATE_RUNS); do \
	  build/bench/rates_$*/Vtso_tb +test=$$run +period_ns=0.98 > build/bench/rates_$*/$$run.log; \
	  echo "SEND_SLOTS $* $$run"; grep "^FIGURE\|^BENCH" build/bench/rates_$*/$$run.log; \
	  { grep -qx "BENCH PASS" build/bench/rates_$*/$$run.log && ! grep -q "BENCH FAIL" build/bench/rates_$*/$$run.log; } \
	    || status=1; \
	done; exit $$status

# no control output unknown after reset, on the RTL and on the synthesized netlist
xcheck:
	tools/four_state_check.sh

xcheck-netlist: $(SYNTH_DIR)/tso.v
	tools/four_state_check.sh --netlist $<

# a shift through every scan chain of the global placement
scan-shift: $(CHECKS)/global_place.def
	python3 scripts/scan_shift.py $(CHECKS)/global_place.v --report $(RESULTS)/scan_chains.txt

# the Murphi models of the context pipeline and the send exchange
model:
	bash model/murphi/run.sh

# sign-off of the routed layout, rebuilt from the RTL where needed, then the project's own checks
# of the final netlist and layout
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_NETLIST := $(RESULTS)/6_final.v
SIGNOFF_FULL := $(SIGNOFF_OUT)/full

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. SIGNOFF_JOBS is the job count
# of each sign-off run
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-base

# the two revisions are judged one after the other once the base is routed: the base's sign-off and
# own checks, then the ECO's rounds, its sign-off and its own check. Side by side, the two sign-offs
# of this 140,000-cell layout ran a 47 GB machine out of memory within half an hour, and each takes
# more than three hours, most of it in its timing audit and drc
signoff: $(RESULTS)/6_final.gds
	$(MAKE) -k signoff-base eco-signoff

signoff-base: $(RESULTS)/6_final.gds
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL) || status=1; \
	  $(MAKE) signoff-checks || status=1; exit $$status

# the final netlist from reset and through every chain, the floorplan, utilization and SLVT share,
# and the clock trees on sign-off's extracted wires where they exist
signoff-checks: $(RESULTS)/6_final.gds
	tools/four_state_check.sh --netlist $(FINAL_NETLIST)
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --report $(RESULTS)/scan_chains.txt
	CHECK_DEF=$(FINAL_DEF) CHECK_CONFIG=flow/config.mk $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	  | grep -v "^\[INFO ODB"
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD) -exit -no_splash scripts/check_area.tcl | grep -v "^\[INFO ODB"
	CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(FUNC_SDC) $(if $(wildcard $(SIGNOFF_FULL)/parasitics/SS.spef),\
	  CHECK_SPEF=$(SIGNOFF_FULL)/parasitics/SS.spef) $(OPENROAD) -exit -no_splash scripts/check_clocks.tcl \
	  | grep -v "^\[INFO ODB\|^\[WARNING STA"

# hand-off views of each revision from its final database, built into build/handoff/REVISION and
# not committed. The clock-raise revision joins once its final database exists
HANDOFF := build/handoff
HANDOFF_CHECK := python3 flow/handoff/check_views.py
HANDOFF_SCRIPTS := flow/handoff/abstract.tcl flow/handoff/views.tcl flow/handoff/check_views.py
HANDOFF_VIEWS := tso.gds tso.lef tso.v tso_SS.lib tso_FF.lib tso_SS.spef tso_FF.spef tso_func.sdc tso_shift.sdc

tso_RESULTS := $(RESULTS)
tso_FUNC_SDC := $(FUNC_SDC)
tso_SHIFT_SDC := $(SHIFT_SDC)
tso_eco_RESULTS ?= $(ORFS_WORK)/results/asap7/tso/eco
tso_eco_FUNC_SDC := flow/constraints/tso_eco_func.sdc
tso_eco_SHIFT_SDC := flow/constraints/tso_eco_shift.sdc
HANDOFF_REVISIONS ?= tso $(if $(wildcard $(tso_eco_RESULTS)/6_final.odb),tso_eco)

# ports without a timing arc in the functional models, since scan_en is held low there, which holds
# every scan_out low, and dma_tkeep and ahb_htrans[0] are not read
HANDOFF_NO_ARCS := scan_en scan_out[*] dma_tkeep[*] ahb_htrans[0]

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call stamp,handoff_$(revision),\
  $($(revision)_RESULTS)/6_final.odb $($(revision)_RESULTS)/6_final.gds $($(revision)_FUNC_SDC) \
  $($(revision)_SHIFT_SDC) $(HANDOFF_SCRIPTS) rtl/tso.sv flow/floorplan.mk,$(LAYOUT_STAMP_TEXT))))

include tools/handoff.mk

# copies of the GDS and the mode SDCs, and the SDC of the timing models, which drops the driving
# cells because the one on a clock port would be counted into every arc. The top drives the ports
# with its own cells
define handoff_copies
$(HANDOFF)/$(1)/tso.gds: $(STAMPS)/handoff_$(1).sha
	mkdir -p $$(@D)
	cp $($(1)_RESULTS)/6_final.gds $$@
	$(HANDOFF_CHECK) gds $$@

$(HANDOFF)/$(1)/tso_func.sdc: $(STAMPS)/handoff_$(1).sha
	mkdir -p $$(@D)
	cp $($(1)_FUNC_SDC) $$@
	$(HANDOFF_CHECK) sdc $$@

$(HANDOFF)/$(1)/tso_shift.sdc: $(STAMPS)/handoff_$(1).sha
	mkdir -p $$(@D)
	cp $($(1)_SHIFT_SDC) $$@
	$(HANDOFF_CHECK) sdc $$@

$(HANDOFF)/$(1)/tso_views.sdc: $(STAMPS)/handoff_$(1).sha
	mkdir -p $$(@D)
	grep -q '^set_driving_cell' $($(1)_FUNC_SDC)
	grep -v '^set_driving_cell' $($(1)_FUNC_SDC) > $$@
	$(HANDOFF_CHECK) sdc $$@ --no-driving-cell
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_copies,$(revision))))

.PHONY: handoff

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/,$(HANDOFF_VIEWS)))
	cd $(HANDOFF) && ls -l $(HANDOFF_REVISIONS)

# the clock-raise revision tso_eco: a timing ECO on a copy of the routed base, in rounds, to a GDS
# of its own (FLOW_VARIANT eco)
ECO_FUNC_SDC := flow/constraints/tso_eco_func.sdc
ECO_SHIFT_SDC := flow/constraints/tso_eco_shift.sdc
ECO_RESULTS := $(ORFS_WORK)/results/asap7/tso/eco
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_REPORTS := $(abspath $(BUILD))/eco
ECO_EQ_DIR = $(realpath $(BUILD))/eco
ECO_SIGNOFF_FULL := $(SIGNOFF_OUT)/eco_full
MEMORY_LEFS := $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

include tools/eco.mk

.PHONY: eco eco-signoff eco-check

eco: $(ECO_RESULTS)/6_final.gds

# memories in place, supply shapes below M8 unchanged, at most 5% of the base's instances touched
# and at most 32% of the cells SLVT
ECO_CHECK = python3 scripts/check_eco.py --base $(FINAL_DEF) --eco $(ECO_FINAL_DEF) --lef $(MEMORY_LEFS)

eco-check: $(ECO_RESULTS)/6_final.gds
	$(ECO_CHECK)

# sign-off of the ECO revision, then the own check of what its frozen list can't name; the check is
# called directly, since a recipe line that calls make is run even under make -n
eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; signoff run signoff/tso_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_FULL) || status=1; \
	  $(ECO_CHECK) || status=1; exit $$status
