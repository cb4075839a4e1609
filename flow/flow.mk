# ----------------------------------------------------------------------------
# flow.mk
# Layout stages of the slice and the top
# ----------------------------------------------------------------------------

# The layout tool comes from the tools include as LAYOUT, and runs each
# stage's script with OpenROAD's command line. LAYOUT_HOOKS, also from
# there, names a Tcl file with the tool's own options, which the stages
# source when it is set.

LAYOUT_THREADS ?= $(or $(THREADS),4)
IMAGE_TOOL     ?= openroad
PYTHON         ?= python3

rob_slice_NETLIST ?= build/rob_slice/synth/rob_slice.v
rob_slice_SDC     ?= constraints/rob_slice_func.sdc
rob_slice_SDCS    := $(wildcard constraints/rob_slice_*.sdc)
rob_NETLIST       ?= build/rob/synth/rob.v
rob_SDC           ?= constraints/rob_func.sdc
rob_SDCS          := $(filter-out constraints/rob_slice_%,$(wildcard constraints/rob_*.sdc))

# Stage of the slice from which the top's views are written.
SLICE_VIEW_STAGE ?= final

FLOW_LIB     := $(wildcard flow/lib/*.tcl)
SLICE_DIR    := build/rob_slice/layout
TOP_DIR      := build/rob/layout
SLICE_VIEWS  := $(SLICE_DIR)/rob_slice.lef $(addprefix $(SLICE_DIR)/rob_slice_,ss.lib tt.lib ff.lib)

.DELETE_ON_ERROR:
.PHONY: flow-force

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# level, stage, tool arguments
define run_stage
	@test -n "$(LAYOUT)" || { echo "flow: LAYOUT is not defined"; exit 1; }
	@echo "layout: $(1) $(2)"
	@FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) FLOW_DIR=build/$(1)/layout \
	  FLOW_THREADS=$(LAYOUT_THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) $(3) $(LAYOUT) -exit flow/$(1)/$(2).tcl \
	  > build/$(1)/layout/$(2)$(4).log 2>&1 \
	  || { tail -20 build/$(1)/layout/$(2)$(4).log; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================

# level, stage, previous stage, inputs beyond the scripts
define layout_stage
build/$(1)/layout/$(2).stamp: flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(4) flow-force
	$$(stamp)

build/$(1)/layout/$(2).odb: build/$(1)/layout/$(2).stamp $(if $(3),| build/$(1)/layout/$(3).odb)
	$$(call run_stage,$(1),$(2))

build/$(1)/layout/$(2).def: build/$(1)/layout/$(2).odb
	@test -f $$@

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/layout/$(2).def
endef

SLICE_FLOORPLAN_IN := flow/rob_slice/pins.tcl flow/rob_slice/pdn.tcl $(rob_slice_NETLIST) $(rob_slice_SDCS)
TOP_FLOORPLAN_IN   := flow/rob/pins.tcl flow/rob/pdn.tcl $(rob_NETLIST) $(rob_SDCS) $(SLICE_VIEWS)

$(eval $(call layout_stage,rob_slice,floorplan,,$(SLICE_FLOORPLAN_IN)))
$(eval $(call layout_stage,rob_slice,place,floorplan,$(SLICE_DIR)/floorplan.stamp))
$(eval $(call layout_stage,rob_slice,cts,place,$(SLICE_DIR)/place.stamp))
$(eval $(call layout_stage,rob_slice,route,cts,$(SLICE_DIR)/cts.stamp))
$(eval $(call layout_stage,rob_slice,final,route,$(SLICE_DIR)/route.stamp))

$(eval $(call layout_stage,rob,floorplan,,$(TOP_FLOORPLAN_IN)))
$(eval $(call layout_stage,rob,place,floorplan,$(TOP_DIR)/floorplan.stamp))
$(eval $(call layout_stage,rob,cts,place,$(TOP_DIR)/place.stamp))
$(eval $(call layout_stage,rob,route,cts,$(TOP_DIR)/cts.stamp))
$(eval $(call layout_stage,rob,final,route,$(TOP_DIR)/route.stamp))

# ============================================================================
# Slice hand-off
# ============================================================================

# The register file has no layout in the kit, so its cell keeps the pins
# of its LEF in the GDS.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
CELL_GDS       := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY      := fakeregfile_.*

# level
define stream_gds
	$(KLAYOUT_PYTHON) flow/lib/def_to_gds.py --def $< --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ $(2) > build/$(1)/layout/gds.log 2>&1 || { tail -5 build/$(1)/layout/gds.log; exit 1; }
endef

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/lib/def_to_gds.py
	$(call stream_gds,rob_slice)

$(SLICE_DIR)/chains.txt $(SLICE_DIR)/final.spef $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb
	@test -f $@

# Timing of the routed slice in each mode, at SS and FF.
$(SLICE_DIR)/timing_func.rpt: $(SLICE_DIR)/final.spef flow/rob_slice/timing.tcl
	$(call run_stage,rob_slice,timing,FLOW_MODE=func FLOW_SDC=constraints/rob_slice_func.sdc,_func)

$(SLICE_DIR)/timing_shift.rpt: $(SLICE_DIR)/final.spef flow/rob_slice/timing.tcl
	$(call run_stage,rob_slice,timing,FLOW_MODE=shift FLOW_SDC=constraints/rob_slice_shift.sdc,_shift)

rob_slice-final: $(SLICE_DIR)/final.gds $(SLICE_DIR)/timing_func.rpt $(SLICE_DIR)/timing_shift.rpt

# ============================================================================
# Top hand-off
# ============================================================================

# The slices take their layout from the slice's own GDS.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/lib/def_to_gds.py
	$(call stream_gds,rob,--lef $(SLICE_DIR)/rob_slice.lef --gds $(SLICE_DIR)/final.gds)

$(TOP_DIR)/chains.txt $(TOP_DIR)/final.spef $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -f $@

# Timing of the routed top in each mode, at SS and FF.
$(TOP_DIR)/timing_func.rpt: $(TOP_DIR)/final.spef flow/rob/timing.tcl
	$(call run_stage,rob,timing,FLOW_MODE=func FLOW_SDC=constraints/rob_func.sdc,_func)

$(TOP_DIR)/timing_shift.rpt: $(TOP_DIR)/final.spef flow/rob/timing.tcl
	$(call run_stage,rob,timing,FLOW_MODE=shift FLOW_SDC=constraints/rob_shift.sdc,_shift)

rob-final: $(TOP_DIR)/final.gds $(TOP_DIR)/timing_func.rpt $(TOP_DIR)/timing_shift.rpt

# ============================================================================
# Slice views
# ============================================================================

$(SLICE_DIR)/views.stamp: flow/rob_slice/views.tcl flow/rob_slice/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) \
    $(SLICE_DIR)/$(SLICE_VIEW_STAGE).stamp flow-force
	$(stamp)

$(SLICE_DIR)/rob_slice_ss.lib: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb
	$(call run_stage,rob_slice,views,FLOW_CORNER=ss FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE),_ss)

$(SLICE_DIR)/rob_slice_tt.lib: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb
	$(call run_stage,rob_slice,views,FLOW_CORNER=tt FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE),_tt)

$(SLICE_DIR)/rob_slice_ff.lib: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb
	$(call run_stage,rob_slice,views,FLOW_CORNER=ff FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE),_ff)

$(SLICE_DIR)/rob_slice.lef: $(SLICE_DIR)/rob_slice_ss.lib
	@test -f $@

.PHONY: rob_slice-views
rob_slice-views: $(SLICE_VIEWS)

# ============================================================================
# Groups
# ============================================================================

.PHONY: floorplan place
floorplan: rob_slice-floorplan rob-floorplan
place: rob_slice-place rob-place

# ============================================================================
# Floorplan check
# ============================================================================

FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(SLICE_DIR)/place.def $(TOP_DIR)/place.def
	$(FLOORPLAN_CHECK) --slice $(SLICE_DIR) --top $(TOP_DIR) --flow flow --pending $(CHECK_PENDING)

# The bad case must fail: a check that never fails proves nothing. Its
# second run lists the utilization as a miss, which must then be reported
# as such while every other fault still fails the check.
FLOORPLAN_BAD := --slice tests/cases/floorplan_bad/rob_slice --top tests/cases/floorplan_bad/rob \
                 --flow tests/cases/floorplan_bad/flow

check-floorplan-bad:
	@status=0; $(FLOORPLAN_CHECK) $(FLOORPLAN_BAD) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-floorplan-bad: exit $$status, where the bad case must fail its checks (exit 1)"; exit 1; \
	fi; \
	echo "check-floorplan-bad: the bad case failed, as it must"
	@mkdir -p build; status=0; $(FLOORPLAN_CHECK) $(FLOORPLAN_BAD) --pending tests/cases/floorplan_bad/pending \
	  > build/floorplan_bad_listed.txt || status=$$?; \
	cat build/floorplan_bad_listed.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^MISS  slice: utilization' build/floorplan_bad_listed.txt; then \
	  echo "check-floorplan-bad: exit $$status with the utilization listed, where it must be a listed miss and the rest must fail (exit 1)"; exit 1; \
	fi; \
	echo "check-floorplan-bad: the listed utilization was a miss and the rest failed, as they must"

# ============================================================================
# Early sign-off and continuous integration
# ============================================================================

EARLY_rob_slice := $(SLICE_DIR)/place.def
EARLY_rob       := $(TOP_DIR)/place.def

FLOW_CI_TARGETS := place check-floorplan check-floorplan-bad rob_slice-final rob-final

# ============================================================================
# Pictures
# ============================================================================

# The pictures are generated by scripts/layout_image.tcl from the routed
# DEF of each level and committed under doc/images.
.PHONY: images
images: doc/images/rob.png doc/images/rob_slice.png

doc/images/rob.png: scripts/layout_image.tcl $(TOP_DIR)/final.def $(SLICE_DIR)/rob_slice.lef
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$@ \
	  IMAGE_LEFS=$(SLICE_DIR)/rob_slice.lef $(IMAGE_TOOL) -exit -no_init scripts/layout_image.tcl

doc/images/rob_slice.png: scripts/layout_image.tcl $(SLICE_DIR)/final.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_PNG=$@ \
	  $(IMAGE_TOOL) -exit -no_init scripts/layout_image.tcl
