# Test control repair
# scan_en and test_mode are held constant in both modes, and repair sees no slew on a constant net, so a
# scan_en buffer that the clock tree or a later repair stretched across the die stayed unrepaired. Their
# case analysis is lifted for one repair, with a margin for extraction, and then set back as each mode's
# constraints set it. The functional mode is left current for the reports that follow.
set test_controls [get_ports {scan_en test_mode}]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $test_controls
}
repair_design -slew_margin 20
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $test_controls
}
set_mode func
