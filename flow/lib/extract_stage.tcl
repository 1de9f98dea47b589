source flow/lib/common.tcl
source flow/lib/extract.tcl

# Extraction leaves the routed wires unreadable to the detailed router, so a
# stage that routes again reads its parasitics from this session's SPEF.
set stage $::env(STAGE)
read_db $out/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_extracted.spef
