# Parasitics of a routed database for the ECO: the router's layout, or the layout of an ECO round

# Extraction re-encodes the wires that it reads and can leave shorts behind, so it runs in a
# session of its own and the ECO reads only its SPEF.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
