# ============================================================================
# eqcheck.mk
# Equivalence of a level's netlist against its RTL
# ============================================================================
# $(call equivalence,FOLDER,TOP,RTL,NETLIST,LIBERTY)
#   Reference from the RTL by gatesyn ref, then eqcheck in mode replace with scan_en held at 0.
#   The scan outputs, tied low in the RTL until the layout stitches them, leave both designs.
#   eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
#   folder's real path with its inputs one folder below. Only exit 0 passes.

REF_TOOL    ?= $(SYNTH_TOOL) ref
EQUIV_TOOL  ?= eqcheck
EQUIV_WALL  ?= 1500

# Job file lines
equivalence_job = \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "constants: {scan_en: 0}" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIV_WALL)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" > $(1)/job.yaml

comma := ,

equivalence = \
  rm -rf $(1) && mkdir -p $(1)/in && \
  $(REF_TOOL) --top $(2) $(addprefix --lib ,$(5)) --remove-port scan_out \
    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1 && \
  sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $(4) > $(1)/in/net.v && \
  if grep -qE '^ *output .*scan_out' $(1)/in/net.v; then echo "equivalence: scan_out is still a port of $(4)"; exit 1; fi && \
  $(call equivalence_job,$(1),$(2),$(3),$(4),$(5)) && \
  cd $$(realpath $(1)) && \
  { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } ; \
  grep -h "Verdict" run.log; \
  echo "equivalence: $(2) $(notdir $(4)) against the RTL, eqcheck exit $$status, log $(1)/run.log"; \
  exit $$status
