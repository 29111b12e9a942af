# Functional mode

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] pg_chip_common.tcl]
