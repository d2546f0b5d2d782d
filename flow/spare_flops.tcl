# Spare flip-flops held or freed around repair

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[gcr]\d+_dff\d+$} [$inst getName]]} { lappend flops $inst }
    }
    return $flops
}

proc hold_spare_flops {} {
    foreach inst [spare_flops] { $inst setDoNotTouch 1 }
}

proc free_spare_flops {} {
    foreach inst [spare_flops] { $inst setDoNotTouch 0 }
}
