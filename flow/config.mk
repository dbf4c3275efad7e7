export DESIGN ?= integrity_scheduler
export FILTER_ENTRIES ?= 32
export FLOW_OUT ?= build/flow
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export THREADS := 12

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# cell views: RVT and LVT throughout, SLVT only for the repair after the tree and the stages that follow it
VT_TAGS := RVT LVT
REPAIR_VT_TAGS := $(VT_TAGS) SLVT
corner_libs = $(foreach vt,$(3),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The timer reads copies of the sequential views in which the clock gates' falling arc has no condition.
# With the kit's condition, a gate whose enable or test enable is held by case analysis passes no clock edge.
CORNERS := SS TT FF
SEQ_KIT_LIBS := $(foreach corner,$(CORNERS),$(foreach vt,$(REPAIR_VT_TAGS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export SS_LIBS = $(call corner_libs,SS,$(FLOW_OUT)/lib,$(VT_TAGS))
export TT_LIBS = $(call corner_libs,TT,$(FLOW_OUT)/lib,$(VT_TAGS))
export FF_LIBS = $(call corner_libs,FF,$(FLOW_OUT)/lib,$(VT_TAGS))
export SS_REPAIR_LIBS = $(call corner_libs,SS,$(FLOW_OUT)/lib,$(REPAIR_VT_TAGS))
export TT_REPAIR_LIBS = $(call corner_libs,TT,$(FLOW_OUT)/lib,$(REPAIR_VT_TAGS))
export FF_REPAIR_LIBS = $(call corner_libs,FF,$(FLOW_OUT)/lib,$(REPAIR_VT_TAGS))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAMs: the kit's LEF, and Liberty copies without their own power
SRAMS := fakeram_256x64 fakeregfile_128x64
export SRAM_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_KIT_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
export SRAM_LIBS = $(foreach m,$(SRAMS),$(FLOW_OUT)/lib/$(m).lib)

# synthesis
export CORE_PERIOD_PS := 1111
export SYNTH_LIBS := $(call corner_libs,SS,$(LIB_DIR),$(VT_TAGS))
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_GATE_MIN_FLOPS := 4
export ABC_SCRIPT := flow/abc.script
export ABC_DRIVER := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF := 3.898
export TIEHI_CELL := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL := TIELOx1_ASAP7_75t_R L
export BUFFER_CELL := BUFx2_ASAP7_75t_R A Y
SYNTH_VARS := DESIGN RTL_FILES FILTER_ENTRIES SYNTH_LIBS SRAM_LIBS DFF_LIB DONT_USE_CELLS CLOCK_GATE_MIN_FLOPS \
  ABC_DRIVER ABC_LOAD_FF CORE_PERIOD_PS TIEHI_CELL TIELO_CELL BUFFER_CELL

# floorplan
export SITE := asap7sc7p5t
export CORE_UTILIZATION := 0.53
export ASPECT_RATIO := 1.3
export TABLE_SETBACK := 12
export QUEUE_PAIR_GAP := 4
export MACRO_HALO := 2.16
export PIN_EDGE_STRIP := 3.0
FLOORPLAN_VARS := TECH_LEF CELL_LEFS SRAM_LEFS SITE CORE_UTILIZATION ASPECT_RATIO TABLE_SETBACK QUEUE_PAIR_GAP \
  MACRO_HALO PIN_EDGE_STRIP

# taps
export TAP_DISTANCE := 25
TAPS_VARS := MACRO_HALO TAP_DISTANCE
PDN_VARS := MACRO_HALO

# placement
export PLACE_DENSITY := 0.60
export CELL_PAD := 1
export GPL_TIMING_DRIVEN ?= 1
export GPL_REWEIGHT_OVERFLOW := 20
PLACE_VARS := DONT_USE_CELLS PLACE_DENSITY CELL_PAD GPL_TIMING_DRIVEN GPL_REWEIGHT_OVERFLOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_SETUP_MARGIN := 50
DETAIL_PLACE_VARS := DONT_USE_CELLS PLACE_SETUP_MARGIN TIEHI_CELL TIELO_CELL SLEW_MARGIN

# scan
export CORE_SCAN_CHAINS := 15
SCAN_VARS := CORE_SCAN_CHAINS

# clock tree
# The tree builder takes the root buffer for its trunk and for the delay chains that balance the register tree
# against the gated branches (1,218 and 189 cells on r12's placement). BUFx4 there drew 1.27 mW less clock power
# than BUFx12 on that placement, for 4 ps more spread at the clock pins.
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 40
export CTS_LEAF_REACH := 40
export CTS_SPLIT_BUFFER := BUFx8_ASAP7_75t_L
export CTS_GATE_CELL := ICGx4_ASAP7_75t_R
export CTS_SRAM_GATE_CELL := ICGx5_ASAP7_75t_R
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export CTS_DELAY_STEP := 25
export CTS_BALANCE_WINDOW := 50
CTS_VARS := DONT_USE_CELLS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_REACH CTS_SPLIT_BUFFER CTS_GATE_CELL CTS_SRAM_GATE_CELL CTS_DELAY_BUFFER \
  CTS_DELAY_STEP CTS_BALANCE_WINDOW

# repair after the tree, in ps
export SETUP_MARGIN := 5
export HOLD_MARGIN := 10
export SLEW_MARGIN := 15
# delay cells that hold repair alone may use, against the dont-use list
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
REPAIR_VARS := DONT_USE_CELLS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN HOLD_DELAY_CELLS

# routing: signals on M2 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25
# Run r12's extracted slew read up to 23% over the global-route estimate on long nets (17 pins over the limit),
# so repair at global route keeps a wider margin than before the tree.
export ROUTE_SLEW_MARGIN := 25
# worst setup slack at global route, in ps, below which detailed routing does not start
export ROUTE_SETUP_FLOOR := 10
export FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
ROUTE_VARS := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_SLEW_MARGIN \
  ROUTE_SETUP_FLOOR
FILL_VARS := FILL_CELLS
# setup repair on the extracted layout by threshold voltage, which needs no new routing; 0 streams the routed database
export ECO ?= 1
# setup slack, in ps, that a cell's output must keep before the ECO slows it for hold
export ECO_HOLD_SETUP_RESERVE := 40
# hold slack, in ps, that the ECO keeps on the merged constraints; each mode's own port references differ from
# the merged ones by up to 0.5 ps (run r12: 0.14 ps in the flow, -0.25 ps in mbist at FF)
export ECO_HOLD_MARGIN := 2
# delay cell in front of an endpoint whose hold no swap can mend, and at most this many per endpoint
export ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
export ECO_HOLD_MAX_BUFFERS := 3
# Clock pin slew at TT, in ps, above which the ECO takes a larger leaf driver (sign-off limit 60), and the
# window at SS below the latest clock pin within which it balances the extracted tree (skew target 80). Run r17's
# extracted clock pins spread 22 ps wider than the placement estimate at the tree stage.
export ECO_CLOCK_SLEW := 50
export ECO_CLOCK_WINDOW := 68
# delay of one routed delay buffer at SS, in ps: two in front of the prefetcher's gate added 62.2 ps on r17's layout
export ECO_CLOCK_STEP := 31
ECO_VARS := ECO_HOLD_SETUP_RESERVE ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_MAX_BUFFERS ECO_CLOCK_SLEW ECO_CLOCK_WINDOW \
  ECO_CLOCK_STEP CTS_BUFFERS CTS_DELAY_BUFFER

# stream: the platform's layer map and cell layouts; the SRAM abstracts have no layout of their own
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram_256x64|fakeregfile_128x64
GDS_VARS := KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY TECH_LEF CELL_LEFS SRAM_LEFS
