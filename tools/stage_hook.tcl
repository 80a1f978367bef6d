# ============================================================================
# stage_hook.tcl : router settings run as each layout stage opens
# ============================================================================

# Estimates of wire parasitics follow the kit's extraction rules, so that
# timing at placement and global routing foretells the extracted layout.
# The -flow option keeps the rules in force over the platform's set_wire_rc.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
