# ----------------------------------------------------------------------------
# checks.mk
# Simulator command line of the project's own checks
# ----------------------------------------------------------------------------

# A netlist runs from all X with the cells' specify blocks off, so that
# the check sees zero-delay logic and no timing-check notifiers.
CHECK_NETLIST_OPTIONS := -nospecify

# $(call check_simulate,TOP,LOG,FILES AND OPTIONS)
define check_simulate
$(SIMULATOR) sim --threads 1 --build-threads $(THREADS) --top $(1) $(3) > $(2) 2>&1
endef
