# ==========================================================================
# load.tcl  Stage start: previous database and shared settings
# ==========================================================================

set build    $::env(VDU_BUILD)
set platform $::env(PLATFORM_DIR)

read_db $::env(VDU_INPUT)
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Signals route on M1 to M7, where M1 serves only for pin access. M8 and M9
# carry power.
set signal_layers M2-M7
set clock_layers  M4-M7
