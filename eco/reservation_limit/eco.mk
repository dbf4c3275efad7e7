# Release 1.2, the reservation limit held by the block: a functional ECO on release 1.1's final database. The
# release's sources, scripts and settings stay as they are, and the patches apply to a copy under build/.
ECO_DIR := eco/reservation_limit
ECO_OUT := build/eco/reservation_limit
ECO_FLOW := $(ECO_OUT)/flow
ECO_TREE := $(ECO_OUT)/src
ECO_SRC := $(ECO_TREE)/rtl
ECO_START := $(FLOW_OUT)/6_final.odb
ECO_CONFIG := signoff/$(DESIGN)_reservation_limit.toml
ECO_DESIGN := $(ECO_DIR)/design.json
# the buffer that the slew step puts beside a new driver on a routed net over its limit
export ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_R

eco_timed = /usr/bin/time -f "$(1) %e s" -a -o $(ECO_FLOW)/logs/times.txt

define eco_stamp
$(ECO_FLOW)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@sha256sum $(2) > $$@.new
	@$$(foreach name,$(3),echo '$$(name)=$$($$(name))' >> $$@.new;)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ifneq ($(FLOW_OUT),$(ECO_FLOW))

.PHONY: eco_src eco eco_lockstep eco_lockstep_fault eco_xprop eco_function eco_signoff

# patched copy of the RTL, bench, model and test cases; a hunk that does not apply exactly fails
ECO_SOURCES := $(shell find rtl tb model tests/cases -type f | sort)
$(eval $(call eco_stamp,src,$(ECO_SOURCES) $(ECO_DIR)/rtl.patch $(ECO_DIR)/test.patch))
$(ECO_FLOW)/logs/1_patch.log: $(ECO_FLOW)/stamps/src.sha256
	rm -rf $(ECO_TREE) $(ECO_OUT)/patch
	mkdir -p $(ECO_OUT)/patch/tests
	cp -r rtl tb model $(ECO_OUT)/patch/
	cp -r tests/cases $(ECO_OUT)/patch/tests/
	for patch in $(ECO_DIR)/rtl.patch $(ECO_DIR)/test.patch; do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_OUT)/patch \
	    < $$patch >> $@.tmp 2>&1 || { cat $@.tmp; rm $@.tmp; exit 1; }; \
	done
	mv $(ECO_OUT)/patch $(ECO_TREE)
	mv $@.tmp $@
eco_src: $(ECO_FLOW)/logs/1_patch.log

# release RTL against patched RTL on stimulus that keeps the reservation limit, every output at every edge
eco_lockstep:
	python3 $(ECO_DIR)/lockstep.py --out $(ECO_OUT)/lockstep

# the same comparison must find the patched RTL with a threshold of 15
eco_lockstep_fault:
	python3 $(ECO_DIR)/lockstep.py --fault $(ECO_DIR)/faults/threshold_15.patch --expect-mismatch \
	  --out $(ECO_OUT)/lockstep_fault

eco_xprop: eco_src
	python3 tests/xprop/run_xprop.py --design $(ECO_DESIGN) --out $(ECO_OUT)/checks/xprop

eco_function: eco_lockstep eco_lockstep_fault eco_xprop

# a run of its own empties its folder
eco_signoff:
	signoff run $(ECO_CONFIG) --out build/signoff/reservation_limit

endif

include $(ECO_DIR)/netlist.mk
include $(ECO_DIR)/layout.mk
