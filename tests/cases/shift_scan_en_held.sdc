# The slice's shift mode with scan_en held at 1 by case analysis, as it was
# before the mode left it free: make check-scan-en-fault must fail on it.
source [file join [file dirname [file normalize [info script]]] .. .. constraints gse_slice shift.sdc]
set_case_analysis 1 [get_ports scan_en]
