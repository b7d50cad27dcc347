# ============================================================================
# tools.mk : commands of the four flow tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH         = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_FILES   = tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null)

# The RTL reference of the equivalence job, without one output port:
# $(call synth_reference,TOP,LIBERTY,PORT,OUT_DIR,RTL)
synth_reference = gatesyn ref --threads $(THREADS) --top $(1) $(addprefix --lib ,$(2)) \
  --remove-port $(3) --findings $(4)/findings.txt -o $(4)/ref.v $(5)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV         = eqcheck --config
EQUIV_JOB     = tools/eqcheck_job.yaml
EQUIV_NETLIST = tclsh tools/eqcheck_netlist.tcl
EQUIV_FILES   = tools/eqcheck_job.yaml tools/eqcheck_netlist.tcl
EQUIV_SUMMARY = grep -h "Verdict"
EQUIV_VERSION = $(shell eqcheck --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages add their own session options. The router draws no
# picture, so pictures come from OpenROAD.
PNR            = laypnr
VIEWER         = openroad
POWER_ANALYSIS = openroad
LAYOUT_VERSION = $(shell laypnr -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIMULATE         = poppy sim
SIMULATE_VERSION = $(shell poppy --version 2>/dev/null)

# The project's own benches: $(call simulate_rtl,TOPS,FILE_LIST), and the
# same for netlists with the kit's cell models, whose specify blocks stay off
SIMULATE_THREADS ?= 3
simulate_rtl      = $(SIMULATE) --threads $(SIMULATE_THREADS) $(addprefix --top ,$(1)) -f $(2)
simulate_gates    = $(SIMULATE) --threads $(SIMULATE_THREADS) -nospecify $(addprefix --top ,$(1)) -f $(2)

# A placed netlist with the kit's cell models, paths and timing checks off:
# $(call simulate_netlist,TOP,DEFINES,FILES)
simulate_netlist = $(SIMULATE) -nospecify --threads $(THREADS) --top $(1) $(addprefix -D,$(2)) $(3)

# Hooks that hold the router's own commands
LAYOUT_HOOKS = tools/hooks

# The GDS merge runs in KLayout's Python module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
