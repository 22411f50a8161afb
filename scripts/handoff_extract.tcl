set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(DATABASE)

# The kit's rules hold one process corner (model 0), so this one extraction
# is the parasitics of every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
