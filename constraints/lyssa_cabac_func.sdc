# ---------------------------------------------------------------------------
# lyssa_cabac_func.sdc: mission-mode timing constraints, 75 MHz grade
# ---------------------------------------------------------------------------

set core_period     13.333
set register_period 26.666

source [file join [file dirname [file normalize [info script]]] lyssa_cabac_func_common.sdc]
