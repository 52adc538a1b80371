# ============================================================================
# connect_supplies.tcl
# Supply pins of cells added by timing repair
# ============================================================================

# Repair adds buffers without supply connections, and the grid's rules from
# pdn.tcl are applied again before the database is written.
global_connect
