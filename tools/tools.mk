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

# Four-state netlist simulation, without the cells' timing: {files} is the file list, {top} the
# bench's module, {seed} the draw of the random start. --repeat, since runs without it stalled at a random cycle with memory growing to
# about 10 GB (power-off run, three times)
SIMULATE_NETLIST ?= poppy sim -nospecify --repeat --threads $(THREADS) --build-threads $(THREADS) -f {files} --top {top} --seed {seed}

# Pictures: the layout tool draws none, so the open tool reads the DEF
DRAW = env QT_QPA_PLATFORM=offscreen $(DRAW_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Versions, hashed into every stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)
