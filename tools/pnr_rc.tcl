source $::env(FLOW_DIR)/rc.tcl

# laypnr: estimates follow the platform's extraction rules, so that the SRAM clock
# advance and hold, tuned before routing, hold after extraction.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
