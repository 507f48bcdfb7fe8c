# ============================================================================
# tools.mk
# Tool names, command lines and thread count
# ============================================================================

# Threads for every tool run
THREADS ?= 4

# Programs
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
DRAW_TOOL   ?= openroad
PYTHON      ?= python3

# Synthesis of one level: tools/synth.tcl takes its options behind this
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl -threads $(THREADS)

# One layout stage script, run to its end
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Pictures: the layout tool draws none, so the open tool reads the DEF
DRAW = env QT_QPA_PLATFORM=offscreen $(DRAW_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Versions, hashed into every stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)
