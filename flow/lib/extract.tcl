# Extracted parasitics of a saved database, in a session of its own: EXTRACT_ODB, EXTRACT_DIR, EXTRACT_RULES
# (pairs of corner and rules name) and EXTRACT_RULES_DIR
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
foreach {corner rule} $::env(EXTRACT_RULES) {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$rule.calibre
  write_spef $::env(EXTRACT_DIR)/repair_$corner.spef
}
