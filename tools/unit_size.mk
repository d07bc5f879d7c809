# registers, cells and area by unit: gatesyn on the same RTL, libraries and constraints as synth.tcl,
# with every module kept, checked against the flat synthesis of record
UNIT_SIZE_DIR := $(BUILD)/unit_size

# the specification's units, then the instances inside them
UNIT_SIZE_UNITS := u_front u_front.u_ingress u_front.u_slot u_front.u_ctx u_front.u_resync u_front.u_store \
  u_front.u_cutter u_front.u_cutter.u_patcher u_front.u_tracker u_front.u_payload u_back.u_assembly \
  u_back.u_assembly.u_rotator u_back.u_out_buffer u_cpl u_csr
UNIT_SIZE_PARTS := $(UNIT_SIZE_UNITS) u_reset_sync u_back u_front.u_payload.u_rotator u_back.u_out_buffer.u_skid \
  u_csr.u_ahb u_csr.u_regs

.PHONY: unit-size

$(UNIT_SIZE_DIR)/tso.v: $(RTL_FILES) tools/unit_size.tcl $(IMPL_SDC)
	rm -rf $(UNIT_SIZE_DIR) && mkdir -p $(UNIT_SIZE_DIR)
	TMPDIR=/tmp gatesyn tools/unit_size.tcl $(UNIT_SIZE_DIR) $(SEND_SLOTS) $(IMPL_SDC) $(RTL_FILES) \
	  > $(UNIT_SIZE_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_SIZE_DIR)/synth.log; exit 1; }

UNIT_SIZE = python3 tools/unit_size.py --report $(UNIT_SIZE_DIR)/cells_by_module.txt --netlist $(UNIT_SIZE_DIR)/tso.v \
  --results $(UNIT_SIZE_DIR)/results.txt --flat-netlist $(SYNTH_DIR)/tso.v

$(UNIT_SIZE_DIR)/units.txt: $(UNIT_SIZE_DIR)/tso.v $(SYNTH_DIR)/tso.v tools/unit_size.py tools/unit_size.mk
	{ $(UNIT_SIZE) --flat-results $(SYNTH_DIR)/results.txt --record $(UNIT_SIZE_DIR)/registers.txt $(UNIT_SIZE_UNITS) \
	  && echo && $(UNIT_SIZE) $(sort $(UNIT_SIZE_PARTS)); } > $@.new
	mv $@.new $@

unit-size: $(UNIT_SIZE_DIR)/units.txt
	cat $<
