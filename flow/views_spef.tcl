# Parasitics of a routed revision at one RC corner

source flow/settings.tcl
set_thread_count $threads
read_db $::env(VIEWS_ROUTED)

# The database holds the technology LEF's via resistances, as the final stage
# left them, and the rules give the wires.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
