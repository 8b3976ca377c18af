# Layout constraints: functional mode with scan_en left free, so that the
# shift paths get their hold repair in the same run.
set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]
