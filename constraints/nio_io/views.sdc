set sdc_mode flow
# timing views keep both legs of the bank clock switches on the core clock
set sdc_views 1
set constraints [file dirname [file normalize [info script]]]

# no port drivers, because the timing model would count one into every arc
source [file join $constraints clocks.tcl]
source [file join $constraints exceptions.tcl]
source [file join $constraints ports.tcl]
