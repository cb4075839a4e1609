# ----------------------------------------------------------------------------
# checks.mk
# Own checks beside sign-off, and their bad inputs
# ----------------------------------------------------------------------------

include tools/checks.mk

# ============================================================================
# Settings
# ============================================================================

CHECK_DIR   ?= build/checks
CHECK_STAGE ?= synth
CHECK_LABEL ?= $(CHECK_STAGE)

# Limits of the specification
SLVT_LIMIT_PCT        := 28
CLOCK_SKEW_LIMIT      := 120
CLOCK_INSERTION_LIMIT := 640

# Netlist of a level at a stage: synth, a layout stage of the flow
# (floorplan, place, cts, route, final), or eco for the final files of
# the ECO revision.
check_layout  = $(if $(filter eco,$(2)),build/eco/$(1)/final,build/$(1)/layout/$(2))
check_netlist = $(if $(filter synth,$(2)),build/$(1)/synth/$(1).v,$(call check_layout,$(1),$(2)).v)
netlists_rob       = $(call check_netlist,rob,$(1)) $(call check_netlist,rob_slice,$(1))
netlists_rob_slice = $(call check_netlist,rob_slice,$(1))

CELL_DIR    := build/checks/cells
CELL_MODELS := $(CELL_DIR)/cells.f
CHECK_CELLS  = $(CHECK_NETLIST_OPTIONS) -f $(CELL_MODELS) tb/fakeregfile_128x64.sv $(RTL_DIR)/rob_pkg.sv

$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $(ASAP7_DIR)/verilog $(CELL_DIR)

# A failing check whose key (the first word of its name) starts a line of
# CHECK_PENDING is reported as a listed miss and does not stop the build.
# The bad inputs are run without that list, so they must always fail.
CHECK_PENDING ?= signoff/pending

# $(call check_run,NAME,LOG,COMMAND)
define check_run
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@status=0; $(3) || status=$$?; scripts/verdict.sh '$(1)' $(2) $$status || { \
	  key=$$(echo '$(1)' | cut -d' ' -f1); \
	  if [ -f '$(CHECK_PENDING)' ] && grep -q "^$$key " '$(CHECK_PENDING)'; then \
	    echo "LISTED MISS $(1), see $(CHECK_PENDING)"; \
	  else \
	    exit 1; \
	  fi; }
endef

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Runs every target, so that each prints its result, and fails if any did.
# $(call check_all,TARGETS)
define check_all
	@status=0; for target in $(1); do $(CHECK_MAKE) $$target || status=1; done; exit $$status
endef

# Runs a check on a bad input, which must fail with the given message.
# $(call expect_failure,NAME,TARGET AND SETTINGS,MESSAGE)
define expect_failure
	@mkdir -p $(CHECK_DIR)/bad
	@status=0; $(CHECK_MAKE) $(2) CHECK_DIR=$(CHECK_DIR)/bad CHECK_PENDING=/dev/null > $(CHECK_DIR)/bad/$(1).out 2>&1 || status=$$?; \
	sed 's/^/  /' $(CHECK_DIR)/bad/$(1).out; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL $(1)_bad: the bad input passed"; exit 1; \
	elif ! grep -q '$(3)' $(CHECK_DIR)/bad/$(1).out; then \
	  echo "FAIL $(1)_bad: the bad input failed, but without '$(3)'"; exit 1; \
	fi; \
	echo "PASS $(1)_bad: the bad input failed as it must"
endef

.PHONY: checks checks-fail checks-eco

CHECKS := check-clock-gate check-reset check-slvt check-timing-flat check-clock-flat check-scan

checks:
	$(call check_all,$(CHECKS))

# The same checks on the routed ECO revision of both levels, with logs
# under their own folder.
CHECK_ECO_INPUTS := $(foreach level,$(ECO_SLICE) $(ECO_TOP),$(level)/final.v $(level)/final.spef)

checks-eco: $(CELL_MODELS) $(CHECK_ECO_INPUTS)
	@status=0; $(CHECK_MAKE) checks CHECK_STAGE=eco CHECK_DIR=build/checks/eco || status=1; \
	$(CHECK_MAKE) check-eco-budgets check-eco-budgets-bad || status=1; \
	exit $$status

checks-fail:
	$(call check_all,check-clock-gate-bad check-reset-bad check-slvt-bad check-timing-flat-bad check-clock-flat-bad check-scan-bad)

# ============================================================================
# Clock-gate model
# ============================================================================

# The project's simulations take the clock-gate cell from tb/. Its inputs
# change in both clock phases here, and each pulse is compared with the
# enable held before the rising edge.
CLOCK_GATE_MODELS ?= tb
CLOCK_GATE_LABEL  ?= tb

.PHONY: check-clock-gate check-clock-gate-bad

clock_gate_log = $(CHECK_DIR)/clock_gate/$(CLOCK_GATE_LABEL).log
clock_gate_run = $(call check_simulate,clock_gate_tb,$(clock_gate_log),\
  -y $(CLOCK_GATE_MODELS) +libext+.sv scripts/clock_gate_tb.sv +label=$(CLOCK_GATE_LABEL))

check-clock-gate:
	$(call check_run,clock_gate $(CLOCK_GATE_LABEL),$(clock_gate_log),$(clock_gate_run))

# A model that takes the enable only when the clock falls.
CLOCK_GATE_BAD := check-clock-gate CLOCK_GATE_LABEL=stale CLOCK_GATE_MODELS=tests/cases/clock_gate_stale

check-clock-gate-bad:
	$(call expect_failure,clock_gate,$(CLOCK_GATE_BAD),FAIL clock_gate stale)

# ============================================================================
# Four-state reset
# ============================================================================

RESET_BENCH_rob       := scripts/reset_rob_tb.sv
RESET_BENCH_rob_slice := scripts/reset_slice_tb.sv
RESET_NETLISTS_rob       ?= $(call netlists_rob,$(CHECK_STAGE))
RESET_NETLISTS_rob_slice ?= $(call netlists_rob_slice,$(CHECK_STAGE))

reset_top = $(basename $(notdir $(RESET_BENCH_$(1))))

.PHONY: check-reset check-reset-bad
.PHONY: check-reset-rtl-rob check-reset-rtl-rob_slice check-reset-netlist-rob check-reset-netlist-rob_slice

# The RTL and the synthesized netlist are always run, and the netlist of
# CHECK_STAGE beside them.
check-reset:
	@status=0; \
	for level in rob_slice rob; do \
	  $(CHECK_MAKE) check-reset-rtl-$$level || status=1; \
	  for stage in $(sort synth $(CHECK_STAGE)); do \
	    $(CHECK_MAKE) check-reset-netlist-$$level CHECK_STAGE=$$stage || status=1; \
	  done; \
	done; \
	exit $$status

reset_rtl_log     = $(CHECK_DIR)/reset/$(1)_rtl.log
reset_netlist_log = $(CHECK_DIR)/reset/$(1)_$(CHECK_LABEL).log

reset_rtl_run = $(call check_simulate,$(call reset_top,$(1)),$(call reset_rtl_log,$(1)),\
  -y tb +libext+.sv $(SOURCES_$(1)) $(RESET_BENCH_$(1)) +label=$(1)_rtl)
reset_netlist_run = $(call check_simulate,$(call reset_top,$(1)),$(call reset_netlist_log,$(1)),\
  $(CHECK_CELLS) $(RESET_NETLISTS_$(1)) $(RESET_BENCH_$(1)) +label=$(1)_$(CHECK_LABEL))

check-reset-rtl-rob check-reset-rtl-rob_slice: check-reset-rtl-%:
	$(call check_run,reset_x $*_rtl,$(call reset_rtl_log,$*),$(call reset_rtl_run,$*))

check-reset-netlist-rob check-reset-netlist-rob_slice: check-reset-netlist-%: $(CELL_MODELS)
	$(call check_run,reset_x $*_$(CHECK_LABEL),$(call reset_netlist_log,$*),$(call reset_netlist_run,$*))

# A slice whose window summaries come from registers without reset.
RESET_BAD := check-reset-netlist-rob_slice CHECK_LABEL=unreset \
             RESET_NETLISTS_rob_slice=tests/cases/reset_unreset/rob_slice.sv

check-reset-bad:
	$(call expect_failure,reset_x,$(RESET_BAD),unknown after reset: win_valid)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_NETLIST_rob       ?= $(call check_netlist,rob,$(CHECK_STAGE))
SLVT_NETLIST_rob_slice ?= $(call check_netlist,rob_slice,$(CHECK_STAGE))

.PHONY: check-slvt check-slvt-bad

slvt_log = $(CHECK_DIR)/slvt/$(CHECK_LABEL).log
slvt_run = python3 scripts/slvt_share.py --slice $(SLVT_NETLIST_rob_slice) --top $(SLVT_NETLIST_rob) \
  --limit $(SLVT_LIMIT_PCT) --label $(CHECK_LABEL) > $(slvt_log) 2>&1

check-slvt:
	$(call check_run,slvt_share,$(slvt_log),$(slvt_run))

# A slice with three SLVT cells in five.
SLVT_BAD := check-slvt CHECK_LABEL=heavy \
            SLVT_NETLIST_rob=tests/cases/slvt_heavy/rob.v SLVT_NETLIST_rob_slice=tests/cases/slvt_heavy/rob_slice.v

check-slvt-bad:
	$(call expect_failure,slvt_share,$(SLVT_BAD),FAIL slvt_share heavy rob_slice 60.0%)

# ============================================================================
# Flat timing and clocks
# ============================================================================

FLAT_NETLIST_rob       ?= $(call check_netlist,rob,$(CHECK_STAGE))
FLAT_NETLIST_rob_slice ?= $(call check_netlist,rob_slice,$(CHECK_STAGE))
FLAT_SDC_func          ?= constraints/rob_func.sdc $(if $(filter eco,$(CHECK_STAGE)),eco/rob/ports.sdc)
FLAT_SDC_shift         ?= constraints/rob_shift.sdc

# Clocks are propagated once the tree is built. Routed stages are timed
# with the parasitics that the flow extracts at the same stage, which it
# writes for the final one. ASAP7 has one set of extraction rules, so
# both corners read the same files. The ECO revision's functional mode
# reads its port budgets after the base's constraints.
FLAT_TREE      ?= $(if $(filter cts route final eco,$(CHECK_STAGE)),1,0)
FLAT_NEED_SPEF ?= $(if $(filter route final eco,$(CHECK_STAGE)),1,0)
FLAT_SPEF_rob       ?= $(call check_layout,rob,$(CHECK_STAGE)).spef
FLAT_SPEF_rob_slice ?= $(call check_layout,rob_slice,$(CHECK_STAGE)).spef

flat_spef = $(if $(filter 1,$(FLAT_NEED_SPEF)),$(FLAT_SPEF_$(1)))

# $(call flat_run,SCRIPT,MODE,CORNER,LOG)
flat_run = FLOW_HOME=$(FLOW_HOME) FLAT_LABEL=$(CHECK_LABEL) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_SDC='$(strip $(FLAT_SDC_$(2)))' FLAT_TOP_NETLIST=$(FLAT_NETLIST_rob) FLAT_SLICE_NETLIST=$(FLAT_NETLIST_rob_slice) \
  FLAT_TOP_SPEF=$(call flat_spef,rob) FLAT_SLICE_SPEF=$(call flat_spef,rob_slice) \
  FLAT_NEED_SPEF=$(FLAT_NEED_SPEF) FLAT_TREE=$(FLAT_TREE) \
  FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  FLAT_REPORTS=$(CHECK_DIR)/flat/$(CHECK_LABEL)/$(basename $(notdir $(1)))_$(2)_$(3) \
  $(LAYOUT) -exit -threads $(THREADS) $(1) > $(4) 2>&1

flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_timing_log = $(CHECK_DIR)/flat/$(CHECK_LABEL)/timing_$(1).log
flat_clock_log  = $(CHECK_DIR)/flat/$(CHECK_LABEL)/clock_$(1).log

FLAT_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,ss ff,check-timing-flat-$(mode)-$(corner)))
FLAT_CLOCK_RUNS  := check-clock-flat-ss check-clock-flat-ff

.PHONY: check-timing-flat check-clock-flat check-timing-flat-bad check-clock-flat-bad
.PHONY: $(FLAT_TIMING_RUNS) $(FLAT_CLOCK_RUNS)

check-timing-flat:
	$(call check_all,$(FLAT_TIMING_RUNS))

check-clock-flat:
	$(call check_all,$(FLAT_CLOCK_RUNS))

# The stem is MODE-CORNER.
$(FLAT_TIMING_RUNS): check-timing-flat-%:
	$(call check_run,flat_timing $*,$(call flat_timing_log,$*),$(call flat_run,scripts/flat_timing.tcl,$(call flat_mode,$*),$(call flat_corner,$*),$(call flat_timing_log,$*)))

$(FLAT_CLOCK_RUNS): check-clock-flat-%:
	$(call check_run,flat_clock $*,$(call flat_clock_log,$*),$(call flat_run,scripts/flat_clock.tcl,func,$*,$(call flat_clock_log,$*)))

# A top with one slice, whose window register reaches the head through a
# long buffer chain, and whose slice clock runs through a longer one.
FLAT_BAD := FLAT_NETLIST_rob=tests/cases/flat_slow/rob.v FLAT_NETLIST_rob_slice=tests/cases/flat_slow/rob_slice.v \
            FLAT_SDC_func=tests/cases/flat_slow/func.sdc CHECK_LABEL=slow

check-timing-flat-bad:
	$(call expect_failure,flat_timing,check-timing-flat-func-ss $(FLAT_BAD) CHECK_STAGE=place,FAIL flat_loop func ss)

check-clock-flat-bad:
	$(call expect_failure,flat_clock,check-clock-flat-ss $(FLAT_BAD) CHECK_STAGE=cts,FAIL flat_clock_skew core_clk ss)

# ============================================================================
# Scan shift
# ============================================================================

# The chains are stitched in the layout flow, so the synthesized netlist
# has none and the placed one is the first to shift.
SCAN_STAGE ?= $(if $(filter synth floorplan,$(CHECK_STAGE)),place,$(CHECK_STAGE))
SCAN_NETLISTS_rob       ?= $(call netlists_rob,$(SCAN_STAGE))
SCAN_NETLISTS_rob_slice ?= $(call netlists_rob_slice,$(SCAN_STAGE))
SCAN_DEFINES_rob        := +define+SCAN_TOP
SCAN_DEFINES_rob_slice  :=

.PHONY: check-scan check-scan-bad check-scan-rob check-scan-rob_slice

check-scan:
	$(call check_all,check-scan-rob_slice check-scan-rob)

scan_log = $(CHECK_DIR)/scan/$(1)_$(SCAN_STAGE).log
scan_run = registers=$$(python3 scripts/netlist_cells.py --top $(1) --registers $(SCAN_NETLISTS_$(1))) && \
  $(call check_simulate,scan_shift_tb,$(call scan_log,$(1)),$(SCAN_DEFINES_$(1)) $(CHECK_CELLS) \
  $(SCAN_NETLISTS_$(1)) scripts/scan_shift_tb.sv +label=$(1)_$(SCAN_STAGE) +registers=$$registers)

check-scan-rob check-scan-rob_slice: check-scan-%: $(CELL_MODELS)
	$(call check_run,scan_shift $*_$(SCAN_STAGE),$(call scan_log,$*),$(call scan_run,$*))

# A stitched slice in which one register is left off its chain.
SCAN_BAD := check-scan-rob_slice SCAN_STAGE=broken SCAN_NETLISTS_rob_slice=tests/cases/scan_broken/rob_slice.v

check-scan-bad:
	$(call expect_failure,scan_shift,$(SCAN_BAD),chains hold 5 registers)

# ============================================================================
# Floorplan of the ECO revision
# ============================================================================

# The routed ECO top is held to its own pin plan, with the commit bus in
# the north strip's mouth on the west edge. The slice is unchanged by the
# ECO, so only its abstract is read. The base's routed top, whose commit
# pins are on the north edge, is the bad input.
FLOORPLAN_ECO     = $(FLOORPLAN_CHECK) --slice $(ECO_SLICE) --flow flow --top-def final.def --pins eco --top-only
FLOORPLAN_ECO_BAD = FAIL  top: commit_* pins on west_mouth

.PHONY: check-floorplan-eco check-floorplan-eco-bad

check-floorplan-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/rob_slice.lef
	$(FLOORPLAN_ECO) --top $(ECO_TOP)

check-floorplan-eco-bad: $(TOP_DIR)/final.def $(ECO_SLICE)/rob_slice.lef
	@mkdir -p $(CHECK_DIR)/bad
	@status=0; $(FLOORPLAN_ECO) --top $(TOP_DIR) > $(CHECK_DIR)/bad/floorplan_eco.out 2>&1 || status=$$?; \
	sed 's/^/  /' $(CHECK_DIR)/bad/floorplan_eco.out; \
	if [ $$status -ne 1 ]; then \
	  echo "FAIL floorplan_eco_bad: exit $$status, where the base's top must fail its checks (exit 1)"; exit 1; \
	elif ! grep -qF '$(FLOORPLAN_ECO_BAD)' $(CHECK_DIR)/bad/floorplan_eco.out; then \
	  echo "FAIL floorplan_eco_bad: the base's top failed, but without '$(FLOORPLAN_ECO_BAD)'"; exit 1; \
	fi; \
	echo "PASS floorplan_eco_bad: the base's top failed as it must"

# ============================================================================
# Port budgets of the ECO revision
# ============================================================================

# Sign-off binds the locked 40% entries of the completion and commit
# ports ahead of the ECO configuration's 50% ones, so this check holds
# the ECO revision's functional constraints, as written for hand-off, to
# 50% in their place. The base's constraints are its bad input.
ECO_BUDGET_RULES := 'input:cmp_*:0.5' 'output:commit_*:0.5'
ECO_BUDGET_SDC   ?= build/handoff/eco/rob/rob_func.sdc
ECO_BUDGET_PERIOD  = $(call json,design.json,str(round(d["clocks"][0]["period_ns"] * 1000)))
eco_budget_log    = $(CHECK_DIR)/eco_budgets/$(CHECK_LABEL).log

.PHONY: check-eco-budgets check-eco-budgets-bad

check-eco-budgets: $(ECO_BUDGET_SDC)
	$(call check_run,port_budget eco,$(eco_budget_log),\
	  $(PYTHON) scripts/port_budgets.py $(ECO_BUDGET_SDC) $(ECO_BUDGET_PERIOD) $(ECO_BUDGET_RULES) > $(eco_budget_log) 2>&1)

check-eco-budgets-bad: build/handoff/base/rob/rob_func.sdc
	$(call expect_failure,port_budget,check-eco-budgets CHECK_LABEL=base ECO_BUDGET_SDC=$<,FAIL port_budget input cmp_)


# ============================================================================
# Late-change paths by name
# ============================================================================

# A report beside the checks, not a check: the flat timing check judges
# the ECO revision at 50%. It gives the record-gate enables, the worst
# completion input and the worst commit output at 50% by name, on the
# routed base and on the ECO revision.
ECO_TIMING_DIR := build/checks/eco_timing

eco_timing_db_base    := build/rob/layout/final
eco_timing_db_eco     := $(ECO_TOP)/final
eco_timing_slice_base := build/rob_slice/layout
eco_timing_slice_eco  := $(ECO_SLICE)

.PHONY: eco-timing eco-timing-base eco-timing-eco

eco-timing: eco-timing-base eco-timing-eco

eco-timing-base eco-timing-eco: eco-timing-%:
	@mkdir -p $(ECO_TIMING_DIR)
	@status=0; ECO_TIMING_REVISION=$* ECO_TIMING_REPORTS=$(ECO_TIMING_DIR)/$* \
	  ECO_TIMING_DB=$(eco_timing_db_$*).odb ECO_TIMING_SPEF=$(eco_timing_db_$*).spef \
	  ECO_TIMING_SLICE_DIR=$(eco_timing_slice_$*) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT) -exit -threads $(THREADS) scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$*.log 2>&1 || status=$$?; \
	  if grep -q '^Revision' $(ECO_TIMING_DIR)/$*.log; then \
	    grep -E '^(Revision|record|completion|commit|ERROR)' $(ECO_TIMING_DIR)/$*.log || status=1; \
	  else \
	    tail -5 $(ECO_TIMING_DIR)/$*.log; status=1; \
	  fi; \
	  exit $$status
