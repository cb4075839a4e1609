# ----------------------------------------------------------------------------
# tools.mk
# Tool commands, kit views and recipes of the build
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

SYNTHESIS    := gatesyn
LAYOUT       := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck
THREADS      := 4
SYNTH_EFFORT ?= high

# ============================================================================
# ASAP7 views
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

asap7_logic = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib.gz))

# Flops and clock gates are LVT. RVT and SLVT logic may be chosen for timing.
SS_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
           $(call asap7_logic,LVT) \
           $(call asap7_logic,RVT) \
           $(call asap7_logic,SLVT)
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib

# The layout's scan swap and repair may pick flops of any threshold, so
# the proofs of routed netlists read every sequential library.
SEQ_OTHER_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                  $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
        $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
        $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
        $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
        $(ASAP7_LEF)/fakeregfile_128x64.lef

# ============================================================================
# Synthesis
# ============================================================================

# The slice is synthesized with a price on switching power, because at
# 909 ps the plain build spreads the completion cause over 5,900 gate
# inputs (5,200 with the price), and its buffers took the slice to
# 23.0 mW against the goal of 22.8 mW (run 62). The top keeps the plain
# build.
SYNTH_POWER_rob_slice := 1
SYNTH_POWER_rob       := 0

SYNTH_SETTINGS = effort $(SYNTH_EFFORT) power $(SYNTH_POWER_rob_slice) $(SYNTH_POWER_rob)

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES)
define synthesize
	rm -rf $(2)/stages $(2)/$(1).v
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS)' \
	SYNTH_LEFS='$(LEFS)' SYNTH_RC='$(ASAP7_DIR)/setRC.tcl' \
	SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_POWER='$(SYNTH_POWER_$(1))' \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(2)/synth.log
	tools/summary.sh $(2) $(1) | tee $(2)/summary.txt
endef

# ============================================================================
# Equivalence
# ============================================================================

# $(call prove,TOP,SYNTH_DIR,EQUIV_DIR,SOURCES,BLACKBOXES,CLOCKS)
define prove
	SYNTHESIS='$(SYNTHESIS)' EQUIVALENCE='$(EQUIVALENCE)' THREADS='$(THREADS)' \
	SS_LIBS='$(SS_LIBS) $(SEQ_OTHER_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
	tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)'
endef

# ============================================================================
# Simulation
# ============================================================================

# Kit cells that the RTL instantiates are taken from the testbench's own
# models in tb/, where the source list has none.
# $(call simulate,TOP,LOG_DIR,RUN_NAME,SOURCES,PLUSARGS)
define simulate
	mkdir -p $(2)
	status=0; $(SIMULATOR) sim --threads 1 --build-threads $(THREADS) --top $(1) -y tb +libext+.sv $(4) $(5) > $(2)/$(3).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(2)/$(3).log || [ "$$(tail -n 1 $(2)/$(3).log)" != 'BENCH PASS' ]; then \
	  echo 'FAIL $(3) (exit '$$status')'; tail -n 20 $(2)/$(3).log; exit 1; \
	fi
	echo 'PASS $(3)'
endef
