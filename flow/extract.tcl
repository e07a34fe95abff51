# SIGN-OFF EXTRACTION
# The routed database as DEF, read with the LEFs it was built from, each via at the
# technology LEF's resistance.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set tech [ord::get_db_tech]
foreach {name ohms} $::env(CUT_OHMS) {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
