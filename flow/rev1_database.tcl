# libraries, whose units the layer values below take, and the layout
set process SS
source [file join [file dirname [info script]] read_platform.tcl]
read_def $::env(LAYOUT_DEF)
set_thread_count $::env(THREADS)

# layer values as the final stage sets them
source $platform/setRC.tcl
source $::env(FLOW_DIR)/final_pre.tcl

write_db $::env(DB_FILE)

# parasitics, with the rules and corner of the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
