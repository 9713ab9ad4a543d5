source flow/common.tcl
read_db [setting DB $results/final.odb]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [setting SPEF $results/final.spef]
