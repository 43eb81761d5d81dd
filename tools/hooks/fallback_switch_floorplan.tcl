# Layout tool settings of the top
# Sourced before the top's floorplan; the database keeps them through every
# later stage and the ECO rounds.

# Repair for slew and load only
# The tool's repair also buffers every net into or over a hardened block
# whose edges it finds slow for crosstalk (RSZ-9972), which no limit of the
# sign-off asks for. On the second pass's routed top one repair_design call
# buffered 18,345 nets with 20,550 buffers that way, against 13 nets with
# these cures off.
set_signoff_parts -noise_cures 0

# Keep the buffer of every input port
# On the third pass a repair left s_axi_wvalid driving a logic gate beside
# its own repair buffer, which the sign-off's port buffer check fails.
set_opt_config -keep_port_buffers 1
