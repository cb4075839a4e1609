# ----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the reorder buffer
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include flow/handoff.mk

# ============================================================================
# Sources
# ============================================================================

# File lists come from the design descriptions. RTL_DIR points them at a
# copy of rtl/ for trial sizes (GROUPS) without touching the package.
RTL_DIR ?= rtl

json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = $(2); print(v if isinstance(v, str) else " ".join(map(str, v)))' $(1))
json_files = $(patsubst rtl/%,$(RTL_DIR)/%,$(call json,$(1),$(2)))

SOURCES_rob       := $(call json_files,design.json,d["files"])
SOURCES_rob_slice := $(call json_files,designs/rob_slice.json,d["files"])

BENCH_TOP     := $(call json,design.json,d["bench"]["top"])
BENCH_SOURCES := $(SOURCES_rob) $(call json,design.json,d["bench"]["files"])
BENCH_RUNS    := $(addprefix bench-,$(call json,design.json,range(len(d["bench"]["plusargs"]))))
BENCH_PERIOD  := $(call json,design.json,str(d["clocks"][0]["period_ns"]))

SDC_rob       := constraints/rob_func.sdc
SDC_rob_slice := constraints/rob_slice_func.sdc
CONSTRAINTS_rob_slice := $(wildcard constraints/rob_slice_*.sdc) /opt/signoff/sdc.tcl
CONSTRAINTS_rob       := $(filter-out $(CONSTRAINTS_rob_slice),$(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

BLACKBOXES_rob       := rob_slice
BLACKBOXES_rob_slice :=

CLOCKS_rob       := clk reg_clk
CLOCKS_rob_slice := clk

SYNTH_DIR_rob       ?= build/rob/synth
SYNTH_DIR_rob_slice ?= build/rob_slice/synth
EQUIV_DIR_rob       ?= build/rob/equiv
EQUIV_DIR_rob_slice ?= build/rob_slice/equiv

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sha256 sums of a stage's inputs and its settings, and
# is rewritten only when they change, so a stage is redone for new content
# and never for a new date alone.
define write_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo 'settings: $(3)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth synth-rob_slice synth-rob

synth: synth-rob_slice synth-rob

synth-rob_slice: $(SYNTH_DIR_rob_slice)/rob_slice.v
synth-rob: $(SYNTH_DIR_rob)/rob.v

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk tools/summary.sh

$(SYNTH_DIR_rob_slice)/inputs.stamp: FORCE
	$(call write_stamp,$@,$(SOURCES_rob_slice) $(CONSTRAINTS_rob_slice) $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR_rob)/inputs.stamp: FORCE
	$(call write_stamp,$@,$(SOURCES_rob) $(CONSTRAINTS_rob) $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR_rob_slice)/rob_slice.v: $(SYNTH_DIR_rob_slice)/inputs.stamp
	$(call synthesize,rob_slice,$(SYNTH_DIR_rob_slice),$(SDC_rob_slice),$(SOURCES_rob_slice),$(BLACKBOXES_rob_slice))

$(SYNTH_DIR_rob)/rob.v: $(SYNTH_DIR_rob)/inputs.stamp
	$(call synthesize,rob,$(SYNTH_DIR_rob),$(SDC_rob),$(SOURCES_rob),$(BLACKBOXES_rob))

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equiv equiv-rob_slice equiv-rob

equiv: equiv-rob_slice equiv-rob

equiv-rob_slice: $(EQUIV_DIR_rob_slice)/proved.stamp
equiv-rob: $(EQUIV_DIR_rob)/proved.stamp

EQUIV_INPUTS := tools/equiv.sh tools/tools.mk

$(EQUIV_DIR_rob_slice).stamp: $(SYNTH_DIR_rob_slice)/rob_slice.v FORCE
	$(call write_stamp,$@,$< $(SOURCES_rob_slice) $(EQUIV_INPUTS))

$(EQUIV_DIR_rob).stamp: $(SYNTH_DIR_rob)/rob.v FORCE
	$(call write_stamp,$@,$< $(SOURCES_rob) $(EQUIV_INPUTS))

$(EQUIV_DIR_rob_slice)/proved.stamp: $(EQUIV_DIR_rob_slice).stamp
	$(call prove,rob_slice,$(SYNTH_DIR_rob_slice),$(EQUIV_DIR_rob_slice),$(SOURCES_rob_slice),$(BLACKBOXES_rob_slice),$(CLOCKS_rob_slice))
	cp $< $@

$(EQUIV_DIR_rob)/proved.stamp: $(EQUIV_DIR_rob).stamp
	$(call prove,rob,$(SYNTH_DIR_rob),$(EQUIV_DIR_rob),$(SOURCES_rob),$(BLACKBOXES_rob),$(CLOCKS_rob))
	cp $< $@

# The routed netlist of each level is proved against the RTL too, with
# scan_en held at 0 and the scan outputs left out of the comparison.
.PHONY: equiv-final equiv-final-rob_slice equiv-final-rob

equiv-final: equiv-final-rob_slice equiv-final-rob

equiv-final-rob_slice: build/rob_slice/layout/final.v
	$(call prove,rob_slice,$(SYNTH_DIR_rob_slice),build/rob_slice/equiv_final,$(SOURCES_rob_slice),$(BLACKBOXES_rob_slice),$(CLOCKS_rob_slice),$<,scan_out)

equiv-final-rob: build/rob/layout/final.v
	$(call prove,rob,$(SYNTH_DIR_rob),build/rob/equiv_final,$(SOURCES_rob),$(BLACKBOXES_rob),$(CLOCKS_rob),$<,scan_out)

# The ECO revision's routed netlists are proved against the RTL in the
# same way. The proof's folder stands beside the base's synthesis folder,
# because the proof runs in their common parent.
.PHONY: equiv-eco equiv-eco-rob_slice equiv-eco-rob

equiv-eco: equiv-eco-rob_slice equiv-eco-rob

equiv-eco-rob_slice: $(ECO_SLICE)/final.v
	$(call prove,rob_slice,$(SYNTH_DIR_rob_slice),build/rob_slice/equiv_eco,$(SOURCES_rob_slice),$(BLACKBOXES_rob_slice),$(CLOCKS_rob_slice),$<,scan_out)

equiv-eco-rob: $(ECO_TOP)/final.v
	$(call prove,rob,$(SYNTH_DIR_rob),build/rob/equiv_eco,$(SOURCES_rob),$(BLACKBOXES_rob),$(CLOCKS_rob),$<,scan_out)

# ============================================================================
# Testbench
# ============================================================================

.PHONY: bench $(BENCH_RUNS)

bench: $(BENCH_RUNS)

# Run N takes the Nth plusargs entry of design.json, and its log is named
# after those plusargs.
# Runs that fail in this simulator and are listed in signoff/pending are
# still run and reported, as listed misses, so that CI goes on.
BENCH_MISSES :=
BENCH_DIR    ?= build/bench

$(BENCH_RUNS): bench-%:
	@if echo ' $(BENCH_MISSES) ' | grep -q ' $(call bench_name,$*) '; then \
	  $(MAKE) --no-print-directory bench-run-$* || echo 'LISTED MISS $(call bench_name,$*), see signoff/pending'; \
	else \
	  $(MAKE) --no-print-directory bench-run-$*; \
	fi

bench-run-%:
	$(call simulate,$(BENCH_TOP),$(BENCH_DIR),$(call bench_name,$*),$(BENCH_SOURCES),$(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD))

bench_plusargs = $(call json,design.json,d["bench"]["plusargs"][$(1)])
bench_name = $(subst =,_,$(subst +,,$(subst $(space),_,$(call bench_plusargs,$(1)))))

space := $(subst ,, )

# Every run again at the other accepted group counts. Each count gets a
# copy of rtl/ whose package sets GROUPS, and the model and the testbench
# take the count from that package.
BENCH_GROUPS := 48 96

.PHONY: bench-groups $(addprefix bench-groups-,$(BENCH_GROUPS))

bench-groups: $(addprefix bench-groups-,$(BENCH_GROUPS))

$(addprefix bench-groups-,$(BENCH_GROUPS)): bench-groups-%:
	rm -rf build/rtl_groups_$*
	mkdir -p build/rtl_groups_$*
	cp rtl/*.sv build/rtl_groups_$*/
	sed -i 's/^\( *localparam int GROUPS *= *\)[0-9]*;/\1$*;/' build/rtl_groups_$*/rob_pkg.sv
	grep -q '^ *localparam int GROUPS *= *$*;' build/rtl_groups_$*/rob_pkg.sv
	$(MAKE) --no-print-directory bench RTL_DIR=build/rtl_groups_$* BENCH_DIR=build/bench_groups_$*

# ============================================================================
# Comparison with an earlier release
# ============================================================================

# The current top and a top built from the RTL of COMPARE_REF take the
# same random stimulus, and every output and fault register is compared
# in every cycle. The reference RTL is taken from git, and its modules and
# package get the suffix _ref, so that both tops elaborate together. Each
# group count gets its own copies of both, with GROUPS set as for
# bench-groups. COMPARE_LIST gives each run's name, group count and
# settings. Each run keeps two threads busy in the simulator, so two runs
# at a time stay within THREADS.
COMPARE_REF    ?= 240d4d2
COMPARE_LIST   ?= tests/compare/runs.txt
COMPARE_JOBS   ?= 2
COMPARE_DIR    := build/compare
COMPARE_LOGS   := $(COMPARE_DIR)/$(COMPARE_REF)
COMPARE_GROUPS := 48 96 120

compare_names  = $(shell awk '!/^ *(\#|$$)/ {print $$1}' $(COMPARE_LIST))
compare_groups = $(shell awk '$$1 == "$(1)" {print $$2}' $(COMPARE_LIST))
compare_args   = $(shell awk '$$1 == "$(1)" {$$1 = $$2 = ""; print}' $(COMPARE_LIST))

.PHONY: compare compare-sources

compare:
	rm -rf $(COMPARE_LOGS)
	mkdir -p $(COMPARE_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(COMPARE_JOBS) $(addprefix compare-run-,$(compare_names)) || status=1; \
	python3 tests/compare/summary.py $(foreach name,$(compare_names),$(COMPARE_LOGS)/$(name).log) \
	  > $(COMPARE_LOGS)/summary.txt || status=1; \
	cat $(COMPARE_LOGS)/summary.txt; \
	exit $$status

compare-sources: $(foreach groups,$(COMPARE_GROUPS),$(COMPARE_DIR)/rtl_$(groups)/files.f $(COMPARE_DIR)/ref_$(COMPARE_REF)_$(groups)/files.f)

$(COMPARE_DIR)/rtl_%/files.f: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SOURCES_rob) $(@D)/
	sed -i 's/^\( *localparam int GROUPS *= *\)[0-9]*;/\1$*;/' $(@D)/rob_pkg.sv
	grep -q '^ *localparam int GROUPS *= *$*;' $(@D)/rob_pkg.sv
	printf '%s\n' $(addprefix $(@D)/,$(notdir $(SOURCES_rob))) > $@

# Every module and package that the reference defines is renamed where it
# is defined, instantiated or imported, and no module may be left
# without the suffix.
$(COMPARE_DIR)/ref_$(COMPARE_REF)_%/files.f: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git show '$(COMPARE_REF):design.json' | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(@D)/sources.txt
	while read -r file; do git show "$(COMPARE_REF):$$file" > $(@D)/$$(basename $$file); done < $(@D)/sources.txt
	names=$$(sed -n 's/^ *\(module\|package\) *\([A-Za-z0-9_]*\).*/\2/p' $(@D)/*.sv | paste -sd '|'); \
	sed -i -E "s/\b($$names)\b/\1_ref/g" $(@D)/*.sv
	! grep -h '^ *\(module\|package\) ' $(@D)/*.sv | grep -v '_ref\b'
	sed -i 's/^\( *localparam int GROUPS *= *\)[0-9]*;/\1$*;/' $(@D)/rob_pkg.sv
	grep -q '^ *localparam int GROUPS *= *$*;' $(@D)/rob_pkg.sv
	sed 's|^.*/|$(@D)/|' $(@D)/sources.txt > $@

# Runs go side by side, so each builds with one thread. COMPARE_CURRENT
# replaces the copy of the current RTL.
compare-run-%: THREADS := 1
compare-run-%: compare-sources
	@test -n '$(call compare_groups,$*)' || { echo 'FAIL $*: not in $(COMPARE_LIST)'; exit 1; }
	$(call simulate,compare_tb,$(COMPARE_LOGS),$*,-f $(or $(COMPARE_CURRENT),$(COMPARE_DIR)/rtl_$(call compare_groups,$*))/files.f \
	  -f $(COMPARE_DIR)/ref_$(COMPARE_REF)_$(call compare_groups,$*)/files.f +incdir+tests/compare tests/compare/compare_tb.sv,\
	  $(call compare_args,$*) +reference=$(COMPARE_REF) +period_ns=$(BENCH_PERIOD))

# The comparison must fail on a copy of the current RTL whose fault macro
# is never read for a group of kind 10, a fault that the testbench of
# release 1.1 does not find.
COMPARE_BAD_RUN := lsu_only_120

.PHONY: compare-fail

compare-fail: compare-sources
	rm -rf $(COMPARE_DIR)/rtl_unread
	cp -r $(COMPARE_DIR)/rtl_120 $(COMPARE_DIR)/rtl_unread
	sed -i 's/head_step & ((head != h_next) | ahead_record)/head_step \& (head != h_next)/' $(COMPARE_DIR)/rtl_unread/rob_slice.sv
	! cmp -s $(COMPARE_DIR)/rtl_120/rob_slice.sv $(COMPARE_DIR)/rtl_unread/rob_slice.sv
	sed -i 's|/rtl_120/|/rtl_unread/|' $(COMPARE_DIR)/rtl_unread/files.f
	if $(MAKE) --no-print-directory compare-run-$(COMPARE_BAD_RUN) COMPARE_CURRENT=$(COMPARE_DIR)/rtl_unread \
	    COMPARE_LOGS=$(COMPARE_DIR)/unread_$(COMPARE_REF) > /dev/null; then \
	  echo 'FAIL compare-fail: no difference found with the fault'; exit 1; \
	fi
	grep -m 1 '^MISMATCH' $(COMPARE_DIR)/unread_$(COMPARE_REF)/$(COMPARE_BAD_RUN).log
	echo 'PASS compare-fail'

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff-design signoff-design-slice signoff-design-top
.PHONY: signoff-early signoff-early-rob_slice signoff-early-rob

# The early checks read the placed DEF once the layout writes one, and the
# synthesized netlist before that.
EARLY_rob_slice ?= $(SYNTH_DIR_rob_slice)/rob_slice.v
EARLY_rob       ?= $(SYNTH_DIR_rob)/rob.v

# Mutants are drawn at the top, whose draw covers every module; the
# slice's own draw runs in its whole sign-off run. Coverage runs from
# RTL freeze on. The top's run holds the mutants, the longest check of
# CI, so it takes MUTANT_JOBS jobs of its own.
SIGNOFF_JOBS ?= 4
MUTANT_JOBS  ?= $(SIGNOFF_JOBS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)

signoff-design: signoff-design-slice signoff-design-top

signoff-design-slice:
	$(SIGNOFF) signoff/rob_slice.toml --only lock,design,bench,coverage --out build/signoff/design_slice

signoff-design-top:
	signoff run -j $(MUTANT_JOBS) signoff/rob.toml --only lock,design,bench,coverage,mutants --out build/signoff/design_top

signoff-early: signoff-early-rob_slice signoff-early-rob

signoff-early-rob_slice: $(EARLY_rob_slice)
	$(SIGNOFF) signoff/rob_slice.toml --early $< --out build/signoff/early_slice

signoff-early-rob: $(EARLY_rob)
	$(SIGNOFF) signoff/rob.toml --early $< --out build/signoff/early_top

# ============================================================================
# Routed sign-off groups
# ============================================================================

# Each routed level is held to the sign-off command's own layout and
# timing groups, which fail on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an
# unrouted net, a router violation or negative slack that signoff/pending
# does not list. The groups stay in one run, because the constraint
# groups time every mode and corner again before their audit when they
# run alone.
ROUTED_GROUPS := placement,macros,grid,routing,constrained,exceptions,sdc,slack,electrical

.PHONY: signoff-routed signoff-routed-rob_slice signoff-routed-rob

signoff-routed: signoff-routed-rob_slice signoff-routed-rob

signoff-routed-rob_slice: build/rob_slice/layout/final.gds
	$(SIGNOFF) signoff/rob_slice.toml --only $(ROUTED_GROUPS) --out build/signoff/routed_slice

signoff-routed-rob: build/rob/layout/final.gds
	$(SIGNOFF) signoff/rob.toml --only $(ROUTED_GROUPS) --out build/signoff/routed_top

# ============================================================================
# Own checks on the routed netlists
# ============================================================================

.PHONY: checks-final

FINAL_CHECK_INPUTS := $(CELL_MODELS) $(foreach level,$(SLICE_DIR) $(TOP_DIR),$(addprefix $(level)/,final.v final.spef chains.txt))

checks-final: $(FINAL_CHECK_INPUTS)
	$(MAKE) --no-print-directory checks CHECK_STAGE=final

checks-fail: $(CELL_MODELS)

# The same checks one target each, so that CI can run them side by side.
FINAL_CHECKS := $(CHECKS)

.PHONY: $(addprefix final-,$(FINAL_CHECKS))

$(addprefix final-,$(FINAL_CHECKS)): final-%: $(FINAL_CHECK_INPUTS)
	$(CHECK_MAKE) $* CHECK_STAGE=final

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci ci-targets

# The targets run CI_JOBS at a time. Each layout stage takes THREADS
# threads, the top's design run MUTANT_JOBS jobs and every other sign-off
# run SIGNOFF_JOBS.
CI_JOBS ?= 3

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-targets

# Make starts the targets in this order as slots free. The top's design
# run, with the mutants, is the longest job and starts first. The layout
# chain from synthesis to the routed top comes next, then the top's
# routed run and proof at the end of that chain, and the rest after them.
CI_LAYOUT := synth-rob_slice rob_slice-views synth-rob rob-final rob_slice-final
CI_ROUTED := signoff-routed-rob equiv-final-rob signoff-routed-rob_slice
CI_CHECKS := signoff-design-slice equiv equiv-final-rob_slice check-floorplan \
             signoff-early-rob_slice signoff-early-rob $(addprefix final-,$(FINAL_CHECKS)) \
             $(BENCH_RUNS) bench-groups checks-fail check-floorplan-bad

ci-targets: signoff-design-top $(CI_LAYOUT) $(CI_ROUTED) $(CI_CHECKS) $(FLOW_CI_TARGETS)

# Make gives a free slot to the first ready target that it meets on its
# way through this list, and a layout stage becomes ready only when the
# stage before it ends, by which time jobs that were ready earlier may
# hold every slot. Under CI the short checks therefore wait for the top's
# GDS, which is when the top's routed run becomes ready ahead of them, and
# the slice's routed run waits for its design run, so that no more jobs
# wait for a slot than can take one beside the layout.
ifeq ($(MAKECMDGOALS),ci-targets)
equiv-final-rob_slice equiv-final-rob check-floorplan signoff-early-rob_slice signoff-early-rob \
$(addprefix final-,$(FINAL_CHECKS)) $(BENCH_RUNS) $(addprefix bench-groups-,$(BENCH_GROUPS)) \
checks-fail check-floorplan-bad: | $(TOP_DIR)/final.gds

signoff-routed-rob_slice: | signoff-design-slice
endif

# ============================================================================
# Whole sign-off
# ============================================================================

# Both levels of both revisions are rebuilt to GDS, each slice is judged
# before its top, whose levels check reads the slice's report, and the
# project's own checks run on the routed netlists. Two sign-off runs go
# side by side with the proofs and own checks, staggered so that no two
# runs end together, since each one with SIGNOFF_RECORD=--record renews
# its rows of runs/signoff.csv.
# Every step runs even after a failure, so that one pass reports them
# all.
SIGNOFF_RECORD ?=

WHOLE_RUNS := rob_slice rob rob_slice_eco rob_eco

.PHONY: signoff $(addprefix signoff-whole-,$(WHOLE_RUNS))

signoff:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory rob_slice-final rob-final || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-whole-rob signoff-whole-rob_eco signoff-proofs-checks || status=1; \
	$(MAKE) --no-print-directory images excerpts || status=1; \
	exit $$status

# The proofs of the routed netlists and the own checks go beside the whole
# runs, which leave cores free while the slices are judged.
.PHONY: signoff-proofs-checks
signoff-proofs-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 equiv-final equiv-eco || status=1; \
	$(MAKE) --no-print-directory -k checks-final checks-eco checks-fail || status=1; \
	exit $$status

$(addprefix signoff-whole-,$(WHOLE_RUNS)): signoff-whole-%:
	@mkdir -p build/signoff
	$(SIGNOFF) signoff/$*.toml $(SIGNOFF_RECORD) --out build/signoff/$* | tee build/signoff/$*.log

signoff-whole-rob: signoff-whole-rob_slice
signoff-whole-rob_slice_eco: | signoff-whole-rob_slice
signoff-whole-rob_eco: signoff-whole-rob_slice_eco

# ============================================================================
# Release runs
# ============================================================================

# Each configuration once more under the release bars, on the build of a
# whole make signoff, whose records they compare with runs/signoff.csv.
# The slices go first, so that each top finds its slice's runs complete.
RELEASE_DIR ?= build/signoff/release

.PHONY: release $(addprefix release-,$(WHOLE_RUNS))

release:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 release-rob_slice release-rob_slice_eco || status=1; \
	$(MAKE) --no-print-directory -k -j 2 release-rob release-rob_eco || status=1; \
	$(MAKE) --no-print-directory release-excerpts || status=1; \
	exit $$status

$(addprefix release-,$(WHOLE_RUNS)): release-%:
	@mkdir -p $(RELEASE_DIR)
	$(SIGNOFF) signoff/$*.toml --release --out $(RELEASE_DIR)/$* | tee $(RELEASE_DIR)/$*.log

# ============================================================================
# Report excerpts
# ============================================================================

# The verdict lines of each level's whole run are kept in runs/signoff,
# since the reports themselves are not committed. Paths are written from
# the project's root, whatever folder build/ points to.
.PHONY: excerpts release-excerpts

relative_paths = sed -e 's|$(realpath build)/|build/|g' -e 's|$(CURDIR)/||g'

excerpts: $(addprefix runs/signoff/,$(addsuffix .txt,$(WHOLE_RUNS))) runs/eco/rob_slice.txt runs/eco/rob.txt \
    runs/power/rob_slice.txt runs/power/rob.txt

runs/signoff/%.txt: build/signoff/%.log
	@mkdir -p $(@D)
	@{ echo "# Check lines of the whole sign-off run of $*, copied by make excerpts"; \
	   echo "# from the run's log build/signoff/$*.log on commit $$(git rev-parse --short HEAD)."; \
	   grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)|^        fail' build/signoff/$*.log | $(relative_paths); } > $@

release-excerpts: $(foreach run,$(WHOLE_RUNS),$(RELEASE_DIR)/$(run).log)
	@mkdir -p runs/release
	@for run in $(WHOLE_RUNS); do \
	  { echo "# Check lines of the release run of $$run, copied by make release-excerpts"; \
	    echo "# from the run's log $(RELEASE_DIR)/$$run.log on commit $$(git rev-parse --short HEAD)."; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF|figures)|^        (fail|error)' $(RELEASE_DIR)/$$run.log | $(relative_paths); } > runs/release/$$run.txt; \
	done

# Power of each base level by kind and by unit, from its whole run. The
# slice counts 6 mW for each register file, as the specification does.
runs/power/rob_slice.txt: build/signoff/rob_slice/report.json scripts/power_profile.py
	@mkdir -p $(@D)
	python3 scripts/power_profile.py build/signoff/rob_slice build/signoff/rob_slice/layout/final.v \
	  --macro-mw fakeregfile_128x64=6.0 -o $@

runs/power/rob.txt: build/signoff/rob/report.json build/signoff/rob_slice/report.json scripts/power_profile.py
	@mkdir -p $(@D)
	python3 scripts/power_profile.py build/signoff/rob build/signoff/rob/layout/final.v \
	  --block-run rob_slice=build/signoff/rob_slice -o $@

# The changed-instance report of each level's ECO, without the long
# lists of fill cells and of moved ports beyond the first ten.
runs/eco/%.txt: build/eco/%/changes.rpt
	@mkdir -p $(@D)
	@{ echo "# Excerpt of the changed-instance report of the ECO of $*, copied by make excerpts"; \
	   echo "# from build/eco/$*/changes.rpt on commit $$(git rev-parse --short HEAD)."; \
	   sed -n '1,/^Ports/p' $<; \
	   sed -n '/^Ports/,/^Clock tree/p' $< | sed -n '2,12p'; \
	   sed -n '/^Clock tree/,/^Fill and decap/p' $< | grep -v '^Fill and decap'; } > $@


# ============================================================================
# Formal checks of surviving mutants
# ============================================================================

# Each job compares the slice with one mutant of tests/cases/mutants on the
# same inputs from a common reset, under the input rules of
# tests/formal/rob_slice_env.sv, one solver step a clock cycle. The group
# count is reduced to FORMAL_GROUPS, and the mutants that need a reset in
# mid-traffic get one. The unmutated job compares the slice with itself.
# The top's jobs compare rob with its mutant under tests/formal/rob_env.sv.
.PHONY: formal

FORMAL_DIR           ?= build/formal
FORMAL_GROUPS        ?= 8
FORMAL_COVER_SECONDS ?= 300
FORMAL_PDR_SECONDS   ?= 600
FORMAL_BMC_SECONDS   ?= 600
FORMAL_TOP_SECONDS   ?= 1500

FORMAL_RESET_JOBS := window_out_live_reset window_output_gate_one
FORMAL_JOBS := unmutated caught_window_flush_term \
  drain_kill_mask_one drain_kill_mask_zero drain_kill_match_zero drain_kill_match_one \
  drain_kill_or_inverted drain_land_or_inverted drain_kill_and_inverted drain_land_constant \
  drain_land_retire_one window_flush_or_inverted \
  status_drop_match_one status_drop_match_inverted status_drop_and_zero status_drop_or_zero \
  status_valid_one status_ahead_one slice_read_enable_inverted $(FORMAL_RESET_JOBS)

FORMAL_TOP_JOBS := pointers_last_group

formal: $(addprefix formal-,$(FORMAL_JOBS) $(FORMAL_TOP_JOBS))
	@for job in $(FORMAL_JOBS) $(FORMAL_TOP_JOBS); do printf '%-28s %s\n' $$job "$$(tr '\n' ' ' < $(FORMAL_DIR)/$$job/result.txt)"; done | tee $(FORMAL_DIR)/summary.txt

FORMAL_SCRIPTS := tests/formal/copy_rtl.sh tests/formal/netlist.sh tests/formal/rtlil_edit.py \
  tests/formal/fakeregfile_128x64.sv

$(FORMAL_DIR)/copies/gold/rob_slice_gold.il: $(SOURCES_rob_slice) $(FORMAL_SCRIPTS)
	tests/formal/copy_rtl.sh $(FORMAL_DIR)/copies/gold $(FORMAL_GROUPS)
	tests/formal/netlist.sh $(FORMAL_DIR)/copies/gold rob_slice rob_slice_gold $@

$(addprefix formal-,$(FORMAL_JOBS)): formal-%: $(FORMAL_DIR)/copies/gold/rob_slice_gold.il
	mkdir -p $(FORMAL_DIR)/$*
	if [ $* = unmutated ]; then \
	  tests/formal/netlist.sh $(FORMAL_DIR)/copies/gold rob_slice rob_slice_gate $(FORMAL_DIR)/$*/gate.il; \
	else \
	  tests/formal/copy_rtl.sh $(FORMAL_DIR)/copies/$* $(FORMAL_GROUPS) tests/cases/mutants/$*.sed && \
	  tests/formal/netlist.sh $(FORMAL_DIR)/copies/$* rob_slice rob_slice_gate $(FORMAL_DIR)/$*/gate.il; \
	fi
	cp $< $(FORMAL_DIR)/$*/gold.il
	tests/formal/check.sh $(FORMAL_DIR)/$* rob_slice $(FORMAL_GROUPS) \
	  $(if $(filter $*,$(FORMAL_RESET_JOBS)),1,0) $(FORMAL_COVER_SECONDS) $(FORMAL_PDR_SECONDS) $(FORMAL_BMC_SECONDS)

$(FORMAL_DIR)/copies/gold_top/rob_gold.il: $(SOURCES_rob) $(FORMAL_SCRIPTS)
	tests/formal/copy_rtl.sh $(FORMAL_DIR)/copies/gold_top $(FORMAL_GROUPS)
	tests/formal/netlist.sh $(FORMAL_DIR)/copies/gold_top rob rob_gold $@

$(addprefix formal-,$(FORMAL_TOP_JOBS)): formal-%: $(FORMAL_DIR)/copies/gold_top/rob_gold.il
	mkdir -p $(FORMAL_DIR)/$*
	tests/formal/copy_rtl.sh $(FORMAL_DIR)/copies/$* $(FORMAL_GROUPS) tests/cases/mutants/$*.sed
	tests/formal/netlist.sh $(FORMAL_DIR)/copies/$* rob rob_gate $(FORMAL_DIR)/$*/gate.il
	cp $< $(FORMAL_DIR)/$*/gold.il
	tests/formal/check.sh $(FORMAL_DIR)/$* rob $(FORMAL_GROUPS) 0 \
	  $(FORMAL_COVER_SECONDS) $(FORMAL_PDR_SECONDS) $(FORMAL_TOP_SECONDS)
