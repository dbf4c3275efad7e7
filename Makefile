include flow/config.mk

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(FLOW_OUT)/logs/times.txt
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.DELETE_ON_ERROR:
.PHONY: all lib synth floorplan taps pdn global_place scan place timing early cts repair global_route detail_route eco \
  fill final gds views final_timing clocks layout_image signoff clean_flow FORCE

.DEFAULT_GOAL := all
all: gds views final_timing clocks

SEQ_LIBS := $(foreach lib,$(SEQ_KIT_LIBS),$(FLOW_OUT)/lib/$(notdir $(lib)))
lib: $(SRAM_LIBS) $(SEQ_LIBS)
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
taps: $(FLOW_OUT)/2_2_taps.odb
pdn: $(FLOW_OUT)/2_3_pdn.odb
global_place: $(FLOW_OUT)/3_1_global_place.odb
scan: $(FLOW_OUT)/3_2_scan.odb
place: $(FLOW_OUT)/3_3_place.odb
cts: $(FLOW_OUT)/4_1_cts.odb
repair: $(FLOW_OUT)/4_3_hold.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
detail_route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_2_eco.odb
fill: $(FLOW_OUT)/5_3_fill.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

MODES := func shift mbist
TIMING_REPORTS := $(foreach mode,flow $(MODES),$(FLOW_OUT)/reports/3_3_place_$(mode)_SS.txt)
timing: $(TIMING_REPORTS)
FINAL_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_OUT)/reports/6_final_$(mode)_$(corner).txt))
final_timing: $(FINAL_REPORTS)
CLOCK_REPORTS := $(foreach stage,4_1_cts 6_final,$(foreach corner,$(CORNERS),$(FLOW_OUT)/reports/$(stage)_clocks_$(corner).txt))
clocks: $(CLOCK_REPORTS)

# A stage reruns when the hash of its inputs and settings changes, whatever the files' dates:
# the stamp is rewritten only when its content differs.
define stamp
$(FLOW_OUT)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@sha256sum $(2) > $$@.new
	@$$(foreach name,$(3),echo '$$(name)=$$($$(name))' >> $$@.new;)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

COMMON_TCL := flow/open.tcl flow/rc.tcl
COMMON_VARS := DESIGN PLATFORM_DIR SS_LIBS SRAM_LIBS
CORNER_VARS := $(COMMON_VARS) TT_LIBS FF_LIBS SS_REPAIR_LIBS TT_REPAIR_LIBS FF_REPAIR_LIBS
FLOW_SDC := constraints/flow.sdc constraints/integrity_scheduler.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

$(eval $(call stamp,lib,flow/sram_liberty.py flow/clock_gate_liberty.py $(SRAM_KIT_LIBS) $(SEQ_KIT_LIBS)))
$(SRAM_LIBS) $(SEQ_LIBS) &: $(FLOW_OUT)/stamps/lib.sha256
	python3 flow/sram_liberty.py $(FLOW_OUT)/lib $(SRAM_KIT_LIBS)
	python3 flow/clock_gate_liberty.py $(FLOW_OUT)/lib $(SEQ_KIT_LIBS)

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script $(SRAM_LIBS),$(SYNTH_VARS)))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth.sha256
	TMPDIR=/tmp $(call TIMED,synth) yosys -c flow/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1

$(eval $(call stamp,floorplan,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(COMMON_TCL),$(COMMON_VARS) $(FLOORPLAN_VARS)))
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/stamps/floorplan.sha256
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/logs/2_1_floorplan.log 2>&1

$(eval $(call stamp,taps,$(FLOW_OUT)/2_1_floorplan.odb flow/taps.tcl $(COMMON_TCL),$(COMMON_VARS) $(TAPS_VARS)))
$(FLOW_OUT)/2_2_taps.odb: $(FLOW_OUT)/stamps/taps.sha256
	$(call TIMED,taps) $(OPENROAD) flow/taps.tcl > $(FLOW_OUT)/logs/2_2_taps.log 2>&1

$(eval $(call stamp,pdn,$(FLOW_OUT)/2_2_taps.odb flow/pdn.tcl $(COMMON_TCL),$(COMMON_VARS) $(PDN_VARS)))
$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/stamps/pdn.sha256
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/logs/2_3_pdn.log 2>&1

$(eval $(call stamp,global_place,$(FLOW_OUT)/2_3_pdn.odb flow/global_place.tcl $(COMMON_TCL) $(FLOW_SDC),$(COMMON_VARS) $(PLACE_VARS)))
$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/stamps/global_place.sha256
	$(call TIMED,global_place) $(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/logs/3_1_global_place.log 2>&1

$(eval $(call stamp,scan,$(FLOW_OUT)/3_1_global_place.odb flow/scan.tcl $(COMMON_TCL),$(COMMON_VARS) $(SCAN_VARS)))
$(FLOW_OUT)/3_2_scan.odb: $(FLOW_OUT)/stamps/scan.sha256
	$(call TIMED,scan) $(OPENROAD) flow/scan.tcl > $(FLOW_OUT)/logs/3_2_scan.log 2>&1

$(eval $(call stamp,place,$(FLOW_OUT)/3_2_scan.odb flow/detail_place.tcl $(COMMON_TCL) $(FLOW_SDC),$(COMMON_VARS) $(DETAIL_PLACE_VARS)))
$(FLOW_OUT)/3_3_place.odb: $(FLOW_OUT)/stamps/place.sha256
	$(call TIMED,place) $(OPENROAD) flow/detail_place.tcl > $(FLOW_OUT)/logs/3_3_place.log 2>&1

# one session per mode; an endpoint that one mode leaves untimed must be timed in another
$(eval $(call stamp,timing,$(FLOW_OUT)/3_3_place.odb flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES) $(SEQ_LIBS),$(COMMON_VARS)))
$(TIMING_REPORTS) &: $(FLOW_OUT)/stamps/timing.sha256
	$(foreach mode,flow $(MODES),STAGE=3_3_place MODE=$(mode) CORNER=SS $(call TIMED,timing_$(mode)) \
	  $(OPENROAD) flow/report_timing.tcl > $(FLOW_OUT)/logs/3_3_place_$(mode)_SS.log 2>&1 &&) true
	@$(call untimed,3_3_place,SS)

# untimed in every sign-off mode
define untimed
sort $(FLOW_OUT)/reports/$(1)_func_$(2)_unconstrained.txt > $(FLOW_OUT)/reports/$(1)_untimed_$(2).txt
for mode in shift mbist; do \
  sort $(FLOW_OUT)/reports/$(1)_$${mode}_$(2)_unconstrained.txt | comm -12 - $(FLOW_OUT)/reports/$(1)_untimed_$(2).txt \
    > $(FLOW_OUT)/reports/$(1)_untimed_$(2).tmp; \
  mv $(FLOW_OUT)/reports/$(1)_untimed_$(2).tmp $(FLOW_OUT)/reports/$(1)_untimed_$(2).txt; \
done
test ! -s $(FLOW_OUT)/reports/$(1)_untimed_$(2).txt || \
  { echo "untimed in every mode:"; cat $(FLOW_OUT)/reports/$(1)_untimed_$(2).txt; exit 1; }
endef

# clock tree, with the coarse gates moved beside the clock pin
$(eval $(call stamp,cts,$(FLOW_OUT)/3_3_place.odb flow/cts.tcl flow/clock_balance.tcl $(COMMON_TCL) $(FLOW_SDC),$(CORNER_VARS) $(CTS_VARS)))
$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/stamps/cts.sha256
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/logs/4_1_cts.log 2>&1

# Each repair that ends a stage is timed again in every mode's own constraints at every corner, one session
# each, since the flow's merged constraints can differ from a mode's by a fraction of a picosecond at a port.
MODE_CHECK_FILES := flow/report_timing.tcl flow/mode_gate.py $(SDC_FILES) $(SEQ_LIBS)
mode_reports = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_OUT)/reports/$(1)_$(mode)_$(corner).txt))
define mode_timing
printf '%s\n' $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode):$(corner))) | \
  xargs -P 5 -I{} sh -c 'mode=$${0%:*}; corner=$${0#*:}; STAGE=$(1) MODE=$$mode CORNER=$$corner \
    openroad -no_init -no_splash -threads 1 -exit flow/report_timing.tcl \
    > $(FLOW_OUT)/logs/$(1)_$${mode}_$$corner.log 2>&1' {}
endef

# repair on the built tree: setup at the slow corner, then hold at both corners
$(eval $(call stamp,repair,$(FLOW_OUT)/4_1_cts.odb flow/repair.tcl $(COMMON_TCL) $(FLOW_SDC),$(COMMON_VARS) $(REPAIR_VARS)))
$(FLOW_OUT)/4_2_setup.odb: $(FLOW_OUT)/stamps/repair.sha256
	$(call TIMED,repair) $(OPENROAD) flow/repair.tcl > $(FLOW_OUT)/logs/4_2_setup.log 2>&1

$(eval $(call stamp,hold,$(FLOW_OUT)/4_2_setup.odb flow/hold.tcl $(COMMON_TCL) $(FLOW_SDC) $(MODE_CHECK_FILES),$(CORNER_VARS) $(REPAIR_VARS)))
$(FLOW_OUT)/4_3_hold.odb: $(FLOW_OUT)/stamps/hold.sha256
	$(call TIMED,hold) $(OPENROAD) flow/hold.tcl > $(FLOW_OUT)/logs/4_3_hold.log 2>&1
	$(call mode_timing,4_3_hold)
	python3 flow/mode_gate.py --stage 4_3_hold --out $(FLOW_OUT)/reports/4_3_hold_modes.txt $(call mode_reports,4_3_hold)

$(eval $(call stamp,global_route,$(FLOW_OUT)/4_3_hold.odb flow/global_route.tcl $(COMMON_TCL) $(FLOW_SDC),$(CORNER_VARS) $(ROUTE_VARS) $(REPAIR_VARS)))
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/stamps/global_route.sha256
	$(call TIMED,global_route) $(OPENROAD) flow/global_route.tcl > $(FLOW_OUT)/logs/5_1_grt.log 2>&1

$(eval $(call stamp,detail_route,$(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl $(COMMON_TCL),$(COMMON_VARS) $(ROUTE_VARS)))
$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/stamps/detail_route.sha256
	$(call TIMED,detail_route) $(OPENROAD) flow/detail_route.tcl > $(FLOW_OUT)/logs/5_2_route.log 2>&1

# a step whose routing stops on DRT-1231 runs again from its input database with the pin's net routed afresh
ACCESS_RUNS := 6
define access_step
rm -f $(FLOW_OUT)/$(2)_access_pins.txt; \
for run in $$(seq $(ACCESS_RUNS)); do \
  ACCESS_PINS=$(FLOW_OUT)/$(2)_access_pins.txt ACCESS_STEP=$(3) $(call TIMED,$(1)) \
    $(OPENROAD) flow/access_retry.tcl > $(FLOW_OUT)/logs/$(2).log 2>&1 && break; \
  cp $(FLOW_OUT)/logs/$(2).log $(FLOW_OUT)/logs/$(2).run$$run.log; \
  grep -q '^access retry: run again' $(FLOW_OUT)/logs/$(2).log && [ $$run -lt $(ACCESS_RUNS) ] || exit 1; \
done; touch $(FLOW_OUT)/$(2)_access_pins.txt
endef

# repair on the extracted layout and incremental routing, when the routed database misses timing: the clock
# tree balanced again, threshold-voltage swaps on the routed wires, then delay buffers for the hold misses that
# no swap mends, with the changed nets routed again and the layout extracted anew after each routing
$(eval $(call stamp,eco,$(FLOW_OUT)/5_2_route.odb flow/extract.tcl flow/eco_clock.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/eco.tcl flow/eco_apply.py flow/eco_hold.tcl flow/access_retry.tcl flow/electrical.tcl $(COMMON_TCL) $(FLOW_SDC) $(MODE_CHECK_FILES),$(CORNER_VARS) $(ROUTE_VARS) $(REPAIR_VARS) $(ECO_VARS)))
$(FLOW_OUT)/5_2_eco.odb: $(FLOW_OUT)/stamps/eco.sha256
	EXTRACT_DB=$(FLOW_OUT)/5_2_route.odb EXTRACT_SPEF=$(FLOW_OUT)/5_2_route.spef \
	  $(OPENROAD) flow/extract.tcl > $(FLOW_OUT)/logs/5_2_extract.log 2>&1
	$(call access_step,eco_clock,5_2_clock,flow/eco_clock.tcl)
	$(call TIMED,eco) $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/logs/5_2_eco.log 2>&1
	openroad -no_init -no_splash -python flow/eco_apply.py $(FLOW_OUT)/5_2_clock.odb $(FLOW_OUT)/5_2_eco_swaps.txt $@ \
	  >> $(FLOW_OUT)/logs/5_2_eco.log 2>&1
	$(call access_step,eco_hold,5_2_eco_hold,flow/eco_hold.tcl)
	$(call mode_timing,5_2_eco)
	python3 flow/mode_gate.py --stage 5_2_eco --setup --out $(FLOW_OUT)/reports/5_2_eco_modes.txt \
	  $(call mode_reports,5_2_eco)

ROUTED := $(FLOW_OUT)/$(if $(filter 1,$(ECO)),5_2_eco,5_2_route).odb
$(eval $(call stamp,fill,$(ROUTED) flow/fill.tcl $(COMMON_TCL),$(COMMON_VARS) $(FILL_VARS) ECO))
$(FLOW_OUT)/5_3_fill.odb: $(FLOW_OUT)/stamps/fill.sha256
	$(call TIMED,fill) $(OPENROAD) flow/fill.tcl > $(FLOW_OUT)/logs/5_3_fill.log 2>&1

# final database, DEF, netlist and extracted parasitics
FINAL_FILES := $(foreach suffix,odb def v spef,$(FLOW_OUT)/6_final.$(suffix))
$(eval $(call stamp,final,$(FLOW_OUT)/5_3_fill.odb flow/final.tcl $(COMMON_TCL) $(FLOW_SDC),$(CORNER_VARS)))
$(FINAL_FILES) &: $(FLOW_OUT)/stamps/final.sha256
	$(call TIMED,final) $(OPENROAD) flow/final.tcl > $(FLOW_OUT)/logs/6_final.log 2>&1

# stream from the final DEF with the platform's layer map; the LEF paths count from the DEF's folder
$(eval $(call stamp,gds,$(FLOW_OUT)/6_final.def,$(GDS_VARS)))
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/stamps/gds.sha256
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(FLOW_OUT)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(FLOW_OUT)
	$(call TIMED,gds) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/logs/6_gds.log 2>&1

# layout picture for the documents, drawn from the final DEF with the LEF abstracts
layout_image: doc/layout.png
doc/layout.png: $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt $@ 900

# extracted timing per mode and corner
$(eval $(call stamp,final_timing,$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(CORNER_VARS)))
$(FINAL_REPORTS) &: $(FLOW_OUT)/stamps/final_timing.sha256
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),STAGE=6_final MODE=$(mode) CORNER=$(corner) \
	  $(call TIMED,final_$(mode)_$(corner)) $(OPENROAD) flow/report_timing.tcl \
	  > $(FLOW_OUT)/logs/6_final_$(mode)_$(corner).log 2>&1 &&)) true
	@$(foreach corner,$(CORNERS),$(call untimed,6_final,$(corner)) &&) true

# clock arrival at every register and SRAM clock pin, one corner a session
$(eval $(call stamp,clocks,$(FLOW_OUT)/4_1_cts.odb $(FLOW_OUT)/6_final.odb flow/report_clocks.tcl $(COMMON_TCL) $(SDC_FILES),$(CORNER_VARS)))
$(CLOCK_REPORTS) &: $(FLOW_OUT)/stamps/clocks.sha256
	$(foreach stage,4_1_cts 6_final,$(foreach corner,$(CORNERS),STAGE=$(stage) CORNER=$(corner) \
	  $(OPENROAD) flow/report_clocks.tcl > $(FLOW_OUT)/logs/$(stage)_clocks_$(corner).log 2>&1 &&)) true

include flow/views.mk

# constraints and taps on the placed database
early: $(FLOW_OUT)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_3_place.odb --out build/signoff_early

# the layout built, then sign-off in the background while the project's own checks run on the final database.
# Every step runs, and the target fails at the end if any of them failed.
signoff: all
	@mkdir -p build
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full > build/signoff_full.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$release || status=1; \
	tail -n 1 build/signoff_full.log; \
	exit $$status

clean_flow:
	rm -rf $(FLOW_OUT)

FORCE:

# the project's own checks and the continuous integration steps
include flow/checks.mk
include flow/ci.mk
include flow/reports.mk
