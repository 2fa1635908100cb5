# ---------------------------------------------------------------------------
# lyssa_cabac_83mhz_func.sdc: mission-mode timing constraints, 83 MHz grade
# ---------------------------------------------------------------------------
#
# The layout is built to these constraints and signed off at both grades.

set core_period     12.0
set register_period 24.0

source [file join [file dirname [file normalize [info script]]] lyssa_cabac_func_common.sdc]
