SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
TOP := epazote_ibc
LANES ?= 4
THREADS ?= 8
SDC := constraints/$(TOP).sdc

# ECO=1 builds and checks release 1.1, the duplicate-seed ECO on release 1.0's final database, from a patched copy of
# the sources under its own build folder. ECO=2 builds release 1.2, the power and area recovery on release 1.1's
# final database, from the same sources and netlist. Release 1.0's rules stay as they were.
# GRADE=fast builds the 1.55 GHz grade, a new implementation from release 1.1's sources with the grade's own change
# applied on top, through every stage of the flow from synthesis, in its own build folder and at a 645 ps period.
# GRADE=spare builds release 1.4's base, the same sources implemented again with spare cells, and ECO=3 the
# metal-only ECO on that base's final database. GRADE=tall builds release 1.5, release 1.4's function with the new
# control bit in the RTL and transfer registers that no reset loads, at 709 ps in the second chip's tall outline,
# from synthesis with its own floorplan.
ECO ?= 0
GRADE ?=
RELEASE_BUILD := build/$(TOP)
DUPLICATES_BUILD := build/$(TOP)_eco
SPARE_BUILD := build/$(TOP)_spare
ifneq ($(GRADE),)
ifeq ($(filter fast0 spare0 tall0,$(GRADE)$(ECO)),)
$(error GRADE is fast, spare, tall or empty, and a grade has no ECO mode)
endif
BUILD ?= build/$(TOP)_$(GRADE)
SOURCE := $(BUILD)/src/
CONFIG := $(TOP)_$(GRADE)
DESIGN_JSON := $(GRADE:fast=grade)/design.json
ifeq ($(GRADE),tall)
PATCHES := eco/drop_duplicates.patch grade/fast.patch eco/keep_duplicates.patch tall/transfer_hold.patch
SOURCE_GENERATORS := eco/gen_keep_cases.py
else
SDC := constraints/$(TOP)_fast.sdc
PATCHES := eco/drop_duplicates.patch grade/fast.patch
endif
else ifeq ($(ECO),3)
BUILD ?= build/$(TOP)_metal
SOURCE := $(BUILD)/src/
CONFIG := $(TOP)_metal
DESIGN_JSON := eco/metal_design.json
SDC := constraints/$(TOP)_fast.sdc
PATCHES := eco/drop_duplicates.patch grade/fast.patch eco/keep_duplicates.patch
SOURCE_GENERATORS := eco/gen_keep_cases.py
else ifeq ($(ECO),1)
BUILD ?= $(DUPLICATES_BUILD)
SOURCE := $(BUILD)/src/
CONFIG := $(TOP)_eco
DESIGN_JSON := eco/design.json
PATCHES := eco/drop_duplicates.patch
else ifeq ($(ECO),2)
BUILD ?= build/$(TOP)_power
SOURCE := $(DUPLICATES_BUILD)/src/
CONFIG := $(TOP)_power
DESIGN_JSON := eco/design.json
else
BUILD ?= $(RELEASE_BUILD)
SOURCE :=
CONFIG := $(TOP)
DESIGN_JSON := design.json
endif
# releases timed on the open extractor's parasitics, and those at 645 ps, held to release 1.1's abstract
LATE := $(GRADE)$(filter 3,$(ECO))
ABSTRACT_HELD := $(filter-out tall,$(GRADE))$(filter 3,$(ECO))
RTL_FILES ?= $(addprefix $(SOURCE),$(filter-out rtl/macros/% rtl/ibc_clock_gate.v rtl/ibc_reset_sync.v,$(shell cat rtl/files.f))) \
	flow/ibc_clock_gate.v flow/ibc_reset_sync.v

include $(sort $(wildcard tools/*.mk))

export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC))
ifeq ($(ECO),2)
export NETLIST := $(abspath $(DUPLICATES_BUILD))/synth/$(TOP).v
else
export NETLIST := $(BUILD_DIR)/synth/$(TOP).v
endif

FLOW_COMMON := flow/setup.tcl $(SDC)
FLOORPLAN_FILES := flow/floorplan.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
PLACE_FILES := flow/place.tcl flow/scan_stitch.tcl
ifeq ($(GRADE),)
CTS_FILES := flow/cts.tcl
ROUTE_FILES := flow/route.tcl
else ifeq ($(GRADE),fast)
CTS_FILES := grade/cts.tcl grade/scan_order.tcl grade/port_buffers.tcl
ROUTE_FILES := grade/route.tcl
else ifeq ($(GRADE),spare)
PLACE_FILES := spare/place.tcl spare/spares.tcl flow/scan_stitch.tcl
CTS_FILES := spare/cts.tcl grade/scan_order.tcl grade/port_buffers.tcl
ROUTE_FILES := grade/route.tcl
else
FLOORPLAN_FILES := tall/floorplan.tcl tall/pins.tcl tall/power.tcl flow/scan_swap.tcl
PLACE_FILES := tall/place.tcl tall/spares.tcl flow/scan_stitch.tcl
CTS_FILES := tall/cts.tcl grade/scan_order.tcl grade/port_buffers.tcl
ROUTE_FILES := grade/route.tcl
endif
FLOORPLAN_CHECK := $(if $(filter tall,$(GRADE)),tall,flow)/check_floorplan.tcl
ECO_FILES := flow/eco.tcl
GDS_FILES := flow/gds.py

.PHONY: all synth floorplan place cts route eco gds signoff-early check-floorplan check-route picture unit function ci \
	signoff signoff-run clean FORCE
.DEFAULT_GOAL := all
all: eco

# Each stage's inputs are summed by content, and a stage runs again only when its sum changes.
define content_sum
	@mkdir -p $(dir $@)
	@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC),$(LANES) $(SYNTH_VERSION))

$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD_DIR)/synth
	SDC_MODE=flow TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) \
		> $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# post-route repair margins in ps, of release 1.0's ECO stage and of the functional ECO alike
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5

# Post-route stages on a routed database, each saving its own, as release 1.2's recovery and the grade's flow run
# them. A stage runs again when its sum changes, and the sums chain, so a changed stage takes every later one with
# it. The fourth argument names a script other than eco/recover_NAME.tcl.
RECOVER_SETUP_MARGIN ?= 5
RECOVER_HOLD_MARGIN ?= 4
# HOLD_MISSED_ONLY=1 has the hold stage repair the ends that miss its margin and no others, and the threshold stage
# give back swaps that take hold below it. On release 1.3's routed database the hold stage then put in 392 hold cells
# in place of 1,346, but the size stage then left six ends below the hold margin at FF, the worst at -4.6 ps, so the
# base that sets it repairs those ends again, on the missed ends alone, in a last stage (spare/hold_last.tcl).
ifneq ($(filter spare tall,$(GRADE)),)
HOLD_MISSED_ONLY ?= 1
endif
HOLD_MISSED_ONLY ?=
RECOVER_COMMON := eco/recover_common.tcl eco/open_extract.tcl $(FLOW_COMMON)
define recover_stage
$$(BUILD)/recover_$(1).sum: $$(BUILD)/recover_$(2).sum FORCE
	$$(call content_sum,$$< $(or $(4),eco/recover_$(1).tcl),$$(if $$(HOLD_MISSED_ONLY),missed))

$$(BUILD)/7_$(1).odb: $$(BUILD)/recover_$(1).sum $(3)
	STAGE_INPUT=$$(abspath $(3)) STAGE_OUTPUT=$$(BUILD_DIR)/7_$(1) RECOVER_SETUP_MARGIN=$$(RECOVER_SETUP_MARGIN) \
		RECOVER_HOLD_MARGIN=$$(RECOVER_HOLD_MARGIN) $$(if $$(HOLD_MISSED_ONLY),RECOVER_HOLD_MISSED="$$(HOLD_REPAIR_MISSED)") \
		$$(LAYOUT_RUN) -log $$(BUILD)/recover_$(1).log \
		$(or $(4),eco/recover_$(1).tcl) > /dev/null || { rm -f $$@; tail -20 $$(BUILD)/recover_$(1).log; exit 1; }
	@grep -E "^recover $(1): [a-z]" $$(BUILD)/recover_$(1).log

recover-$(1): $$(BUILD)/7_$(1).odb
endef

# hold margin of the grade's tree and routing stages, which the post-route stages take to their own margins
LAYOUT_HOLD_MARGIN ?= 5

# the patched copy of the sources, for release 1.1 and the grade, with the patches applied in their order
ifneq ($(PATCHES),)
PATCHED_FROM := $(sort $(shell find rtl model tb tests doc -type f -not -name '*.pyc')) design.json

$(BUILD)/source.sum: FORCE
	$(call content_sum,$(PATCHES) $(PATCHED_FROM) $(SOURCE_GENERATORS),)

$(SOURCE).applied: $(BUILD)/source.sum
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl model tb tests doc design.json $(SOURCE)
	for patch in $(PATCHES); do patch -d $(SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	for generator in $(SOURCE_GENERATORS); do python3 $$generator --source $(SOURCE) > /dev/null || exit 1; done
	touch $@

.PHONY: source
source: $(SOURCE).applied

$(BUILD)/synth.sum: $(SOURCE).applied
endif

ifeq ($(ECO),0)
# floorplan, pins, power grid and scan flops
$(BUILD)/floorplan.sum: $(BUILD)/synth.sum FORCE
	$(call content_sum,$< $(FLOW_COMMON) $(FLOORPLAN_FILES),$(LAYOUT_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum $(NETLIST)
	$(LAYOUT_RUN) -log $(BUILD)/floorplan.log $(firstword $(FLOORPLAN_FILES)) > /dev/null

floorplan: $(BUILD)/2_floorplan.odb

# placement and scan chains
$(BUILD)/place.sum: $(BUILD)/floorplan.sum FORCE
	$(call content_sum,$< $(FLOW_COMMON) $(PLACE_FILES),$(LAYOUT_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/place.sum $(BUILD)/2_floorplan.odb
	$(LAYOUT_RUN) -log $(BUILD)/place.log $(firstword $(PLACE_FILES)) > /dev/null

place: $(BUILD)/3_place.odb

# clock tree
$(BUILD)/cts.sum: $(BUILD)/place.sum FORCE
	$(call content_sum,$< $(FLOW_COMMON) $(CTS_FILES),$(LAYOUT_VERSION)$(if $(GRADE), $(LAYOUT_HOLD_MARGIN)))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum $(BUILD)/3_place.odb
	LAYOUT_HOLD_MARGIN=$(LAYOUT_HOLD_MARGIN) $(LAYOUT_RUN) -log $(BUILD)/cts.log $(firstword $(CTS_FILES)) > /dev/null

cts: $(BUILD)/4_cts.odb

# routing
$(BUILD)/route.sum: $(BUILD)/cts.sum FORCE
	$(call content_sum,$< $(FLOW_COMMON) $(ROUTE_FILES),$(LAYOUT_VERSION)$(if $(GRADE), $(LAYOUT_HOLD_MARGIN)))

$(BUILD)/5_route.odb: $(BUILD)/route.sum $(BUILD)/4_cts.odb
	LAYOUT_HOLD_MARGIN=$(LAYOUT_HOLD_MARGIN) $(LAYOUT_RUN) -log $(BUILD)/route.log $(ROUTE_FILES) > /dev/null

route: $(BUILD)/5_route.odb

ifeq ($(GRADE),)
# post-route repair in both modes at both corners, with the margins that it keeps
$(BUILD)/eco.sum: $(BUILD)/route.sum FORCE
	$(call content_sum,$< $(FLOW_COMMON) $(ECO_FILES),$(LAYOUT_VERSION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(BUILD)/6_final.odb: $(BUILD)/eco.sum $(BUILD)/5_route.odb
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(LAYOUT_RUN) -log $(BUILD)/eco.log \
		flow/eco.tcl > /dev/null || { rm -f $@; tail -20 $(BUILD)/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco.log

else
# The grade's post-route stages time the layout on the open extractor's parasitics: repair, hold cells taken out and
# put back at the hold margin, threshold swaps and downsizing, each saving its database. The scan chains follow the
# clock tree's order from the tree stage on.
RECOVER_STAGES := repair hold vt size electrical $(if $(filter spare tall,$(GRADE)),hold_last) \
	$(if $(filter tall,$(GRADE)),flow)
LAST_STAGE := $(lastword $(RECOVER_STAGES))
$(BUILD)/recover_start.sum: $(BUILD)/route.sum FORCE
	$(call content_sum,$< $(RECOVER_COMMON) grade/port_buffers.tcl,$(LAYOUT_VERSION) $(RECOVER_SETUP_MARGIN) \
		$(RECOVER_HOLD_MARGIN))

$(eval $(call recover_stage,repair,start,$(BUILD)/5_route.odb,grade/repair.tcl))
$(eval $(call recover_stage,hold,repair,$(BUILD)/7_repair.odb))
$(eval $(call recover_stage,vt,hold,$(BUILD)/7_hold.odb))
$(eval $(call recover_stage,size,vt,$(BUILD)/7_vt.odb))
$(eval $(call recover_stage,electrical,size,$(BUILD)/7_size.odb,grade/electrical.tcl))
$(eval $(call recover_stage,hold_last,electrical,$(BUILD)/7_electrical.odb,spare/hold_last.tcl))
$(eval $(call recover_stage,flow,hold_last,$(BUILD)/7_hold_last.odb,tall/flow_setup.tcl))

$(BUILD)/eco.sum: $(BUILD)/recover_$(LAST_STAGE).sum
	$(call content_sum,$<,)

$(BUILD)/6_final.odb: $(BUILD)/eco.sum $(BUILD)/7_$(LAST_STAGE).odb
	cp $(BUILD)/7_$(LAST_STAGE).odb $@
	cp $(BUILD)/7_$(LAST_STAGE).def $(BUILD)/6_final.def
	cp $(BUILD)/reports/recover_drc.rpt $(BUILD)/reports/eco_drc.rpt
endif

eco: $(BUILD)/6_final.odb

else ifeq ($(ECO),3)
# Release 1.4's metal-only ECO maps the patched RTL's new logic onto spare cells of the base's final database,
# moves the ring registers' clock pins, and routes the changed nets alone, on M2 to M5 as far as the router keeps to
# them and never above M6, with every other net's wiring, M7 and the mesh layers held.
# Its tap nets are timed on the open extractor's parasitics of the base, as the base's stages timed it.
.PHONY: base-database
base-database:
	$(MAKE) --no-print-directory GRADE=spare ECO=0 BUILD=$(SPARE_BUILD) eco $(abspath $(SPARE_BUILD))/6_final.spef

METAL_LAYERS := M2-M5
METAL_CHANGE_TOP := M6
METAL_ECO_FILES := eco/metal_eco.tcl eco/find_nets.py eco/cone_edit.py eco/keep_taps.txt eco/keep_check.txt \
	eco/keep_gates.txt eco/metal_route.tcl eco/metal_compare.py
$(BUILD)/eco.sum: $(BUILD)/synth.sum base-database FORCE
	$(call content_sum,$< $(SPARE_BUILD)/6_final.def $(SPARE_BUILD)/6_final.spef $(FLOW_COMMON) $(METAL_ECO_FILES),$(LAYOUT_VERSION) $(METAL_LAYERS) $(METAL_CHANGE_TOP))

$(BUILD)/6_final.odb: $(BUILD)/eco.sum $(NETLIST)
	METAL_START=$(abspath $(SPARE_BUILD))/6_final.odb METAL_SPEF=$(abspath $(SPARE_BUILD))/6_final.spef \
		METAL_OUTPUT=$(BUILD_DIR)/7_connect $(LAYOUT_RUN) -log $(BUILD)/metal_connect.log eco/metal_eco.tcl > /dev/null \
		|| { rm -f $@; tail -20 $(BUILD)/metal_connect.log; exit 1; }
	@grep "^metal eco:" $(BUILD)/metal_connect.log
	STAGE_INPUT=$(BUILD_DIR)/7_connect.odb STAGE_OUTPUT=$(BUILD_DIR)/6_final METAL_ROUTE_NETS=$(BUILD_DIR)/7_connect.nets \
		METAL_ROUTE_LAYERS=$(METAL_LAYERS) METAL_ROUTE_CHANGE_TOP=$(METAL_CHANGE_TOP) METAL_ROUTE_BASE=$(abspath $(SPARE_BUILD))/6_final.def \
		$(LAYOUT_RUN) -log $(BUILD)/metal_route.log eco/metal_route.tcl > /dev/null \
		|| { rm -f $@; tail -20 $(BUILD)/metal_route.log; exit 1; }
	@grep "^metal route:" $(BUILD)/metal_route.log
	cp $(BUILD)/6_final.drc.rpt $(BUILD)/reports/eco_drc.rpt

eco: $(BUILD)/6_final.odb

# The ECO's new netlist, which sign-off's equiv compares the final netlist with ([files] synth): the base's
# synthesized netlist with the gate table applied, each gate named after the spare that the connect stage took for
# it, its taps found by function on that netlist, and its next states checked as the connect stage checks the
# layout's.
ECO_NETLIST := $(BUILD)/eco_netlist/$(TOP).v
ECO_NETLIST_FILES := eco/patch_netlist.py eco/find_nets.py eco/cone_edit.py eco/keep_taps.txt eco/keep_check.txt \
	eco/keep_gates.txt
$(ECO_NETLIST): $(BUILD)/6_final.v $(ECO_NETLIST_FILES)
	@mkdir -p $(@D)
	python3 eco/find_nets.py --netlist $(SPARE_BUILD)/synth/$(TOP).v --targets eco/keep_taps.txt \
		--taps $(@D)/taps.tsv --patterns 16384 > $(@D)/taps.rpt || { tail -5 $(@D)/taps.rpt; exit 1; }
	python3 eco/patch_netlist.py --netlist $(SPARE_BUILD)/synth/$(TOP).v --gates eco/keep_gates.txt \
		--taps $(@D)/taps.tsv --spares $(BUILD)/reports/metal_gates.rpt --final $(BUILD)/6_final.v --output $@.new
	python3 eco/find_nets.py --netlist $@.new --targets eco/keep_check.txt --alias $(BUILD)/7_connect.alias \
		--patterns 16384 > $(@D)/check.rpt || { rm -f $@.new; tail -5 $(@D)/check.rpt; exit 1; }
	@tail -1 $(@D)/check.rpt
	mv $@.new $@

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)
signoff-run: $(ECO_NETLIST)

# The own proof compares the final netlist with the new netlist, both with the spare flops named after their
# registers (the connect stage's alias table). Against the patched RTL it was undecided in every form (run R41).
EQUIVALENCE_NAMES := $(BUILD_DIR)/7_connect.alias
EQUIVALENCE_REFERENCE_NETLIST := $(ECO_NETLIST)
equivalence: $(ECO_NETLIST)

else ifeq ($(ECO),1)
# release 1.0's final database, which the ECO starts from
.PHONY: release-database
release-database:
	$(MAKE) --no-print-directory ECO=0 BUILD=$(RELEASE_BUILD) eco

# the functional ECO on that database
FUNCTIONAL_ECO_FILES := eco/functional_eco.tcl
$(BUILD)/eco.sum: $(BUILD)/synth.sum release-database FORCE
	$(call content_sum,$< $(RELEASE_BUILD)/6_final.def $(RELEASE_BUILD)/synth/$(TOP).v $(FLOW_COMMON) \
		$(FUNCTIONAL_ECO_FILES),$(LAYOUT_VERSION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(BUILD)/6_final.odb: $(BUILD)/eco.sum $(NETLIST)
	ECO_START=$(abspath $(RELEASE_BUILD))/6_final.odb ECO_REFERENCE=$(abspath $(RELEASE_BUILD))/synth/$(TOP).v \
		ECO_NETLIST=$(NETLIST) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(LAYOUT_RUN) -log $(BUILD)/eco.log eco/functional_eco.tcl > /dev/null \
		|| { rm -f $@; tail -20 $(BUILD)/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco.log

eco: $(BUILD)/6_final.odb

else
# release 1.1's final database and its sources, which the recovery starts from
.PHONY: source duplicates-database
$(SOURCE).applied: source
source:
	$(MAKE) --no-print-directory ECO=1 BUILD=$(DUPLICATES_BUILD) source
duplicates-database:
	$(MAKE) --no-print-directory ECO=1 BUILD=$(DUPLICATES_BUILD) eco

RECOVER_STAGES := scan hold vt size

$(BUILD)/recover_start.sum: duplicates-database FORCE
	$(call content_sum,$(DUPLICATES_BUILD)/6_final.def $(RECOVER_COMMON),$(LAYOUT_VERSION) $(RECOVER_SETUP_MARGIN) \
		$(RECOVER_HOLD_MARGIN))

$(eval $(call recover_stage,scan,start,$(DUPLICATES_BUILD)/6_final.odb))
$(eval $(call recover_stage,hold,scan,$(BUILD)/7_scan.odb))
$(eval $(call recover_stage,vt,hold,$(BUILD)/7_hold.odb))
$(eval $(call recover_stage,size,vt,$(BUILD)/7_vt.odb))

$(BUILD)/eco.sum: $(BUILD)/recover_size.sum
	$(call content_sum,$<,)

$(BUILD)/6_final.odb: $(BUILD)/eco.sum $(BUILD)/7_size.odb
	cp $(BUILD)/7_size.odb $@
	cp $(BUILD)/7_size.def $(BUILD)/6_final.def
	cp $(BUILD)/reports/recover_drc.rpt $(BUILD)/reports/eco_drc.rpt

eco: $(BUILD)/6_final.odb
endif

# layout
$(BUILD)/gds.sum: $(BUILD)/eco.sum FORCE
	$(call content_sum,$< $(GDS_FILES),$(LAYOUT_VERSION))

$(BUILD)/6_final.gds: $(BUILD)/gds.sum $(BUILD)/6_final.odb
	klayout -zz -r flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# checks
ifeq ($(ECO),0)
# The grade stitches its chains again after the tree and returns SLVT to LVT after routing, so its placed checks
# read the final layout.
PLACED_CHECK := $(if $(GRADE),6_final,3_place)
check-floorplan: $(BUILD)/3_place.odb $(BUILD)/$(PLACED_CHECK).odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/2_floorplan.def CHECK_SPARE_DEF=$(BUILD_DIR)/3_place.def \
		$(LAYOUT_RUN) $(FLOORPLAN_CHECK) \
		| grep -E "^[a-z-]+ +(pass|FAIL)|check:"
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/$(PLACED_CHECK).def $(LAYOUT_RUN) $(FLOORPLAN_CHECK) \
		| grep -E "^[a-z-]+ +(pass|FAIL)|check:"
CHECK_LOGS := route.log $(if $(GRADE),$(foreach stage,$(RECOVER_STAGES),recover_$(stage).log),eco.log)
else
# The ECO has no floorplan or placement stage of its own, so its final layout takes the placed checks.
check-floorplan: $(BUILD)/6_final.odb
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/6_final.def $(LAYOUT_RUN) flow/check_floorplan.tcl \
		| grep -E "^[a-z-]+ +(pass|FAIL)|check:"
ifeq ($(ECO),1)
CHECK_LOGS := eco.log
else ifeq ($(ECO),3)
CHECK_LOGS := metal_connect.log metal_route.log
else
CHECK_LOGS := $(foreach stage,$(RECOVER_STAGES),recover_$(stage).log)
endif
endif

# The base's spares, and on the ECO's layout the spares that it took, are held to the plan.
ifneq ($(filter spare,$(GRADE))$(filter 3,$(ECO)),)
check-floorplan: check-spares
.PHONY: check-spares
check-spares: $(BUILD)/6_final.odb
	CHECK_DEF=$(BUILD_DIR)/6_final.def $(if $(filter 3,$(ECO)),CHECK_SPARES_TAKEN="$$(cat $(BUILD_DIR)/metal_taken.txt)") \
		$(LAYOUT_RUN) spare/check_spares.tcl | grep -E "^[a-z-]+ +(pass|FAIL)|check:"
endif

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.def

# Releases 1.2 to 1.4 are timed on the open extractor's parasitics, as their post-route stages judged them.
ifneq ($(filter 2 3,$(ECO))$(GRADE),)
CHECK_SPEF := $(BUILD_DIR)/6_final.spef
$(CHECK_SPEF): $(BUILD)/6_final.odb eco/open_extract.tcl
	OPEN_EXTRACT_DEF=$(BUILD_DIR)/6_final.def OPEN_EXTRACT_SPEF=$@ openroad -no_splash -exit eco/open_extract.tcl \
		> $(BUILD)/open_extract.log 2>&1 || { rm -f $@; tail -5 $(BUILD)/open_extract.log; exit 1; }
CHECK_ROUTE_ENV := CHECK_SPEF=$(CHECK_SPEF)
endif
ifneq ($(filter 3,$(ECO))$(GRADE),)
CHECK_CORNER_ENV := CHECK_SPEF=$(CHECK_SPEF)
endif

check-route: $(BUILD)/6_final.odb $(CHECK_SPEF)
	$(CHECK_ROUTE_ENV) CHECK_LOGS="$(CHECK_LOGS)" $(LAYOUT_RUN) flow/check_route.tcl > $(BUILD)/check_route.log 2>&1 || { grep -E "pass|FAIL|rror" $(BUILD)/check_route.log; exit 1; }
	@grep -E "^[a-z-]+ +(pass|FAIL)|check:" $(BUILD)/check_route.log
	@! grep -E "STA-0366|STA-0567" $(BUILD)/check_route.log

.PHONY: scan-shift
SCAN_DIR := $(BUILD_DIR)/scan

# shift through every chain of the final netlist
scan-shift: $(BUILD)/6_final.odb
	@mkdir -p $(SCAN_DIR)
	SCAN_DIR=$(SCAN_DIR) $(LAYOUT_RUN) flow/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/chains.log; exit 1; }
	SCAN_DIR=$(SCAN_DIR) THREADS=$(THREADS) sh tests/scan/run_scan_shift.sh

.PHONY: skew
# core clock skew at each corner, in a session of its own
skew: $(BUILD)/6_final.odb $(if $(CHECK_CORNER_ENV),$(CHECK_SPEF))
	@status=0; \
	for corner in slow fast; do \
		$(CHECK_CORNER_ENV) CHECK_CORNER=$$corner $(LAYOUT_RUN) flow/skew.tcl > $(BUILD)/skew_$$corner.log 2>&1 || status=1; \
		grep -E "^skew |rror" $(BUILD)/skew_$$corner.log; \
		grep -qE "^skew $$corner +pass" $(BUILD)/skew_$$corner.log || status=1; \
	done; \
	exit $$status

.PHONY: macro-clocks
# each macro's clock against the registers that drive its inputs, at SS and FF, for the derivative's banks
macro-clocks: $(BUILD)/6_final.odb $(if $(CHECK_CORNER_ENV),$(CHECK_SPEF))
	@for corner in slow fast; do \
		$(CHECK_CORNER_ENV) CHECK_CORNER=$$corner $(LAYOUT_RUN) tall/macro_clocks.tcl > $(BUILD)/macro_clocks_$$corner.log 2>&1 \
			|| { grep -E "rror" $(BUILD)/macro_clocks_$$corner.log; exit 1; }; \
		grep -E "^macro clocks" $(BUILD)/macro_clocks_$$corner.log; \
	done

.PHONY: stall-paths
# paths from the registered stall causes at the slow corner
stall-paths: $(BUILD)/6_final.odb $(if $(CHECK_CORNER_ENV),$(CHECK_SPEF))
	$(CHECK_CORNER_ENV) CHECK_CORNER=slow $(LAYOUT_RUN) flow/stall_paths.tcl > $(BUILD)/stall_paths.log 2>&1 \
		|| { grep -E "^u_stall|^cause|^stall|rror" $(BUILD)/stall_paths.log; exit 1; }
	@grep -E "^u_stall|^cause|^stall" $(BUILD)/stall_paths.log
	@grep -qE "^stall paths: .* 0 endpoints with negative slack" $(BUILD)/stall_paths.log

# release 1.2's bounds from release 1.1's layout (run R19): half of its 5,682 hold cells, and 70% of its 1,688.7 uW
# of standard-cell leakage at SS 100 C
ifeq ($(ECO),2)
HOLD_CELLS_MAX ?= 2841
LEAKAGE_MAX_UW ?= 1182.0
endif
# the grade's bound, release 1.2's count of 1,755 hold cells (run R25), and release 1.4's, release 1.3's count of
# 1,346 (run R32)
ifeq ($(GRADE),fast)
HOLD_CELLS_MAX ?= 1755
else ifeq ($(GRADE),tall)
# the derivative's goal, release 1.2's count (run R25)
HOLD_CELLS_MAX ?= 1755
else ifneq ($(filter spare,$(GRADE))$(filter 3,$(ECO)),)
HOLD_CELLS_MAX ?= 1346
endif

.PHONY: hold-cells
# where the hold cells sit and what they serve, at FF in both modes, each mode in a session of its own
HOLD_CELLS_DB ?= $(BUILD)/6_final.odb
HOLD_CELLS_DIR ?= $(BUILD_DIR)/hold_cells
HOLD_CELLS_MARGIN ?= $(ECO_HOLD_MARGIN)
HOLD_CELLS_MAX ?=
# the parasitics of HOLD_CELLS_DB, where the release times its layout on the open extractor's
HOLD_CELLS_SPEF ?= $(if $(CHECK_CORNER_ENV),$(CHECK_SPEF))
hold-cells: $(HOLD_CELLS_DB) $(HOLD_CELLS_SPEF)
	@mkdir -p $(HOLD_CELLS_DIR)
	@rm -f $(HOLD_CELLS_DIR)/hold_cells*
	@status=0; \
	for step in shift:table func:census shift:removal func:removal; do \
		log=$(HOLD_CELLS_DIR)/hold_cells_$${step/:/_}.log; \
		HOLD_CELLS_MODE=$${step%:*} HOLD_CELLS_STEP=$${step#*:} HOLD_CELLS_DB=$(abspath $(HOLD_CELLS_DB)) \
			HOLD_CELLS_DIR=$(HOLD_CELLS_DIR) HOLD_CELLS_MARGIN=$(HOLD_CELLS_MARGIN) HOLD_CELLS_MAX=$(HOLD_CELLS_MAX) \
			$(if $(HOLD_CELLS_SPEF),CHECK_SPEF=$(abspath $(HOLD_CELLS_SPEF))) $(LAYOUT_RUN) flow/hold_cells.tcl \
			> $$log 2>&1 || status=1; \
		grep -E "^hold|rror" $$log; \
		test $$status -eq 0 || break; \
	done; \
	grep -qE "^hold cells: pass" $(HOLD_CELLS_DIR)/hold_cells_func_removal.log 2>/dev/null || status=1; \
	exit $$status

.PHONY: leakage
# standard-cell leakage at SS 100 C in uW, held to LEAKAGE_MAX_UW where it is set, with the hold cells split by the
# census in HOLD_CELLS_DIR where one was taken on the same layout
LEAKAGE_DB ?= $(BUILD)/6_final.odb
LEAKAGE_MAX_UW ?=
leakage: $(LEAKAGE_DB)
	@mkdir -p $(BUILD)
	@status=0; \
	LEAKAGE_DB=$(abspath $(LEAKAGE_DB)) LEAKAGE_MAX_UW=$(LEAKAGE_MAX_UW) HOLD_CELLS_DIR=$(HOLD_CELLS_DIR) \
		$(LAYOUT_RUN) flow/leakage.tcl > $(BUILD)/leakage.log 2>&1 || status=1; \
	grep -E "^leakage|rror" $(BUILD)/leakage.log; \
	grep -qE "^leakage: pass" $(BUILD)/leakage.log || status=1; \
	exit $$status

picture: $(BUILD)/6_final.odb
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(BUILD_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s $(BUILD)/layout.png

unit:
	bash tests/unit/run_step_control.sh

# testbench, coverage and mutants of the RTL
function: $(if $(SOURCE),$(SOURCE).applied)
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function_$(CONFIG)

# Every step of a list runs, each gets a line, and the summary line counts them.
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "$(1): $$step passed"; \
		else failed=$$((failed + 1)); echo "$(1): $$step FAILED"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Release 1.1's list takes the ECO through routing, the routed-layout checks and its equivalence proof, and ends
# with release 1.2's list. Release 1.2 has release 1.1's sources, netlist and bench, so its list starts at its lock.
# Release 1.4's base runs the grade's stages, so the grade's own flow leaves CI and make signoff rebuilds it. The
# base's list ends with the ECO's layout list, and the ECO's function list runs beside them.
ifeq ($(GRADE),fast)
CI_STEPS := function bench-assert gds check-floorplan check-route signoff-early equivalence xcheck
else ifeq ($(GRADE),tall)
CI_STEPS := function bench-assert gds check-floorplan check-route signoff-early equivalence xcheck-netlist
else ifeq ($(GRADE),spare)
CI_STEPS := lock gds check-floorplan check-route signoff-early equivalence metal-ci
else ifeq ($(ECO),3)
CI_STEPS := gds check-floorplan check-route equivalence
METAL_FUNCTION_STEPS := function bench-assert xcheck
else ifeq ($(ECO),0)
CI_STEPS := function unit bench-assert gds check-floorplan check-route signoff-early equivalence xcheck eco-ci
else ifeq ($(ECO),1)
CI_STEPS := function bench-assert gds check-floorplan check-route equivalence xcheck power-ci
else
CI_STEPS := lock gds check-floorplan check-route hold-cells leakage equivalence
endif
# The releases' lists, release 1.4's layout lists, its function list and release 1.5's list run side by side, each
# at its pinned thread count, and each writes its own log, which is shown when all have ended. The patched sources
# are written first, since two lists read them.
ifeq ($(ECO)$(GRADE),0)
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory GRADE=spare source
	$(MAKE) --no-print-directory ECO=3 source
	$(MAKE) --no-print-directory GRADE=tall source
	@status=0; \
	$(MAKE) --no-print-directory ci-steps > build/ci_releases.log 2>&1 & releases=$$!; \
	$(MAKE) --no-print-directory GRADE=spare ci-steps > build/ci_spare.log 2>&1 & spare=$$!; \
	$(MAKE) --no-print-directory ECO=3 metal-function > build/ci_metal_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory GRADE=tall ci-steps > build/ci_tall.log 2>&1 & tall=$$!; \
	wait $$releases || status=1; \
	wait $$spare || status=1; \
	wait $$function || status=1; \
	wait $$tall || status=1; \
	echo "ci: releases 1.0 to 1.2"; cat build/ci_releases.log; \
	echo "ci: release 1.4, base and ECO layout"; cat build/ci_spare.log; \
	echo "ci: release 1.4, ECO function"; cat build/ci_metal_function.log; \
	echo "ci: release 1.5"; cat build/ci_tall.log; \
	grep -h -E "^ci: [0-9]+ passed" build/ci_releases.log build/ci_spare.log build/ci_metal_function.log \
		build/ci_tall.log; \
	exit $$status
else
ci: ci-steps
endif

.PHONY: ci-steps
ci-steps:
	$(call run_steps,ci,$(CI_STEPS))

.PHONY: eco-ci eco-signoff power-ci power-signoff metal-ci metal-function metal-signoff lock
eco-ci:
	$(MAKE) --no-print-directory ECO=1 ci

metal-ci:
	$(MAKE) --no-print-directory GRADE= ECO=3 ci

metal-function:
	$(call run_steps,ci,$(METAL_FUNCTION_STEPS))

power-ci:
	$(MAKE) --no-print-directory ECO=2 ci

lock:
	signoff run signoff/$(CONFIG).toml --only lock --out build/signoff/lock_$(CONFIG)

# the sign-off command, which reads the layout from the build folder that [files] names, one run at a time for the
# machine's memory
signoff-run: $(BUILD)/6_final.gds
	@test "$(BUILD)" = "build/$(CONFIG)" || { echo "signoff-run: [files] names build/$(CONFIG), not $(BUILD)"; exit 1; }
	flock build/signoff.lock signoff run signoff/$(CONFIG).toml -j 8

# the whole sign-off of the final layout, with every check of the project's own
# Release 1.0's list ends with the whole list of the ECO, on its own layout and configuration.
ifeq ($(GRADE),fast)
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift hold-cells leakage xcheck equivalence \
	bench-assert picture signoff-run paths
else ifeq ($(GRADE),tall)
SIGNOFF_STEPS := gds check-floorplan check-route skew macro-clocks stall-paths scan-shift hold-cells leakage xcheck \
	equivalence xcheck-netlist bench-assert picture signoff-run paths
else ifeq ($(GRADE),spare)
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift hold-cells leakage xcheck equivalence \
	bench-assert picture signoff-run paths metal-signoff
else ifeq ($(ECO),3)
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift hold-cells leakage xcheck equivalence \
	function bench-assert picture signoff-run paths
else ifeq ($(ECO),0)
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift xcheck equivalence unit bench-assert \
	picture signoff-run paths eco-signoff
else ifeq ($(ECO),1)
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift xcheck equivalence bench-assert \
	picture signoff-run paths power-signoff
else
SIGNOFF_STEPS := gds check-floorplan check-route skew stall-paths scan-shift hold-cells leakage xcheck equivalence \
	bench-assert picture signoff-run paths
endif

# The grade's layout is built beside the releases' lists, and its own list runs after theirs. Release 1.4's base
# list, which ends with the ECO's list, runs beside them. Release 1.1's final DEF is built first, since the base's
# sign-off run holds its pins and outline to it (the release run of commit 7ec234f started the base's list at once,
# and its sign-off run found no such file). The newest release's hand-off views are written and checked last, since
# they are held to release 1.1's. Release 1.5's list starts once the grade's layout is built, so that no more than
# two layouts are built beside a sign-off run in the machine's memory, and its hand-off views come after release
# 1.4's. The sign-off runs take a lock, so that one at a time uses the machine's memory.
ifeq ($(ECO)$(GRADE),0)
signoff:
	@mkdir -p build
	@rm -f build/signoff.lock
	$(MAKE) --no-print-directory GRADE=spare source
	$(MAKE) --no-print-directory ECO=3 source
	$(MAKE) --no-print-directory GRADE=tall source
	$(MAKE) --no-print-directory ECO=1 eco
	@rm -f build/signoff_grade_build.rc
	@status=0; \
	{ $(MAKE) --no-print-directory GRADE=fast eco > build/signoff_grade_build.log 2>&1; \
		echo $$? > build/signoff_grade_build.rc; \
		$(MAKE) --no-print-directory GRADE=tall signoff-steps > build/signoff_tall.log 2>&1; } & tall=$$!; \
	$(MAKE) --no-print-directory GRADE=spare signoff-steps > build/signoff_spare.log 2>&1 & spare=$$!; \
	$(MAKE) --no-print-directory signoff-steps || status=1; \
	while [ ! -f build/signoff_grade_build.rc ]; do sleep 20; done; \
	test "$$(cat build/signoff_grade_build.rc)" = 0 || { status=1; tail -20 build/signoff_grade_build.log; }; \
	$(MAKE) --no-print-directory GRADE=fast signoff-steps || status=1; \
	wait $$spare || status=1; \
	echo "signoff: release 1.4"; cat build/signoff_spare.log; \
	if $(MAKE) --no-print-directory ECO=3 handoff; then echo "signoff: release 1.4 hand-off passed"; \
	else status=1; echo "signoff: release 1.4 hand-off FAILED"; fi; \
	wait $$tall || status=1; \
	echo "signoff: release 1.5"; cat build/signoff_tall.log; \
	if $(MAKE) --no-print-directory GRADE=tall handoff; then echo "signoff: release 1.5 hand-off passed"; \
	else status=1; echo "signoff: release 1.5 hand-off FAILED"; fi; \
	grep -h -E "^signoff: [0-9]+ passed" build/signoff_spare.log build/signoff_tall.log; \
	exit $$status
else
signoff: signoff-steps
endif

.PHONY: signoff-steps
signoff-steps:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

eco-signoff:
	$(MAKE) --no-print-directory ECO=1 signoff

power-signoff:
	$(MAKE) --no-print-directory ECO=2 signoff

metal-signoff:
	$(MAKE) --no-print-directory GRADE= ECO=3 signoff

# per-class path table, pictures for runs/ and the congestion hotspot
# FINAL_DEF is the database of the ECO stage, SIGNOFF_OUT the folder of the last `signoff run` (parasitics/SS.spef
# and FF.spef), CONGESTION_RPT the route stage's report of gcells over the adjusted capacity.
FINAL_DEF ?= $(BUILD_DIR)/6_final.def
SIGNOFF_OUT ?= $(abspath build/signoff/$(CONFIG))
CONGESTION_RPT ?= $(BUILD_DIR)/reports/congestion_repair.rpt
HOTSPOT_BOX ?= 105 86 125 100

.PHONY: paths pictures hotspot

# worst path of each class, setup at SS and hold at FF, each corner in a session of its own
paths:
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for corner in slow:SS fast:FF; do \
		name=$${corner%:*}; \
		rm -f $(BUILD_DIR)/reports/paths_$$name.rpt; \
		PATHS_CORNER=$$name PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
			$(LAYOUT_RUN) flow/path_table.tcl > $(BUILD_DIR)/paths_$$name.log 2>&1 || status=1; \
		if [ -f $(BUILD_DIR)/reports/paths_$$name.rpt ]; then cat $(BUILD_DIR)/reports/paths_$$name.rpt; fi; \
		grep -E "^macros|^paths|rror" $(BUILD_DIR)/paths_$$name.log; \
		grep -qE "^paths $$name: 0 failures" $(BUILD_DIR)/paths_$$name.log || status=1; \
	done; \
	exit $$status

# floorplan, routed and congestion pictures, copied into runs/ by hand when a run is recorded
pictures:
	@for view in floorplan routed congestion; do \
		PICTURE_VIEW=$$view PICTURE_DEF=$(FINAL_DEF) PICTURE_MARKERS=$(CONGESTION_RPT) \
			PICTURE_PNG=$(BUILD_DIR)/picture_$$view.png QT_QPA_PLATFORM=offscreen \
			openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture_$$view.log 2>&1 \
			|| { tail -5 $(BUILD_DIR)/picture_$$view.log; exit 1; }; \
		test -s $(BUILD_DIR)/picture_$$view.png || exit 1; \
		echo "$(BUILD_DIR)/picture_$$view.png"; \
	done

# nets, units and layers inside the congestion box
hotspot:
	CONGESTION_REPORT=$(CONGESTION_RPT) CONGESTION_DEF=$(FINAL_DEF) CONGESTION_BOX="$(HOTSPOT_BOX)" \
		$(LAYOUT_RUN) flow/congestion_nets.tcl > $(BUILD_DIR)/hotspot.log 2>&1 \
		|| { grep -E "rror" $(BUILD_DIR)/hotspot.log; exit 1; }
	@grep -E "^box|nets|um of" $(BUILD_DIR)/hotspot.log | head -20

# hand-off views
.PHONY: handoff handoff-views check-views
HANDOFF_DIR := $(BUILD_DIR)/handoff
# Releases at 645 ps time the views as sign-off times the block, one gate input at a time, and their models get back
# the arcs that start at an output pin, which the model writer leaves out.
HANDOFF_TIMING_ENV := $(if $(LATE),HANDOFF_TIMING=$(VIEW_TIMING) HANDOFF_OUTPUT_ARCS=1)

# hand-off views from the final database, each corner's timing model in a session of its own
handoff-views: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(if $(LATE),$(CHECK_SPEF))
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	$(if $(LATE),HANDOFF_SPEF=$(CHECK_SPEF)) $(LAYOUT_RUN) -log $(BUILD)/handoff_views.log flow/handoff_views.tcl > /dev/null \
		|| { tail -5 $(BUILD)/handoff_views.log; exit 1; }
	$(LAYOUT_RUN) -log $(BUILD)/scan_description.log flow/scan_description.tcl > /dev/null \
		|| { tail -5 $(BUILD)/scan_description.log; exit 1; }
	@for mode in func shift; do \
		echo "handoff: constraints of mode $$mode"; \
		HANDOFF_MODE=$$mode $(LAYOUT_RUN) -log $(BUILD)/handoff_sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null \
			|| { tail -5 $(BUILD)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	@for corner in slow fast; do \
		echo "handoff: timing model at the $$corner corner"; \
		HANDOFF_CORNER=$$corner $(HANDOFF_TIMING_ENV) $(LAYOUT_RUN) -log $(BUILD)/handoff_liberty_$$corner.log \
			flow/handoff_liberty.tcl \
			> /dev/null || { tail -5 $(BUILD)/handoff_liberty_$$corner.log; exit 1; }; \
	done
	@ls -l $(HANDOFF_DIR)

# The views are held to the final layout: pins and outline of the LEF and GDS, the models' port timing against the
# block's at each corner, and the standalone constraints against the project's in each mode.
define check_views
	@rm -f $(BUILD)/handoff_check_*.txt $(BUILD)/handoff_sdc_*.txt
	@status=0; \
	python3 flow/check_views_layout.py > $(BUILD)/check_views_layout.log 2>&1 \
		|| { status=1; tail -3 $(BUILD)/check_views_layout.log; }; \
	grep -E "^[a-z-]+ +(pass|FAIL)|check:" $(BUILD)/check_views_layout.log; \
	python3 flow/check_scan_description.py $(HANDOFF_DIR)/$(TOP)_scan.def $(HANDOFF_DIR)/$(TOP).v || status=1; \
	$(if $(ABSTRACT_HELD),python3 flow/compare_lef.py $(DUPLICATES_BUILD)/handoff/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef || status=1;) \
	for corner in slow fast; do \
		CHECK_SIDE=block CHECK_CORNER=$$corner $(HANDOFF_TIMING_ENV) $(LAYOUT_RUN) flow/check_views_timing.tcl \
			> $(BUILD)/check_views_block_$$corner.log 2>&1 || status=1; \
		CHECK_SIDE=model CHECK_CORNER=$$corner $(LAYOUT_RUN) flow/check_views_timing.tcl \
			> $(BUILD)/check_views_model_$$corner.log 2>&1 || status=1; \
		grep -hE "^  |^liberty-|rror" $(BUILD)/check_views_block_$$corner.log $(BUILD)/check_views_model_$$corner.log; \
		grep -qE "^liberty-[A-Z]+ +pass" $(BUILD)/check_views_model_$$corner.log || status=1; \
	done; \
	for mode in func shift; do \
		CHECK_SIDE=project CHECK_MODE=$$mode $(LAYOUT_RUN) flow/check_views_sdc.tcl \
			> $(BUILD)/check_views_project_$$mode.log 2>&1 || status=1; \
		CHECK_SIDE=standalone CHECK_MODE=$$mode $(LAYOUT_RUN) flow/check_views_sdc.tcl \
			> $(BUILD)/check_views_sdc_$$mode.log 2>&1 || status=1; \
		grep -hE "^  |^sdc-[a-z]+ |rror" $(BUILD)/check_views_project_$$mode.log $(BUILD)/check_views_sdc_$$mode.log; \
		grep -qE "^sdc-$$mode +pass" $(BUILD)/check_views_sdc_$$mode.log || status=1; \
		if sed -n '/^sdc-read: begin/,/^sdc-read: end/p' $(BUILD)/check_views_sdc_$$mode.log | grep -E "WARNING|ERROR"; then \
			echo "sdc-$$mode FAIL  messages while the standalone constraints were read"; status=1; \
		fi; \
	done; \
	exit $$status
endef

check-views:
	$(check_views)

# The abstract of a release at 645 ps is held to release 1.1's, whose views are written first.
ifneq ($(ABSTRACT_HELD),)
.PHONY: duplicates-handoff-views
duplicates-handoff-views:
	$(MAKE) --no-print-directory GRADE= ECO=1 BUILD=$(DUPLICATES_BUILD) handoff-views
check-views handoff: duplicates-handoff-views
endif

handoff: handoff-views
	$(check_views)

clean:
	rm -rf $(BUILD_DIR)
