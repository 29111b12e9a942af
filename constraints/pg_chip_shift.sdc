# Scan mode

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] pg_chip_common.tcl]
