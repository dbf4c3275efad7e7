ifneq ($(FLOW_OUT),$(ECO_FLOW))

.PHONY: eco_clock eco_buffer eco_route eco_route_clocks eco_slew eco_repair eco_fill eco_final eco_gds eco_timing eco_clocks eco_views \
  eco_handoff_check eco_reports eco_changes eco_checks eco_layout

eco_clock: $(ECO_FLOW)/7_2_clock.odb
eco_buffer: $(ECO_FLOW)/7_2_buffer.odb
eco_route: $(ECO_FLOW)/7_3_route.odb
eco_slew: $(ECO_FLOW)/7_3_slew.odb
eco_repair: $(ECO_FLOW)/7_4_repair.odb
eco_fill: $(ECO_FLOW)/7_5_fill.odb
eco_final: $(ECO_FLOW)/6_final.odb
eco_gds: $(ECO_FLOW)/6_final.gds
eco_layout: eco_gds eco_views eco_timing eco_clocks eco_changes

ECO_SEQ_LIBS := $(foreach lib,$(SEQ_KIT_LIBS),$(ECO_FLOW)/lib/$(notdir $(lib)))
ECO_MODE_CHECK_FILES := flow/report_timing.tcl flow/mode_gate.py $(SDC_FILES) $(ECO_SEQ_LIBS)
ECO_CHECKS_OUT := $(ECO_OUT)/checks

ECO_FINAL_FILES := $(foreach suffix,odb def v spef,$(ECO_FLOW)/6_final.$(suffix))
ECO_ROUTE_CLOCK_REPORTS := $(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/7_3_route_clocks_$(corner).txt)
ECO_FINAL_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/6_final_$(mode)_$(corner).txt))
ECO_CLOCK_REPORTS := $(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/6_final_clocks_$(corner).txt \
  $(ECO_FLOW)/reports/6_final_new_clocks_$(corner).txt)
ECO_VIEWS := $(patsubst $(VIEWS_OUT)/%,$(ECO_FLOW)/views/%,$(VIEWS))
ECO_STAMPS := $(foreach stage,7_2_clock 7_2_buffer 7_3_route 7_3_route_clocks 7_3_slew 7_4_repair 7_5_fill 6_final 6_final_gds \
  6_final_timing 6_final_clocks 6_final_views,$(ECO_FLOW)/stamps/$(stage).sha256)

# The release's scripts read and write the release's stage names under FLOW_OUT, and the lib copies follow it.
# Every rule here runs them with FLOW_OUT at the ECO's folder, where those names stand for the ECO's stages.
$(ECO_STAMPS) $(ECO_FLOW)/7_2_clock.odb $(ECO_FLOW)/7_2_buffer.odb $(ECO_FLOW)/7_3_route.odb $(ECO_FLOW)/7_3_route.spef $(ECO_ROUTE_CLOCK_REPORTS) \
  $(ECO_FLOW)/7_3_slew.odb $(ECO_FLOW)/7_3_slew.spef \
  $(ECO_FLOW)/7_4_repair.odb $(ECO_FLOW)/7_5_fill.odb $(ECO_FINAL_FILES) $(ECO_FLOW)/6_final.gds $(ECO_FINAL_REPORTS) \
  $(ECO_CLOCK_REPORTS) $(ECO_VIEWS) eco_handoff_check: private FLOW_OUT = $(ECO_FLOW)

# at most five timing sessions at once, as in the release's gates, and no more than the thread count
ECO_TIMING_SESSIONS = $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),5)
define eco_mode_timing
printf '%s\n' $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode):$(corner))) | \
  xargs -P $(ECO_TIMING_SESSIONS) -I{} sh -c 'mode=$${0%:*}; corner=$${0#*:}; STAGE=$(1) MODE=$$mode CORNER=$$corner \
    openroad -no_init -no_splash -threads 1 -exit flow/report_timing.tcl \
    > $(ECO_FLOW)/logs/$(1)_$${mode}_$$corner.log 2>&1' {}
endef

# A step that routes on the routed layout, run through the access retry (access_retry.tcl): when the router stops
# on a pin without an access point, the step runs again from its input database with that pin's net routed afresh,
# up to ECO_ACCESS_RUNS times. Each run's log is kept. $(1): label in times.txt, $(2): log name, $(3): script.
ECO_ACCESS_RUNS := 6
define eco_access_step
rm -f $(ECO_FLOW)/$(2)_access_pins.txt; \
for run in $$(seq $(ECO_ACCESS_RUNS)); do \
  ECO_ACCESS_PINS=$(ECO_FLOW)/$(2)_access_pins.txt ECO_STEP=$(3) $(call eco_timed,$(1)) \
    $(OPENROAD) $(ECO_DIR)/access_retry.tcl > $(ECO_FLOW)/logs/$(2).log 2>&1 && break; \
  cp $(ECO_FLOW)/logs/$(2).log $(ECO_FLOW)/logs/$(2).run$$run.log; \
  grep -q '^access retry: run again' $(ECO_FLOW)/logs/$(2).log && [ $$run -lt $(ECO_ACCESS_RUNS) ] || exit 1; \
done; touch $(ECO_FLOW)/$(2)_access_pins.txt
endef

# leaf buffers for the new flops from the free tree at the west edge
$(eval $(call eco_stamp,7_2_clock,$(ECO_FLOW)/7_1_merge.odb $(ECO_FLOW)/7_1_new_flops.txt $(ECO_DIR)/clock.tcl \
  flow/eco_route.tcl $(COMMON_TCL) $(FLOW_SDC) $(ECO_SEQ_LIBS),\
  $(CORNER_VARS) CTS_BUFFERS CTS_CLUSTER_SIZE ECO_CLOCK_SLEW))
$(ECO_FLOW)/7_2_clock.odb: $(ECO_FLOW)/stamps/7_2_clock.sha256
	$(call eco_timed,7_2_clock) $(OPENROAD) $(ECO_DIR)/clock.tcl > $(ECO_FLOW)/logs/7_2_clock.log 2>&1

# slew, load and setup repair of the new logic on the placement estimate: buffers on the new and changed nets,
# sizes of the new cells, the old cells kept
$(eval $(call eco_stamp,7_2_buffer,$(ECO_FLOW)/7_2_clock.odb $(ECO_FLOW)/7_1_new_flops.txt \
  $(ECO_FLOW)/7_1_changed_nets.txt $(ECO_DIR)/buffer.tcl flow/eco_route.tcl $(COMMON_TCL) $(FLOW_SDC) $(ECO_SEQ_LIBS),\
  $(COMMON_VARS) DONT_USE_CELLS SLEW_MARGIN PLACE_SETUP_MARGIN))
$(ECO_FLOW)/7_2_buffer.odb: $(ECO_FLOW)/stamps/7_2_buffer.sha256
	$(call eco_timed,7_2_buffer) $(OPENROAD) $(ECO_DIR)/buffer.tcl > $(ECO_FLOW)/logs/7_2_buffer.log 2>&1

# the nets whose pins changed since the start, routed again, then extracted
$(eval $(call eco_stamp,7_3_route,$(ECO_START) $(ECO_FLOW)/7_2_buffer.odb $(ECO_DIR)/layout_changes.py \
  $(ECO_DIR)/route.tcl $(ECO_DIR)/access_retry.tcl flow/extract.tcl $(COMMON_TCL),$(COMMON_VARS) $(ROUTE_VARS)))
$(ECO_FLOW)/7_3_route.odb $(ECO_FLOW)/7_3_route.spef &: $(ECO_FLOW)/stamps/7_3_route.sha256
	openroad -no_init -no_splash -python $(ECO_DIR)/layout_changes.py $(ECO_START) clock=$(ECO_FLOW)/7_2_clock.odb \
	  buffer=$(ECO_FLOW)/7_2_buffer.odb --nets $(ECO_FLOW)/7_3_route_nets.txt --added $(ECO_FLOW)/7_3_route_added.tsv > $(ECO_FLOW)/logs/7_3_changes.log 2>&1
	$(call eco_access_step,7_3_route,7_3_route,$(ECO_DIR)/route.tcl)
	EXTRACT_DB=$(ECO_FLOW)/7_3_route.odb EXTRACT_SPEF=$(ECO_FLOW)/7_3_route.spef \
	  $(OPENROAD) flow/extract.tcl > $(ECO_FLOW)/logs/7_3_extract.log 2>&1

# clock arrivals on the routed layout before repair, one corner a session
eco_route_clocks: $(ECO_ROUTE_CLOCK_REPORTS)
$(eval $(call eco_stamp,7_3_route_clocks,$(ECO_FLOW)/7_3_route.odb flow/report_clocks.tcl $(ECO_DIR)/clock_report.tcl \
  $(COMMON_TCL) $(SDC_FILES) $(ECO_SEQ_LIBS),$(CORNER_VARS)))
$(ECO_ROUTE_CLOCK_REPORTS) &: $(ECO_FLOW)/stamps/7_3_route_clocks.sha256
	$(foreach corner,$(CORNERS),STAGE=7_3_route CORNER=$(corner) \
	  $(OPENROAD) flow/report_clocks.tcl > $(ECO_FLOW)/logs/7_3_route_clocks_$(corner).log 2>&1 && \
	  STAGE=7_3_route CORNER=$(corner) $(OPENROAD) $(ECO_DIR)/clock_report.tcl \
	  > $(ECO_FLOW)/logs/7_3_route_new_clocks_$(corner).log 2>&1 &&) true

# a buffer beside each new driver whose routed net breaks its slew or capacitance limit, the two nets routed again
$(eval $(call eco_stamp,7_3_slew,$(ECO_FLOW)/7_3_route.odb $(ECO_FLOW)/7_3_route.spef $(ECO_FLOW)/7_3_route_added.tsv \
  $(ECO_DIR)/slew.tcl $(ECO_DIR)/access_retry.tcl flow/eco_route.tcl flow/electrical.tcl flow/extract.tcl $(COMMON_TCL) \
  $(FLOW_SDC) $(ECO_SEQ_LIBS),$(CORNER_VARS) $(ROUTE_VARS) ECO_SLEW_BUFFER))
$(ECO_FLOW)/7_3_slew.odb $(ECO_FLOW)/7_3_slew.spef &: $(ECO_FLOW)/stamps/7_3_slew.sha256
	$(call eco_access_step,7_3_slew,7_3_slew,$(ECO_DIR)/slew.tcl)
	EXTRACT_DB=$(ECO_FLOW)/7_3_slew.odb EXTRACT_SPEF=$(ECO_FLOW)/7_3_slew.spef \
	  $(OPENROAD) flow/extract.tcl > $(ECO_FLOW)/logs/7_3_slew_extract.log 2>&1

# The release's ECO steps, unchanged, on the routed layout: the clock tree balanced again on the extraction,
# threshold-voltage swaps for setup and leakage, then slew and hold, each mode and corner timed afresh at the end.
$(eval $(call eco_stamp,7_4_repair,$(ECO_FLOW)/7_3_slew.odb $(ECO_FLOW)/7_3_slew.spef flow/eco_clock.tcl \
  flow/clock_balance.tcl flow/eco_route.tcl flow/eco.tcl flow/eco_apply.py flow/eco_hold.tcl flow/electrical.tcl \
  $(ECO_DIR)/access_retry.tcl \
  $(COMMON_TCL) $(FLOW_SDC) $(ECO_MODE_CHECK_FILES),$(CORNER_VARS) $(ROUTE_VARS) $(REPAIR_VARS) $(ECO_VARS)))
$(ECO_FLOW)/7_4_repair.odb: $(ECO_FLOW)/stamps/7_4_repair.sha256
	ln -sfn 7_3_slew.odb $(ECO_FLOW)/5_2_route.odb
	ln -sfn 7_3_slew.spef $(ECO_FLOW)/5_2_route.spef
	$(call eco_access_step,7_4_eco_clock,7_4_clock,flow/eco_clock.tcl)
	$(call eco_timed,7_4_eco) $(OPENROAD) flow/eco.tcl > $(ECO_FLOW)/logs/7_4_eco.log 2>&1
	openroad -no_init -no_splash -python flow/eco_apply.py $(ECO_FLOW)/5_2_clock.odb $(ECO_FLOW)/5_2_eco_swaps.txt \
	  $(ECO_FLOW)/5_2_swaps.odb >> $(ECO_FLOW)/logs/7_4_eco.log 2>&1
	cp $(ECO_FLOW)/5_2_swaps.odb $(ECO_FLOW)/5_2_eco.odb
	$(call eco_access_step,7_4_eco_hold,7_4_hold,flow/eco_hold.tcl)
	mv $(ECO_FLOW)/5_2_eco.spef $(ECO_FLOW)/7_4_repair.spef
	mv $(ECO_FLOW)/5_2_eco.odb $@
	$(call eco_mode_timing,7_4_repair)
	python3 flow/mode_gate.py --stage 7_4_repair --setup --out $(ECO_FLOW)/reports/7_4_repair_modes.txt \
	  $(call mode_reports,7_4_repair)

$(eval $(call eco_stamp,7_5_fill,$(ECO_FLOW)/7_4_repair.odb flow/fill.tcl $(COMMON_TCL),$(COMMON_VARS) $(FILL_VARS)))
$(ECO_FLOW)/7_5_fill.odb: $(ECO_FLOW)/stamps/7_5_fill.sha256
	ln -sfn 7_4_repair.odb $(ECO_FLOW)/5_2_eco.odb
	ECO=1 $(call eco_timed,7_5_fill) $(OPENROAD) flow/fill.tcl > $(ECO_FLOW)/logs/7_5_fill.log 2>&1
	mv $(ECO_FLOW)/5_3_fill.odb $@

# final database, DEF, netlist and extracted parasitics
$(eval $(call eco_stamp,6_final,$(ECO_FLOW)/7_5_fill.odb flow/final.tcl $(COMMON_TCL) $(FLOW_SDC) $(ECO_SEQ_LIBS),\
  $(CORNER_VARS)))
$(ECO_FINAL_FILES) &: $(ECO_FLOW)/stamps/6_final.sha256
	ln -sfn 7_5_fill.odb $(ECO_FLOW)/5_3_fill.odb
	$(call eco_timed,6_final) $(OPENROAD) flow/final.tcl > $(ECO_FLOW)/logs/6_final.log 2>&1

$(eval $(call eco_stamp,6_final_gds,$(ECO_FLOW)/6_final.def,$(GDS_VARS)))
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/stamps/6_final_gds.sha256
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_FLOW)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(ECO_FLOW)
	$(call eco_timed,6_final_gds) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/6_gds.log 2>&1

# extracted timing per mode and corner, with the release's check for endpoints that no mode times
eco_timing: $(ECO_FINAL_REPORTS)
$(eval $(call eco_stamp,6_final_timing,$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef flow/report_timing.tcl \
  $(COMMON_TCL) $(SDC_FILES) $(ECO_SEQ_LIBS),$(CORNER_VARS)))
$(ECO_FINAL_REPORTS) &: $(ECO_FLOW)/stamps/6_final_timing.sha256
	$(call eco_mode_timing,6_final)
	@$(foreach corner,$(CORNERS),$(call untimed,6_final,$(corner)) &&) true

# clock arrival at every register and SRAM clock pin, and at the new leaves, one corner a session
eco_clocks: $(ECO_CLOCK_REPORTS)
$(eval $(call eco_stamp,6_final_clocks,$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef flow/report_clocks.tcl \
  $(ECO_DIR)/clock_report.tcl $(COMMON_TCL) $(SDC_FILES) $(ECO_SEQ_LIBS),$(CORNER_VARS)))
$(ECO_CLOCK_REPORTS) &: $(ECO_FLOW)/stamps/6_final_clocks.sha256
	$(foreach corner,$(CORNERS),STAGE=6_final CORNER=$(corner) \
	  $(OPENROAD) flow/report_clocks.tcl > $(ECO_FLOW)/logs/6_final_clocks_$(corner).log 2>&1 && \
	  STAGE=6_final CORNER=$(corner) $(OPENROAD) $(ECO_DIR)/clock_report.tcl \
	  > $(ECO_FLOW)/logs/6_final_new_clocks_$(corner).log 2>&1 &&) true

# hand-off views, one mode and corner a session, as the release writes them
eco_views: $(ECO_VIEWS)
$(eval $(call eco_stamp,6_final_views,$(ECO_FINAL_FILES) $(ECO_FLOW)/6_final.gds flow/views.tcl flow/views_sdc.tcl \
  flow/views_lef.py $(COMMON_TCL) $(SDC_FILES),$(VIEWS_VARS)))
$(ECO_VIEWS) &: $(ECO_FLOW)/stamps/6_final_views.sha256
	@mkdir -p $(ECO_FLOW)/views $(ECO_FLOW)/views_work
	cp $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views/$(DESIGN).gds
	cp $(ECO_FLOW)/6_final.v $(ECO_FLOW)/views/$(DESIGN).v
	$(foreach corner,$(CORNERS),cp $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/views/$(DESIGN)_$(corner).spef &&) true
	openroad -no_init -no_splash -python -exit flow/views_lef.py $(ECO_FLOW)/6_final.odb \
	  $(ECO_FLOW)/views/$(DESIGN).lef > $(ECO_FLOW)/views_work/views_lef.log 2>&1
	$(foreach mode,$(MODES),MODE=$(mode) VIEWS_OUT=$(ECO_FLOW)/views $(OPENROAD) flow/views_sdc.tcl \
	  > $(ECO_FLOW)/views_work/views_$(mode).log 2>&1 &&) true
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),MODE=$(mode) CORNER=$(corner) VIEWS_OUT=$(ECO_FLOW)/views \
	  $(OPENROAD) flow/views.tcl > $(ECO_FLOW)/views_work/views_$(mode)_$(corner).log 2>&1 &&)) true

eco_handoff_check: private VIEWS_OUT = $(ECO_FLOW)/views
eco_handoff_check: $(ECO_VIEWS)
	python3 scripts/handoff_check.py $(HANDOFF_ARGUMENTS) --out $(ECO_CHECKS_OUT)/handoff \
	  --report $(ECO_CHECKS_OUT)/handoff.txt

# release 1.2's hand-off power, IR and timing reports, by the release's rules on the ECO's database and views
ECO_REPORTS_OUT := $(ECO_FLOW)/handoff
eco_reports: $(ECO_VIEWS)
	+$(MAKE) --no-print-directory reports FLOW_OUT=$(ECO_FLOW) REPORT_INPUTS= REPORTS_OUT=$(ECO_REPORTS_OUT)

# cells and nets against the start, with the step that first changed each start cell
eco_changes: $(ECO_FLOW)/6_final.odb
	openroad -no_init -no_splash -python $(ECO_DIR)/layout_changes.py $(ECO_START) \
	  merge=$(ECO_FLOW)/7_1_merge.odb clock=$(ECO_FLOW)/7_2_clock.odb buffer=$(ECO_FLOW)/7_2_buffer.odb route=$(ECO_FLOW)/7_3_route.odb slew=$(ECO_FLOW)/7_3_slew.odb \
	  eco_clock=$(ECO_FLOW)/5_2_clock.odb eco_swaps=$(ECO_FLOW)/5_2_swaps.odb eco_hold=$(ECO_FLOW)/7_4_repair.odb \
	  final=$(ECO_FLOW)/6_final.odb --cells $(ECO_FLOW)/reports/changed_cells.tsv --added $(ECO_FLOW)/reports/added_cells.tsv \
	  --report $(ECO_FLOW)/reports/changes.txt

# The project's own checks of the final layout, pointed at the ECO's database and its scan chain listing. The
# floorplan check takes utilization from the release's global placement, which the ECO keeps.
eco_checks: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_CHECKS_OUT)
	@status=0; \
	$(CHECK_PYTHON) scripts/check_floorplan.py --placed $(FLOW_OUT)/3_1_global_place.odb --scan $(ECO_FLOW)/6_final.odb \
	  --chains $(ECO_FLOW)/7_1_scan_chains.txt --report $(ECO_CHECKS_OUT)/check_floorplan_final.txt || status=1; \
	python3 scripts/scan_shift.py --odb $(ECO_FLOW)/6_final.odb --chains $(ECO_FLOW)/7_1_scan_chains.txt \
	  --out $(ECO_CHECKS_OUT)/scan_shift --report $(ECO_CHECKS_OUT)/scan_shift.txt || status=1; \
	python3 scripts/clock_skew.py --odb $(ECO_FLOW)/6_final.odb --out $(ECO_CHECKS_OUT)/clock_skew \
	  --report $(ECO_CHECKS_OUT)/clock_skew.txt || status=1; \
	python3 scripts/power_ratios.py --odb $(ECO_FLOW)/6_final.odb --out $(ECO_CHECKS_OUT)/power_ratios \
	  --report $(ECO_CHECKS_OUT)/power_ratios.txt || status=1; \
	$(CHECK_PYTHON) scripts/slvt_share.py --odb $(ECO_FLOW)/6_final.odb --report $(ECO_CHECKS_OUT)/slvt_share.txt \
	  || status=1; \
	exit $$status

endif
