# ============================================================================
# scan_en_tied.sdc
# Bad input of scripts/endpoints.py: scan_en held at 1 after the flow's SDC, so
# the clock gates' test enable is tied, as in design review finding DR-6
# ============================================================================
set_case_analysis 1 [get_ports scan_en]
