# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr

# The run record makes the exit code fail on an SDC line that could not be read.
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl
PNR_RUN       = $(PNR_TOOL) -threads $(THREADS) -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version && $(PNR_TOOL) -version

# The SDC files source sign-off's helper for port budgets.
SDC_HELPER_DIR := /opt/signoff

export SDC_HELPER_DIR
