# ============================================================================
# eqcheck_disp.mk
# Equivalence of the top netlist, tile as black box
# ============================================================================
# $(call equivalence_top,FOLDER,TOP,BOX,RTL,NETLIST,LIBERTY)
#   Reference from the RTL by gatesyn ref with BOX (the hardened tile) as a black box, so both
#   designs meet it at its pins; then eqcheck in mode replace with scan_en held at 0.
#   Two clocks (clk, rp_clk): control_rule off, so glitches and the crossings between them are not
#   judged here; the crossings are sign-off's.
#   The top's scan outputs, tied low in the RTL until the layout stitches them, leave both designs;
#   in the netlist's header they may stand anywhere, the last place too.
#   eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
#   folder's real path with its inputs one folder below. Only exit 0 passes.

REF_TOOL    ?= $(SYNTH_TOOL) ref
EQUIV_TOOL  ?= eqcheck
EQUIV_WALL_TOP ?= 3000

comma := ,

# Job file lines
equivalence_top_job = \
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
    "clock: ['clk', 'rp_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_TOP)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" > $(1)/job.yaml

equivalence_top = \
  rm -rf $(1) && mkdir -p $(1)/in && \
  $(REF_TOOL) --top $(2) --blackbox $(3) $(addprefix --lib ,$(6)) --remove-port scan_out \
    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(4) > $(1)/ref.log 2>&1 && \
  perl -0pe 's/\n    scan_out,//; s/,\n    scan_out\);/);/; s/^ output (\[[0-9:]*\] )?scan_out;$$/ wire $$1scan_out;/m' $(5) > $(1)/in/net.v && \
  if grep -qE '^ *output .*scan_out' $(1)/in/net.v; then echo "equivalence: scan_out is still a port of $(5)"; exit 1; fi && \
  $(call equivalence_top_job,$(1),$(2),$(4),$(5),$(6)) && \
  cd $$(realpath $(1)) && \
  { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } ; \
  grep -h "Verdict" run.log; \
  echo "equivalence: $(2) $(notdir $(5)) against the RTL, $(3) boxed, eqcheck exit $$status, log $(1)/run.log"; \
  exit $$status
