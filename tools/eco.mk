# Synthesis for the metal change

ECO_SYNTH_LOG = $(ECO_DIR)/synth.log

# Patched RTL, the reference that the changed layout is proved against
$(ECO_DIR)/synth.inputs: $(ECO_SOURCE) FORCE
	$(call content_stamp,$(ECO_SOURCE) $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.inputs
	@echo "synth: revision 1 at the slow corner, $(THREADS) threads"
	@$(GATESYN) $(SYNTH_SCRIPT) $(ECO_SOURCE) $(FLOW_SDC) $(ECO_DIR) $(THREADS) > $(ECO_SYNTH_LOG) 2>&1 \
		|| { tail -20 $(ECO_SYNTH_LOG); exit 1; }
	@grep -E '^synth:' $(ECO_SYNTH_LOG)

# Changed cones, on the masters of the spare cells alone
$(ECO_DIR)/cones.inputs: $(ECO_DIR)/spare_masters.txt FORCE
	$(call content_stamp,$(ECO_CONES) $(ECO_DIR)/spare_masters.txt tools/eco_cones.tcl tools/eco.mk)

$(ECO_DIR)/cones.v: $(ECO_DIR)/cones.inputs
	@echo "synth: changed cones of revision 1 on the spare masters"
	@$(GATESYN) tools/eco_cones.tcl $(ECO_CONES) $(ECO_CONES_TOP) $(ECO_DIR)/spare_masters.txt $@ \
		> $(ECO_DIR)/cones.log 2>&1 || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	@grep -E '^(cones:|Note: \[FLOW-040\])' $(ECO_DIR)/cones.log

# Revision 2's patched RTL and changed cones, as revision 1's
$(ECO2_DIR)/synth.inputs: $(ECO2_SOURCE) FORCE
	$(call content_stamp,$(ECO2_SOURCE) $(ECO2_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk)

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/synth.inputs
	@echo "synth: revision 2 at the slow corner, $(THREADS) threads"
	@$(GATESYN) $(SYNTH_SCRIPT) $(ECO2_SOURCE) $(FLOW_SDC) $(ECO2_DIR) $(THREADS) > $(ECO2_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	@grep -E '^synth:' $(ECO2_DIR)/synth.log

$(ECO2_DIR)/cones.inputs: $(ECO2_DIR)/spare_masters.txt FORCE
	$(call content_stamp,$(ECO2_CONES) $(ECO2_DIR)/spare_masters.txt tools/eco_cones.tcl tools/eco.mk)

$(ECO2_DIR)/cones.v: $(ECO2_DIR)/cones.inputs
	@echo "synth: changed cones of revision 2 on the spare masters"
	@$(GATESYN) tools/eco_cones.tcl $(ECO2_CONES) $(ECO2_CONES_TOP) $(ECO2_DIR)/spare_masters.txt $@ \
		> $(ECO2_DIR)/cones.log 2>&1 || { tail -20 $(ECO2_DIR)/cones.log; exit 1; }
	@grep -E '^(cones:|Note: \[FLOW-040\])' $(ECO2_DIR)/cones.log
