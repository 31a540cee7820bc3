# Parasitics of a routed level, extracted as sign-off extracts them

# EXTRACT_DB is the level's routed database, EXTRACT_RULES the kit's
# extraction rules and EXTRACT_SPEF the file written.
read_db $::env(EXTRACT_DB)

# Cut resistances in ohms, the kit's via values (the platform's RC
# settings), which the extractor takes from the layers
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of rules, so every corner gets this file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
