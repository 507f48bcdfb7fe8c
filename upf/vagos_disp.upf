# ============================================================================
# vagos_disp.upf
# Power domains, supplies and isolation of the top
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# ============================================================================
# Domains
# ============================================================================
# Always on: the top's own cells, the west tiles, clamps, sequencer and tile clock gates
create_power_domain PD_TOP -elements {.}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

# Switched off the die: the east tiles
create_power_domain PD_SW -elements {u_tile2 u_tile3 u_tile6 u_tile7}
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# ============================================================================
# Power states
# ============================================================================
add_port_state VDD    -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS    -state {ON 0.00}

create_pst vagos_disp_pst -supplies {VDD VDD_SW VSS}
add_pst_state run -pst vagos_disp_pst -state {ON ON ON}
add_pst_state off -pst vagos_disp_pst -state {ON OFF ON}

# ============================================================================
# Isolation
# ============================================================================
# The clamps exist in the top's RTL: one AND2 per east tile output, data AND NOT clamp_iso,
# where clamp_iso is the sequencer's iso flop AND NOT scan_en. They sit in PD_TOP on VDD.
set_isolation iso_sw -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_signal clamp_iso -isolation_sense high -location parent
use_interface_cell clamps -domain PD_SW -strategy iso_sw -lib_cells {AND2x2_ASAP7_75t_R}
