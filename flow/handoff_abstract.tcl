# Abstract LEF of the final layout

read_db $::env(HANDOFF_ODB)

# The writer's options come from the make include, since they differ between tools
write_abstract_lef {*}$::env(HANDOFF_LEF_OPTIONS) $::env(HANDOFF_LEF)
