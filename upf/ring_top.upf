# ============================================================================
# ring_top.upf                    Power intent of the ring top
# ============================================================================

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# The tiles are hard macros built from the tile's own power intent, which
# holds their clamps. Their u_me instances are named here so that the top's
# VDD_ME domain is complete.
create_power_domain PD_AO -elements {. u_power_seq}

create_power_domain PD_ME -elements {u_tile_0/u_me u_tile_1/u_me u_tile_2/u_me u_tile_3/u_me \
  u_tile_4/u_me u_tile_5/u_me u_tile_6/u_me u_tile_7/u_me}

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

# Each engine port runs between an engine and a tile's engine pins, both on
# VDD_ME. The buffers that the layout puts on these ports take the port's
# supply and sit in the VDD_ME rows of the strip on the engine's side.
set_port_attributes -ports [find_objects . -pattern {eng*} -object_type port] \
  -driver_supply PD_ME.primary -receiver_supply PD_ME.primary

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# The board switches VDD_ME from me_power_en and reports it on
# me_power_good, both ports of the always-on sequencer, so the top has no
# power switch and no isolation of its own.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_ME -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst ring_top_pst -supplies {VDD VDD_ME VSS}
add_pst_state func -pst ring_top_pst -state {ON ON GND}
add_pst_state me_off -pst ring_top_pst -state {ON OFF GND}
