set core_period 1111
set ring_period 5000
set west_budget 445
set east_budget 555
set ring_budget 2500

# memory test selected
set_case_analysis 1 [get_ports mbist_mode]

# functional clocks, scan off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] integrity_scheduler.sdc]
