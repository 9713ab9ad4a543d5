# ECO 6, last session: the spliced DEF as the final database, its extraction and timing in
# every mode at SS and FF
source flow/common.tcl
source flow/eco6_wires.tcl
read_def $results/final.def
set ::clock_tree_built 1
source flow/top_scenes.tcl
write_db $results/final.odb
report_changed_wires [ord::get_db_block] $results/reports/eco6_wires.tsv
check_placement -verbose
report_design_area > $results/reports/final_area.rpt

extract_for_timing $results/final.spef
report_scenes $results/reports/final_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
