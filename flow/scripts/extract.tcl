# ============================================================================
# extract.tcl
# Extraction of a saved database in a session of its own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that keeps routing afterwards extracts a saved copy here instead.
source flow/scripts/hillas_open.tcl
read_db $::env(EXTRACT_DB)
extract_routed $::env(EXTRACT_SPEF)
puts "EXTRACT written $::env(EXTRACT_SPEF)"
