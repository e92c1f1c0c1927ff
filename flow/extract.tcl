# parasitics
# The extraction rules hold one nominal corner. The slow and fast views scale its capacitance by the
# rules' spread of 12% either way.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef ${spef_prefix}_typ.spef

set spread {slow 1.12 fast 0.88 typ 1.0}
set channel [open ${spef_prefix}_typ.spef]
set nominal [read $channel]
close $channel
foreach corner $corners {
    set scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT [dict get $spread $corner] PF"]
    if {$scaled eq $nominal && $corner ne "typ"} {
        error "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set channel [open ${spef_prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${spef_prefix}_$corner.spef
}
