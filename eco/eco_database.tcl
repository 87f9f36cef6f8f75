source [file join [file dirname [info script]] .. flow settings.tcl]

# The spliced layout of the ECO, as DEF, becomes the database that the flow's final stage reads.
foreach lef $lef_files { read_lef $lef }
read_def $::env(ECO_ROUTED_DEF)
check_supplies

write_db $results_dir/9_eco.odb
