# The synthesis sub-make reads the Makefile again with FLOW_OUT set to the ECO's folder, where these rules
# would name the same files as the release's own.
ifneq ($(FLOW_OUT),$(ECO_FLOW))

ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: eco_synth eco_merge
eco_synth: $(ECO_FLOW)/1_synth.v
eco_merge: $(ECO_FLOW)/7_1_merge.odb

# Synthesis by the release's own rule. Its stamp, with sources and folder named alike, must equal the release's
# stamp line for line, so that a setting given on the command line or in the environment stops the ECO.
eco_synth_make = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"
synth_settings = sed -e 's|^[0-9a-f]*  $(2)/|source |' -e 's|$(2)/||g' -e 's|$(3)/|FLOW_OUT/|g' $(1)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/logs/1_patch.log FORCE
	+$(eco_synth_make) $(ECO_FLOW)/stamps/synth.sha256
	$(call synth_settings,$(FLOW_OUT)/stamps/synth.sha256,rtl,$(FLOW_OUT)) > $(ECO_FLOW)/reports/1_synth_release.txt
	$(call synth_settings,$(ECO_FLOW)/stamps/synth.sha256,$(ECO_SRC),$(ECO_FLOW)) > $(ECO_FLOW)/reports/1_synth_settings.txt
	diff $(ECO_FLOW)/reports/1_synth_release.txt $(ECO_FLOW)/reports/1_synth_settings.txt || \
	  { echo "synthesis settings differ from the release's"; exit 1; }
	+$(eco_synth_make) $@

# Merge into the release database, then the chains walked through the database and the merged netlist proved
# against the patched one, register by register with scan_en low, before the database is handed on.
MERGE_FILES := $(foreach file,7_1_merge.odb 7_1_merge.v 7_1_scan_chains.txt 7_1_new_flops.txt 7_1_changed_nets.txt,\
  $(ECO_FLOW)/$(file))
MERGE_SCRIPTS := $(ECO_DIR)/merge.py $(ECO_DIR)/netlists.py $(ECO_DIR)/scan_chains.py $(ECO_DIR)/equivalence.py \
  flow/eco_route.tcl scripts/gate_level.py scripts/flow_settings.py
$(eval $(call eco_stamp,merge,$(ECO_START) $(ECO_FLOW)/1_synth.v $(FLOW_OUT)/3_2_scan_chains.txt $(MERGE_SCRIPTS)))
$(MERGE_FILES) &: $(ECO_FLOW)/stamps/merge.sha256
	$(call eco_timed,merge) openroad -no_init -no_splash -threads $(THREADS) -python $(ECO_DIR)/merge.py \
	  --start $(ECO_START) --netlist $(ECO_FLOW)/1_synth.v --chains $(FLOW_OUT)/3_2_scan_chains.txt \
	  --out $(ECO_FLOW) > $(ECO_FLOW)/logs/7_1_merge.log 2>&1
	openroad -no_init -no_splash -python $(ECO_DIR)/scan_chains.py --odb $(ECO_FLOW)/7_1_merge.odb \
	  --chains $(ECO_FLOW)/7_1_scan_chains.txt --report $(ECO_FLOW)/reports/7_1_scan_chains.txt \
	  > $(ECO_FLOW)/logs/7_1_scan_chains.log 2>&1
	$(call eco_timed,equivalence) python3 $(ECO_DIR)/equivalence.py --gold $(ECO_FLOW)/1_synth.v \
	  --gate $(ECO_FLOW)/7_1_merge.v --new-flops $(ECO_FLOW)/7_1_new_flops.txt --out $(ECO_FLOW)/equivalence \
	  --report $(ECO_FLOW)/reports/7_1_equivalence.txt > $(ECO_FLOW)/logs/7_1_equivalence.log 2>&1

endif
