# ============================================================================
# ring_tile.upf                   Power intent of the ring tile
# ============================================================================

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# The VDD_ME clock gate, the queue-entry gates, the clamps and the control
# stage that drives isolation and the VDD_ME reset are named here although
# the scope holds them anyway, so that the isolation audit checks that each
# of them stays on VDD.
create_power_domain PD_AO -elements {. u_ctl u_gate_me u_clamp_scan u_clamp_en u_clamp_ring u_clamp_nn \
  g_me_gate[0]/u_gate_egress_n g_me_gate[0]/u_gate_egress_s g_me_gate[0]/u_gate_ingress_n g_me_gate[0]/u_gate_ingress_s \
  g_me_gate[1]/u_gate_egress_n g_me_gate[1]/u_gate_egress_s g_me_gate[1]/u_gate_ingress_n g_me_gate[1]/u_gate_ingress_s \
  g_me_gate[2]/u_gate_egress_n g_me_gate[2]/u_gate_egress_s g_me_gate[2]/u_gate_ingress_n g_me_gate[2]/u_gate_ingress_s \
  g_me_gate[3]/u_gate_egress_n g_me_gate[3]/u_gate_egress_s g_me_gate[3]/u_gate_ingress_n g_me_gate[3]/u_gate_ingress_s \
  g_me_gate[4]/u_gate_egress_n g_me_gate[4]/u_gate_egress_s g_me_gate[4]/u_gate_ingress_n g_me_gate[4]/u_gate_ingress_s}

create_power_domain PD_ME -elements {u_me}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_ME
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_ME
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_ME -ports {VDD_ME}
connect_supply_net VSS -ports {VSS}

set_domain_supply_net PD_AO -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ME -primary_power_net VDD_ME -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Engine ports
# ----------------------------------------------------------------------------

# The north and south engine bundles connect to u_me alone, so their driver
# and receiver outside the tile are on VDD_ME.
set_port_attributes -ports [find_objects . -pattern {n_*} -object_type port] \
  -driver_supply PD_ME.primary -receiver_supply PD_ME.primary
set_port_attributes -ports [find_objects . -pattern {s_*} -object_type port] \
  -driver_supply PD_ME.primary -receiver_supply PD_ME.primary

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# The clamps exist in the RTL as the iso_clamp instances named above, AND
# gates on the VDD side whose second input is the inverse of u_ctl/iso. The
# strategy describes them, and nothing is to be inserted. Outputs of u_me
# that leave on the engine ports stay on VDD_ME and pass no clamp.
set_isolation iso_me -domain PD_ME -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ctl/iso -isolation_sense high -location parent

use_interface_cell iso_me_and -domain PD_ME -strategy iso_me -lib_cells {AND2x2_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# VDD_ME is switched on the board, so the tile has no power switch. The
# states carry the names of the func and me_off modes.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_ME -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst ring_tile_pst -supplies {VDD VDD_ME VSS}
add_pst_state func -pst ring_tile_pst -state {ON ON GND}
add_pst_state me_off -pst ring_tile_pst -state {ON OFF GND}
