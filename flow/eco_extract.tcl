# Parasitics of the routed database for the ECO

# Extraction re-encodes the wires that it reads and can leave shorts behind, so it runs in a
# session of its own and the ECO reads only its SPEF.
read_db $::env(RESULTS_DIR)/5_3_route_unfixed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_unfixed.spef
