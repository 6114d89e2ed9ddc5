# Copy of nominal parasitics whose capacitance unit carries the corner's
# scale, the form in which sign-off times its corners
proc spef_corner {in out corner} {
    set scale [dict get $::corner_capacitance_scale $corner]
    set source [open $in]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $scale PF" text] != 1} {
        error "spef_corner: no single '*C_UNIT 1 PF' line in $in"
    }
    set target [open $out w]
    puts -nonewline $target $text
    close $target
}
