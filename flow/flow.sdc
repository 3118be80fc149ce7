# Flow copy of the functional constraints
source $::env(ASD_ROOT)/constraints/func.sdc

# Scan enable and test mode stay free in the flow, so that repair also sees the shift and
# reset-bypass paths and fixes their hold. Sign-off holds both pins by case analysis per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both pins are constant in every sign-off mode, so their own arrival at the scan enables, clock
# gates and reset muxes is never judged there. Their paths are left out here to keep repair from
# chasing them, while the chain paths that they open stay timed.
set_false_path -from [get_ports {scan_en test_mode}]
